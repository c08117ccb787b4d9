import re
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

# spare cell groups framed in red
units = 1000
groups = {}
with open(def_file) as handle:
    for line in handle:
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"\s*- (spare_g\d+)_\S+ \S+ .*\( (-?\d+) (-?\d+) \)", line)
        if match:
            x, y = int(match.group(2)), int(match.group(3))
            box = groups.setdefault(match.group(1), [x, y, x, y])
            groups[match.group(1)] = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)]
if groups:
    layout = view.cellview(0).layout()
    scale = 1.0 / units / layout.dbu
    marker = layout.layer(db.LayerInfo(1999, 0, "spare groups"))
    top = view.cellview(0).cell
    margin = 8.0 * units
    for x0, y0, x1, y1 in groups.values():
        top.shapes(marker).insert(db.Box(int((x0 - margin) * scale), int((y0 - margin) * scale),
                                         int((x1 + margin) * scale), int((y1 + margin) * scale)))
    node = lay.LayerPropertiesNode()
    node.source = "1999/0@1"
    node.frame_color = 0xff0000
    node.fill_color = 0xff0000
    node.dither_pattern = 1
    node.width = 3
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
view.save_image(image, 1600, 1240)
