# Bethel-DFE layout picture
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path, *lef_paths = sys.argv[1:]
platform = os.environ["PLATFORM_DIR"]

# Read the DEF with the kit's LEF and layer map
options = db.LoadLayoutOptions()
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_paths]

# Draw it with the kit's layer colours
view = lay.LayoutView()
view.load_layout(def_path, options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Keep the die's aspect in the picture, or that of a window (PICTURE_BOX,
# four numbers in um)
box = view.active_cellview().layout().top_cell().dbbox()
if os.environ.get("PICTURE_BOX"):
    x0, y0, x1, y1 = (float(value) for value in os.environ["PICTURE_BOX"].split())
    box = db.DBox(x0, y0, x1, y1)
    view.zoom_box(box)
width = int(os.environ.get("PICTURE_WIDTH", "2400"))
height = max(200, round(width * box.height() / box.width()))
view.save_image(png_path, width, height)
print(f"picture: {png_path}")
