import sys
from collections import Counter

import klayout.db as db

# gds_layers.py BASE.gds FIXED.gds: the layers whose shapes differ between two streams of one block, read
# from the top cell's own shapes, and whether the placed cells and the cells' own layouts are the same.
# Exit status 1 if a base layer changed or a cell was added, removed or moved.
BASE_LAYERS = {"Activ", "GatPoly", "Cont", "nSD", "pSD", "NWell", "PWell", "ThickGateOx", "SalBlock"}
NAMES = {(1, 0): "Activ", (5, 0): "GatPoly", (6, 0): "Cont", (7, 0): "nSD", (14, 0): "pSD", (31, 0): "NWell",
         (46, 0): "PWell", (44, 0): "ThickGateOx", (28, 0): "SalBlock", (8, 0): "Metal1", (19, 0): "Via1",
         (10, 0): "Metal2", (29, 0): "Via2", (30, 0): "Metal3", (49, 0): "Via3", (50, 0): "Metal4",
         (66, 0): "Via4", (67, 0): "Metal5", (125, 0): "TopVia1", (126, 0): "TopMetal1", (133, 0): "TopVia2",
         (134, 0): "TopMetal2", (189, 4): "prBoundary"}


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_layers: {path} has {len(tops)} top cells")
    return layout, tops[0]


def layer_name(info):
    key = (info.layer, info.datatype)
    return NAMES.get(key, f"{info.layer}/{info.datatype}")


def top_shapes(layout, top):
    shapes = {}
    for index in layout.layer_indexes():
        name = layer_name(layout.get_info(index))
        items = Counter(str(shape.polygon if shape.is_box() or shape.is_polygon() or shape.is_path() else shape)
                        for shape in top.shapes(index).each())
        if items:
            shapes.setdefault(name, Counter()).update(items)
    return shapes


# Standard cells and SRAMs are placed cells, and every other instance in the top cell is a via of the
# routing.
def placed(name):
    return name.startswith("sg13g2_") or name.startswith("RM_IHPSG13")


def placements(layout, top, cells):
    return Counter(f"{layout.cell(instance.cell_index).name} {instance.trans}" for instance in top.each_inst()
                   if placed(layout.cell(instance.cell_index).name) == cells)


def cell_digest(layout, top):
    cells = {}
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        items = []
        for index in layout.layer_indexes():
            items.append((layer_name(layout.get_info(index)), sorted(str(shape) for shape in cell.shapes(index).each())))
        items.append(sorted(f"{layout.cell(instance.cell_index).name} {instance.trans}" for instance in cell.each_inst()))
        cells[cell.name] = hash(str(items))
    return cells


base, base_top = read(sys.argv[1])
fixed, fixed_top = read(sys.argv[2])
failed = 0

before = top_shapes(base, base_top)
after = top_shapes(fixed, fixed_top)
changed = []
for name in sorted(set(before) | set(after)):
    old = before.get(name, Counter())
    new = after.get(name, Counter())
    if old != new:
        removed = sum((old - new).values())
        added = sum((new - old).values())
        changed.append(name)
        base_layer = name in BASE_LAYERS
        failed += base_layer
        print(f"{'FAIL' if base_layer else 'changed'}  {name}  {removed} shapes removed, {added} added, "
              f"{sum(new.values())} in all")
unchanged = [name for name in sorted(set(before) | set(after)) if name not in changed]
print(f"unchanged  {' '.join(unchanged)}")

old_vias = placements(base, base_top, False)
new_vias = placements(fixed, fixed_top, False)
print(f"{'changed' if old_vias != new_vias else 'unchanged'}  via instances  {sum((old_vias - new_vias).values())} removed, "
      f"{sum((new_vias - old_vias).values())} added, {sum(new_vias.values())} in all")

# the layers of the vias that were removed or added
via_layers = set()
for layout, placed_vias in ((base, old_vias - new_vias), (fixed, new_vias - old_vias)):
    for item in placed_vias:
        cell = layout.cell(item.split()[0])
        for index in layout.layer_indexes():
            if not cell.shapes(index).is_empty():
                via_layers.add(layer_name(layout.get_info(index)))
for name in sorted(via_layers):
    failed += name in BASE_LAYERS
    if name not in changed:
        changed.append(name)
print(f"{'FAIL' if via_layers & BASE_LAYERS else 'changed'}  via layers  {' '.join(sorted(via_layers)) or 'none'}")

old_places = placements(base, base_top, True)
new_places = placements(fixed, fixed_top, True)
moved = sum((old_places - new_places).values()) + sum((new_places - old_places).values())
print(f"{'FAIL' if moved else 'PASS'}  placements  {sum(new_places.values())} cell placements, "
      f"{sum((old_places - new_places).values())} removed or moved, {sum((new_places - old_places).values())} added or moved")
failed += bool(moved)

old_cells = cell_digest(base, base_top)
new_cells = cell_digest(fixed, fixed_top)
differing = sorted(name for name in set(old_cells) | set(new_cells) if old_cells.get(name) != new_cells.get(name))
print(f"{'FAIL' if differing else 'PASS'}  cells  {len(new_cells)} cell layouts, {len(differing)} differ"
      + (f": {' '.join(differing[:10])}" if differing else ""))
failed += bool(differing)
print(f"gds_layers: layers changed: {' '.join(changed) or 'none'}; {failed} failed")
sys.exit(1 if failed else 0)
