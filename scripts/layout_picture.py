# =============================================================================
# layout_picture.py : PNG of a placed or routed DEF
# =============================================================================
# Usage: klayout -zz -r scripts/layout_picture.py -rd def=FILE.def
#        -rd lefs="TECH.lef CELLS.lef ..." -rd out=FILE.png [-rd width=1600]

import pya

def_path = globals().get("def")
lef_paths = globals().get("lefs", "").split()
out_path = globals().get("out")
width = int(globals().get("width", "1600"))

if not def_path or not out_path or not lef_paths:
    raise SystemExit("layout_picture: def, lefs and out are required")

# Reading
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_path, options, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Picture
box = view.active_cellview().cell.dbbox()
height = max(100, int(width * box.height() / max(1.0, box.width())) + 20)
view.save_image(out_path, width, height)
print(f"layout_picture: wrote {out_path} ({width} x {height})")
