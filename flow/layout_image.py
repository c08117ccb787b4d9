import sys

import klayout.db as db
import klayout.lay as lay

def_file, image, *lefs = sys.argv[1:]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lefs
config.produce_cell_outlines = True
config.produce_placement_blockages = True
config.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()

# cell outlines and macros in colour, supply straps faint, signal wiring off
for layer in view.each_layer():
    source = layer.source
    if "OUTLINE" in source or "PLACEMENT_BLK" in source.upper():
        layer.visible = True
        layer.fill_color = 0x3060c0 if "OUTLINE" in source else 0xe07030
        layer.frame_color = layer.fill_color
        layer.dither_pattern = 1 if "OUTLINE" in source else 2
    elif "TopMetal1" in source or "Metal5" in source:
        layer.visible = True
        layer.dither_pattern = 1
        layer.transparent = True
    else:
        layer.visible = False

view.zoom_fit()
view.save_image(image, 1600, 1240)
