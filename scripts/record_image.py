import re
import sys

import klayout.db as db
import klayout.lay as lay

# record_image.py DEF IMAGE LEF... [--fix SPARES_USED RATIOS]: with --fix, the spares and diodes that a
# metal fix used are drawn in blue and the wires of the nets that it routed again in magenta.
arguments = sys.argv[1:]
fix_files = None
if "--fix" in arguments:
    position = arguments.index("--fix")
    fix_files = arguments[position + 1:position + 3]
    del arguments[position:position + 3]
    if len(fix_files) != 2:
        sys.exit("record_image: --fix needs the used-spares list and the ratios report")
def_file, image, *lefs = arguments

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

# cell outlines and macros, supply straps faint, signal wiring off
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

# spare groups and their diodes
units = 1000
groups = {}
diodes = []
with open(def_file) as handle:
    for line in handle:
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"\s*- (spare_g\d+)_(\S+) \S+ .*\( (-?\d+) (-?\d+) \)", line)
        if match:
            x, y = int(match.group(3)), int(match.group(4))
            box = groups.setdefault(match.group(1), [x, y, x, y])
            groups[match.group(1)] = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)]
            if match.group(2).startswith("diode_"):
                diodes.append((x, y))
if not groups:
    sys.exit(f"record_image: no spare group in {def_file}")

layout = view.cellview(0).layout()
top = view.cellview(0).cell
scale = 1.0 / units / layout.dbu


def marks(number, name, boxes, colour, width):
    layer = layout.layer(db.LayerInfo(number, 0, name))
    for x0, y0, x1, y1 in boxes:
        top.shapes(layer).insert(db.Box(int(x0 * scale), int(y0 * scale), int(x1 * scale), int(y1 * scale)))
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 0 if number == 1998 else 1
    node.width = width
    view.insert_layer(view.end_layers(), node)


# Diodes are 1.44 um wide, so each is drawn as a 12 um square to show at the picture's scale.
margin = 8.0 * units
marks(1999, "spare groups", [(x0 - margin, y0 - margin, x1 + margin, y1 + margin) for x0, y0, x1, y1 in groups.values()],
      0xff0000, 3)
size = 6.0 * units
marks(1998, "spare diodes", [(x - size, y - size, x + size, y + size) for x, y in diodes], 0x00a000, 1)

# the fix's cells and the wires of the nets that it routed again
fixed_cells = 0
fixed_nets = 0
if fix_files:
    used_list, ratios = fix_files
    with open(used_list) as handle:
        used = {line.split()[0] for line in handle if line.strip()}
    with open(ratios) as handle:
        next(handle)
        rerouted = {line.split()[0] for line in handle if line.strip()}
    if not used or not rerouted:
        sys.exit(f"record_image: no used spare in {used_list} or no rerouted net in {ratios}")
    cells = []
    paths = []
    with open(def_file) as handle:
        section = None
        net = None
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) \S+ .*\( (-?\d+) (-?\d+) \)", line)
                if match and match.group(1) in used:
                    x, y = int(match.group(2)), int(match.group(3))
                    cells.append((x, y))
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                if net in rerouted and re.search(r"\b(ROUTED|NEW)\b", line):
                    points = []
                    x = y = None
                    for point in re.findall(r"\(\s*(\S+)\s+(\S+)[^)]*\)", line):
                        x = x if point[0] == "*" else int(point[0])
                        y = y if point[1] == "*" else int(point[1])
                        points.append((x, y))
                    if len(points) > 1 and "RECT" not in line:
                        paths.append(points)
    fixed_cells = len(cells)
    fixed_nets = len(rerouted)
    wire_layer = layout.layer(db.LayerInfo(1996, 0, "fix wires"))
    for points in paths:
        top.shapes(wire_layer).insert(db.Path([db.Point(int(x * scale), int(y * scale)) for x, y in points],
                                              int(3.0 * units * scale)))
    node = lay.LayerPropertiesNode()
    node.source = "1996/0@1"
    node.frame_color = 0xd000d0
    node.fill_color = 0xd000d0
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
    size = 10.0 * units
    marks(1997, "fix cells", [(x - size, y - size, x + size, y + size) for x, y in cells], 0x0040ff, 2)

view.zoom_fit()
view.save_image(image, 1600, 1240)
print(f"record_image: {len(groups)} groups, {len(diodes)} diodes, {fixed_cells} fix cells, {fixed_nets} rerouted nets, {image}")
