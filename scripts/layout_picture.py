# =============================================================================
# layout_picture.py : render the block's layout to a small PNG
# =============================================================================
#
# $PYTHON_EXE scripts/layout_picture.py LAYOUT PNG [WIDTH]
# LAYOUT is a GDS, or a DEF read with the platform's and the macros' LEFs.

import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 3:
    sys.exit("usage: layout_picture.py LAYOUT PNG [WIDTH]")
layout_file = sys.argv[1]
png = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 360
if not os.path.exists(layout_file):
    sys.exit(f"layout_picture: no layout at {layout_file}")

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")

# LEF views for a DEF
options = db.LoadLayoutOptions()
if layout_file.endswith(".def"):
    lefs = [os.path.join(platform, "lef/asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef/asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, f"lef/{macro}.lef")
             for macro in ("fakeregfile_128x64", "fakeram7_64x256", "fakeram_256x64")]
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(layout_file, options, True)
layer_file = os.path.join(platform, "KLayout/asap7.lyp")
if os.path.exists(layer_file) and not layout_file.endswith(".def"):
    view.load_layer_props(layer_file)

view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()

# Height follows the die's ratio
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"layout_picture: {png} {width} x {height}")
