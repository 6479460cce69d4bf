#!/usr/bin/env -S openroad -no_init -no_splash -python
# ==============================================================================
# layout_picture.py : floorplan picture of units, macros and ECO cells
# ==============================================================================

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

import odb
import pya

HEIGHT       = 1200
MARGIN       = 16
CAPTION      = 72
LEGEND       = 420
FONT         = "DejaVu Sans"
TEXT_PIXELS  = 16
MACRO_PIXELS = 15
MARK_PIXELS  = 5

OTHER_COLOUR = "#d2d2d2"
FRAME_COLOUR = "#202020"
MARK_COLOUR  = "#e000e0"
GATE_COLOUR  = "#00c8ff"
GATE_PIXELS  = 12

# Strong colours first, since the largest units take them
PALETTE = ["#4363d8", "#e6194b", "#3cb44b", "#f58231", "#911eb4", "#42d4f4",
           "#9a6324", "#bfef45", "#000075", "#469990", "#ffe119", "#800000",
           "#808000", "#f032a0", "#7b68ee", "#00a878", "#ffb870", "#5a5a5a"]

# Unit groups that are not one top-level instance
GROUPS = [(re.compile(r"^u_scheduler\.g_bank\["), "u_scheduler.g_bank"),
          (re.compile(r"^u_(registers|ring_node|sync_core_to_ring|sync_ring_to_core)\."), "u_registers, u_ring_node"),
          (re.compile(r"^u_reset_sync_"), "u_reset_sync_*")]

parser = argparse.ArgumentParser(description="Draw a routed database's floorplan by unit.")
parser.add_argument("final", help="final database (.odb)")
parser.add_argument("png", help="picture to write")
parser.add_argument("--caption", required=True, help="run and variant, for example 'release 1.2, run 09'")
parser.add_argument("--start", help="database before the ECO, whose new or changed cells are marked")
parser.add_argument("--small", help="a copy 600 pixels wide, for the README")
parser.add_argument("--gates", action="store_true", help="mark the clock gates that drive SRAM clock pins")
arguments = parser.parse_args()


def read_block(path):
    database = odb.dbDatabase.create()
    if not Path(path).is_file() or odb.read_db(database, path) is None or database.getChip() is None:
        sys.exit(f"layout_picture: cannot read {path}")
    return database.getChip().getBlock()


def unit_of(name):
    for pattern, unit in GROUPS:
        if pattern.match(name):
            return unit
    if name.startswith("u_"):
        return name.split(".")[0]
    return None


# ------------------------------------------------------------------------------
# Cells by unit
# ------------------------------------------------------------------------------

block = read_block(arguments.final)
die = block.getDieArea()

cells = []
macros = []
for instance in block.getInsts():
    master = instance.getMaster()
    name = instance.getName().replace("\\", "")
    if master.isBlock():
        macros.append((name, master.getName(), unit_of(name), instance.getBBox()))
    elif master.getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW"):
        cells.append((unit_of(name), instance.getBBox()))

registers = Counter(unit for unit, _ in cells if unit)
units = sorted(set(registers) | {unit for _, _, unit, _ in macros if unit},
               key=lambda unit: (-registers[unit], unit))
if len(units) > len(PALETTE):
    sys.exit(f"layout_picture: {len(units)} units but {len(PALETTE)} colours")
colours = dict(zip(units, PALETTE))

# ------------------------------------------------------------------------------
# ECO cells
# ------------------------------------------------------------------------------

# Fill that gave way to new cells is counted, not marked.
marks = []
refill = 0
if arguments.start:
    start_masters = {instance.getName(): instance.getMaster().getName()
                     for instance in read_block(arguments.start).getInsts()}
    for instance in block.getInsts():
        if start_masters.get(instance.getName()) == instance.getMaster().getName():
            continue
        if instance.getMaster().getType() == "CORE_SPACER":
            refill += 1
        else:
            marks.append(instance.getBBox())
    print(f"layout_picture: {len(marks)} cells and {refill} fill cells new or changed against {arguments.start}")

# ------------------------------------------------------------------------------
# SRAM clock gates
# ------------------------------------------------------------------------------

# A gate is found from the macro's clock pin through buffers.
def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


gates = []
if arguments.gates:
    for instance in block.getInsts():
        if not instance.getMaster().isBlock():
            continue
        for iterm in instance.getITerms():
            if not iterm.isInputSignal() or not iterm.getMTerm().getName().endswith("clk"):
                continue
            driver = driver_of(iterm.getNet())
            while driver is not None and driver.getMaster().getName().startswith("BUF"):
                driver = driver_of(driver.findITerm("A").getNet())
            if driver is not None and driver.getMaster().getName().startswith("ICG"):
                gates.append(driver.getBBox())
    print(f"layout_picture: {len(gates)} SRAM clock gates marked")

# ------------------------------------------------------------------------------
# Canvas
# ------------------------------------------------------------------------------

os.environ.setdefault("QT_QPA_PLATFORM", "offscreen")
application = pya.QGuiApplication(["layout_picture"])

scale = (HEIGHT - CAPTION - MARGIN) / die.dy()
width = int(2 * MARGIN + scale * die.dx() + LEGEND)
image = pya.QImage(width, HEIGHT, pya.QImage.Format_RGB32)
image.fill(pya.QColor("#ffffff"))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)


def area(box):
    return pya.QRectF(MARGIN + scale * (box.xMin() - die.xMin()), CAPTION + scale * (die.yMax() - box.yMax()),
                      scale * (box.xMax() - box.xMin()), scale * (box.yMax() - box.yMin()))


def font(pixels, bold=False):
    chosen = pya.QFont(FONT)
    chosen.setPixelSize(int(pixels))
    chosen.setBold(bold)
    return chosen


def tint(colour, alpha):
    tinted = pya.QColor(colour)
    tinted.setAlpha(alpha)
    return tinted


def pen(colour, pixels):
    chosen = pya.QPen(pya.QColor(colour))
    chosen.setWidthF(pixels)
    return chosen


def write(text, x, y, pixels, colour="#000000", bold=False):
    painter.setFont(font(pixels, bold))
    painter.setPen(pya.QColor(colour))
    painter.drawText(pya.QPointF(x, y), text)


# ------------------------------------------------------------------------------
# Cells, macros and marks
# ------------------------------------------------------------------------------

painter.setPen(pya.Qt.NoPen)
for unit, box in sorted(cells, key=lambda cell: cell[0] is not None):
    painter.fillRect(area(box), pya.QColor(colours[unit] if unit else OTHER_COLOUR))

painter.setPen(pen(FRAME_COLOUR, 1))
painter.setBrush(pya.Qt.NoBrush)
painter.drawRect(area(die))

# Labels turn on a tall narrow macro and drop the unit when short of room.
for name, master, unit, box in macros:
    frame = area(box)
    painter.setPen(pen(FRAME_COLOUR, 2))
    painter.setBrush(pya.QBrush(tint(colours.get(unit, OTHER_COLOUR), 70)))
    painter.drawRect(frame)

    tall = frame.height > 2 * frame.width
    room = pya.QRectF(0, 0, frame.height - 6, frame.width - 6) if tall else frame.adjusted(3, 3, -3, -3)
    parts = name.removesuffix(".u_macro").split(".", 1)
    for lines in (parts + [master], parts[1:] + [master]):
        label = "\n".join(lines)
        pixels = MACRO_PIXELS
        while pixels > 6:
            needed = pya.QFontMetricsF(font(pixels)).boundingRect(pya.QRectF(0, 0, 9999, 9999), 0, label)
            if needed.width <= room.width and needed.height <= room.height:
                break
            pixels -= 1
        if pixels >= 9:
            break

    painter.save()
    painter.setFont(font(pixels))
    painter.setPen(pya.QColor("#000000"))
    if tall:
        painter.translate(frame.center())
        painter.rotate(-90)
        room.moveCenter(pya.QPointF(0, 0))
    painter.drawText(room, int(pya.Qt.AlignCenter), label)
    painter.restore()

painter.setPen(pen("#000000", 1))
painter.setBrush(pya.QBrush(pya.QColor(MARK_COLOUR)))
for box in marks:
    painter.drawEllipse(area(box).center(), MARK_PIXELS / 2, MARK_PIXELS / 2)

painter.setPen(pen("#000000", 2))
painter.setBrush(pya.QBrush(pya.QColor(GATE_COLOUR)))
for box in gates:
    painter.drawEllipse(area(box).center(), GATE_PIXELS / 2, GATE_PIXELS / 2)

# ------------------------------------------------------------------------------
# Caption and legend
# ------------------------------------------------------------------------------

database = Path(arguments.final)
write(arguments.caption, MARGIN, 32, 26, bold=True)
subtitle = (f"{block.getName()}, {database.parent.name}/{database.name}, die {die.dx() / 1000:g} x "
            f"{die.dy() / 1000:g} um, {len(cells):,} cells")
if arguments.start:
    subtitle += f", ECO cells against {Path(arguments.start).parent.name}/{Path(arguments.start).name}"
write(subtitle, MARGIN, 56, 15)

x = 2 * MARGIN + scale * die.dx() + 12
y = CAPTION + 16
row = 1.6 * TEXT_PIXELS
write("Registers by unit", x, y, TEXT_PIXELS, bold=True)
y += row
for unit in units:
    painter.setPen(pya.Qt.NoPen)
    painter.fillRect(pya.QRectF(x, y - 12, 22, 13), pya.QColor(colours[unit]))
    write(unit, x + 30, y, TEXT_PIXELS - 1)
    painter.setFont(font(TEXT_PIXELS - 1))
    painter.drawText(pya.QRectF(x + 30, y - 20, LEGEND - 60, 26), (pya.Qt.AlignRight | pya.Qt.AlignBottom).to_i(),
                     f"{registers[unit]:,}")
    y += row

y += row / 2
painter.fillRect(pya.QRectF(x, y - 12, 22, 13), pya.QColor(OTHER_COLOUR))
write("other cells", x + 30, y, TEXT_PIXELS - 1)
y += row
painter.setPen(pen(FRAME_COLOUR, 2))
painter.setBrush(pya.QBrush(tint(OTHER_COLOUR, 70)))
painter.drawRect(pya.QRectF(x, y - 12, 22, 13))
write("SRAM macro, tinted by unit", x + 30, y, TEXT_PIXELS - 1)
if arguments.start:
    y += row
    painter.setPen(pen("#000000", 1))
    painter.setBrush(pya.QBrush(pya.QColor(MARK_COLOUR)))
    painter.drawEllipse(pya.QPointF(x + 11, y - 6), MARK_PIXELS / 2, MARK_PIXELS / 2)
    write(f"ECO cell, new or changed ({len(marks)})", x + 30, y, TEXT_PIXELS - 1)
    y += TEXT_PIXELS + 8
    write(f"new fill beside them: {refill}", x + 30, y, TEXT_PIXELS - 1)

if arguments.gates:
    y += row
    painter.setPen(pen("#000000", 2))
    painter.setBrush(pya.QBrush(pya.QColor(GATE_COLOUR)))
    painter.drawEllipse(pya.QPointF(x + 11, y - 6), GATE_PIXELS / 2, GATE_PIXELS / 2)
    write(f"SRAM clock gate ({len(gates)})", x + 30, y, TEXT_PIXELS - 1)

write("drawn by scripts/layout_picture.py", x, HEIGHT - MARGIN, 12, "#606060")

painter.end()
if not image.save(arguments.png, "PNG"):
    sys.exit(f"layout_picture: cannot write {arguments.png}")
print(f"layout_picture: {arguments.png} {width} x {HEIGHT}, {len(units)} units, {len(macros)} macros")

# The README's copy is scaled down whole, and kept to 256 colours so that it
# stays under 300 KB.
if arguments.small:
    small = image.scaledToWidth(600, pya.Qt.SmoothTransformation).convertToFormat(pya.QImage.Format_Indexed8)
    if not small.save(arguments.small, "PNG"):
        sys.exit(f"layout_picture: cannot write {arguments.small}")
    print(f"layout_picture: {arguments.small} {small.width()} x {small.height()}")
