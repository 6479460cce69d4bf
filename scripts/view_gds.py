#!/usr/bin/env python3
# ==============================================================================
# view_gds.py : read the hand-off GDS back in KLayout
# ==============================================================================

import re
import sys
from collections import Counter

import klayout.db as db

DESIGN = "vendace_mrl"

# The kit ships no layout for these SRAM masters, so the GDS holds each as an
# empty cell for the chip to fill in.
NO_LAYOUT = re.compile(r"^fake(ram|regfile)")


def fail(message):
    print(f"FAIL view_gds: {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: view_gds.py GDS LEF")
gds_path, lef_path = sys.argv[1:]

# ------------------------------------------------------------------------------
# Outline from the abstract
# ------------------------------------------------------------------------------

try:
    lef = open(lef_path).read()
except OSError as error:
    fail(f"cannot read {lef_path}: {error}")
size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", lef, re.MULTILINE)
if not size:
    fail(f"no SIZE in {lef_path}")
width, height = float(size.group(1)), float(size.group(2))

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

layout = db.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    fail(f"cannot read {gds_path}: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [DESIGN]:
    fail(f"top cells {tops}, expected only {DESIGN}")
top = layout.top_cell()

# The flow draws the die's boundary, so the layout's extent is the outline.
box = top.dbbox()
if max(abs(box.left), abs(box.bottom), abs(box.right - width), abs(box.top - height)) > 1e-3:
    fail(f"layout extent {box} differs from the outline of {width} by {height} um")

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
unexpected = [name for name in empty if not NO_LAYOUT.match(name)]
if unexpected:
    fail(f"cells without layout: {', '.join(unexpected)}")

placed = Counter()
for instance in top.each_inst():
    placed[instance.cell.name] += instance.size()
if not placed:
    fail("the top cell places no instance")

layers = [info for info in layout.layer_infos() if not top.bbox_per_layer(layout.layer(info)).empty()]

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

print(f"top cell {DESIGN}, database unit {layout.dbu} um")
print(f"outline {width} by {height} um from the LEF, layout extent {box.left:.3f} {box.bottom:.3f} "
      f"{box.right:.3f} {box.top:.3f} um")
print(f"{layout.cells()} cells, {sum(placed.values())} instances in the top cell, {len(layers)} layers drawn")
for name in empty:
    print(f"no layout: {name}, placed {placed[name]} times")
print("PASS view_gds")
