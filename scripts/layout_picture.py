# Layout picture from a DEF
#
# Usage: klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd out=FILE.png [-rd width=900]

import glob
import os

import klayout.db as db
import klayout.lay as lay

lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
def_file = globals().get("def")
out_file = globals().get("out")
width = int(globals().get("width", "900"))
if not def_file or not out_file:
    raise SystemExit("layout_picture: def and out are required")

# Read the DEF with the kit's technology, cell and SRAM LEFs
options = db.LoadLayoutOptions()
config = db.LEFDEFReaderConfiguration()
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + sorted(
    path for path in glob.glob(os.path.join(lef_dir, "*.lef"))
    if "tech" not in os.path.basename(path)
)
config.read_lef_with_def = True
options.lefdef_config = config

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()

# Draw the picture
box = view.cellview(0).cell.dbbox()
height = int(width * box.height() / max(box.width(), 1e-3)) + 1
view.save_image(out_file, width, height)
print(f"layout_picture: wrote {out_file} ({width} x {height})")
