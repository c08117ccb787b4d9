import argparse
import os
import re
import sys

failures = 0


def result(ok, name, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'}  {name}  {detail}", flush=True)
    if not ok:
        failures += 1


# LEF abstract: outline, each pin's direction, use and shapes, and the obstructions by layer
def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if in_obstruction:
                if words[0] == "END":
                    in_obstruction = False
                    layer = None
                elif words[0] == "LAYER":
                    layer = words[1]
                    obstructions.setdefault(layer, [])
                elif words[0] == "RECT" and layer is not None:
                    values = [word for word in words[1:] if word != ";"]
                    if values and values[0] == "MASK":
                        values = values[2:]
                    obstructions[layer].append(tuple(round(float(value), 3) for value in values[:4]))
                else:
                    raise ValueError(f"{path}:{number}: obstruction statement not read: {line.strip()}")
            elif words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "OBS" and pin is None:
                in_obstruction = True
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                layer = None
            elif pin is not None and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                box = tuple(round(float(value), 3) for value in words[1:5])
                pins[pin]["shapes"].append((layer, box))
    if size is None or not pins:
        raise ValueError(f"{path}: no SIZE or no PIN read")
    if not obstructions or not all(obstructions.values()):
        raise ValueError(f"{path}: no OBS section, or an obstruction layer without a rectangle")
    for entry in pins.values():
        entry["shapes"].sort()
    return size, pins, obstructions


# area of each layer that one set of rectangles covers and the other does not, on the grid of their edges
def region_difference(covering, other):
    xs = sorted({value for box in covering + other for value in (box[0], box[2])})
    ys = sorted({value for box in covering + other for value in (box[1], box[3])})

    def covers(boxes, x, y):
        return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes)

    cells = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            if covers(covering, *middle) and not covers(other, *middle):
                cells.append((x0, y0, x1, y1))
    return cells


def micrometres(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def bounds(boxes):
    if not boxes:
        return None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# how far a region reaches past each edge of an extent, in um
def reach(region, extent):
    if extent is None:
        return {}
    sides = {"west": extent[0] - region[0], "south": extent[1] - region[1],
             "east": region[2] - extent[2], "north": region[3] - extent[3]}
    return {side: round(distance, 3) for side, distance in sides.items() if distance > 0.0005}


def overlaps(region, extent):
    return (extent is not None and region[0] < extent[2] and region[2] > extent[0]
            and region[1] < extent[3] and region[3] > extent[1])


def describe(kind, cells, extent):
    region = bounds(cells)
    area = sum((cell[2] - cell[0]) * (cell[3] - cell[1]) for cell in cells)
    where = (f"x {micrometres(region[0])} to {micrometres(region[2])}, "
             f"y {micrometres(region[1])} to {micrometres(region[3])} um, {area:.2f} um2")
    if extent is None:
        return f"{'added' if kind == 'grew' else 'removed'} whole ({where})"
    sides = reach(region, extent)
    parts = [f"{distance:.3f} um {side}" for side, distance in sides.items()]
    if any(overlaps(cell, extent) for cell in cells):
        parts.append("within its extent")
    return f"{kind} {' and '.join(parts)} ({where})"


def compare_obstructions(old_obstructions, new_obstructions, size, allowed):
    layers = list(new_obstructions) + [layer for layer in old_obstructions if layer not in new_obstructions]
    for layer in layers:
        old = old_obstructions.get(layer, [])
        new = new_obstructions.get(layer, [])
        outside = [box for box in new if box[0] < 0 or box[1] < 0 or box[2] > size[0] or box[3] > size[1]]
        grown = region_difference(new, old)
        shrunk = region_difference(old, new)
        extent = bounds(new)
        notes = []
        if grown:
            notes.append(describe("grew", grown, bounds(old)))
        if shrunk:
            notes.append(describe("shrank", shrunk, extent))

        ok = not outside
        if outside:
            notes.append(f"outside the outline: {len(outside)} of {len(new)} rectangles")
        # a listed growth lies wholly beyond the earlier extent, on listed sides and within the listed distance
        if grown:
            sides = reach(bounds(grown), bounds(old))
            limits = allowed.get(layer, {})
            listed = bool(sides) and not any(overlaps(cell, bounds(old)) for cell in grown) and all(
                side in limits and distance <= limits[side] + 0.0005 for side, distance in sides.items())
            ok = ok and listed
            notes.append("listed" if listed else "not listed")
        summary = "no rectangle"
        if extent:
            summary = (f"{len(new)} {'rectangle' if len(new) == 1 else 'rectangles'}, "
                       f"extent {' '.join(micrometres(value) for value in extent)}")
        result(ok, f"obstruction_{layer}", summary + ("; " + "; ".join(notes) if notes else ", unchanged"))


def compare_lef(old_path, new_path, allowed):
    old_size, old_pins, old_obstructions = read_lef(old_path)
    new_size, new_pins, new_obstructions = read_lef(new_path)
    result(old_size == new_size, "outline", f"{new_size[0]} x {new_size[1]} um, was {old_size[0]} x {old_size[1]}")

    missing = sorted(set(old_pins) - set(new_pins))
    added = sorted(set(new_pins) - set(old_pins))
    result(not missing and not added, "pin_set",
           f"{len(new_pins)} pins, {len(missing)} missing {missing[:5]}, {len(added)} added {added[:5]}")

    moved = []
    for name in sorted(set(old_pins) & set(new_pins)):
        old, new = old_pins[name], new_pins[name]
        if (old["direction"], old["use"], old["shapes"]) != (new["direction"], new["use"], new["shapes"]):
            moved.append(name)
    supplies = [name for name in new_pins if new_pins[name]["use"] in ("POWER", "GROUND")]
    signals = [name for name in new_pins if name not in supplies]
    moved_signals = [name for name in moved if name in signals]
    moved_supplies = [name for name in moved if name in supplies]
    result(not moved_signals, "signal_pins",
           f"{len(signals) - len(moved_signals)} of {len(signals)} with the same layer, place, size and direction"
           + (f"; changed: {' '.join(moved_signals[:8])}" if moved_signals else ""))
    result(not moved_supplies and len(supplies) == 2, "supply_pins",
           f"{' '.join(sorted(supplies))} with {sum(len(new_pins[name]['shapes']) for name in supplies)} shapes"
           + (f"; changed: {' '.join(moved_supplies)}" if moved_supplies else ""))

    compare_obstructions(old_obstructions, new_obstructions, new_size, allowed)


# Liberty timing model: each pin's direction and capacitance, and each arc's tables
def liberty_groups(text):
    # yields (path of groups as name, argument and serial number, attribute name, value text)
    stack = []
    serial = 0
    position = 0
    token = re.compile(r'\s*(?:(/\*.*?\*/)|(\})|([\w.]+)\s*\(([^)]*)\)\s*(\{|;)?|([\w.]+)\s*:\s*([^;]*);)', re.S)
    while position < len(text):
        found = token.match(text, position)
        if not found:
            if text[position:].strip():
                raise ValueError(f"unparsed Liberty text near: {text[position:position + 60]!r}")
            break
        position = found.end()
        comment, close, name, arguments, opener, attribute, value = found.groups()
        if comment:
            continue
        if close:
            if not stack:
                raise ValueError(f"unbalanced brace near: {text[max(0, position - 60):position]!r}")
            stack.pop()
        elif name and opener == "{":
            serial += 1
            stack.append((name, arguments.strip().strip('"'), serial))
        elif name:
            yield tuple(stack), name, arguments
        else:
            yield tuple(stack), attribute, value.strip().strip('"')
    if stack:
        raise ValueError(f"{len(stack)} groups not closed at the end")


def read_liberty(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    pins = {}
    arcs = {}
    time_unit = None
    for stack, name, value in liberty_groups(text):
        if len(stack) == 1 and name == "time_unit":
            time_unit = value
        pin = next((argument for group, argument, _ in stack if group == "pin"), None)
        if pin is None:
            continue
        entry = pins.setdefault(pin, {})
        timing = [index for index, (group, _, _) in enumerate(stack) if group == "timing"]
        if not timing:
            if name in ("direction", "capacitance", "max_capacitance"):
                entry[name] = value
            continue
        arc = arcs.setdefault(stack[timing[0]][2], {"pin": pin, "tables": {}})
        if len(stack) == timing[0] + 1:
            arc[name] = value
        elif name == "values":
            numbers = [float(number) for number in re.findall(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?', value)]
            if not numbers:
                raise ValueError(f"{path}: table {stack[-1][0]} of pin {pin} has no values")
            arc["tables"][stack[-1][0]] = numbers
    if time_unit != "1ns":
        raise ValueError(f"{path}: time_unit is {time_unit}, not 1ns")
    if not pins or not arcs:
        raise ValueError(f"{path}: no pin or no timing arc read")

    # An arc is named by its pin, related pin, timing_type and sense. A pin with two arcs of one name keeps
    # both, numbered in file order.
    named = {}
    for arc in arcs.values():
        if not arc["tables"]:
            raise ValueError(f"{path}: a timing arc of pin {arc['pin']} has no table")
        label = (arc["pin"], arc.get("related_pin", "?"), arc.get("timing_type", "combinational"),
                 arc.get("timing_sense", ""), 0)
        while label in named:
            label = label[:4] + (label[4] + 1,)
        named[label] = arc["tables"]
    return pins, named


def compare_liberty(old_path, new_path, corner, limit):
    old_pins, old_arcs = read_liberty(old_path)
    new_pins, new_arcs = read_liberty(new_path)
    same_pins = set(old_pins) == set(new_pins)
    directions = [pin for pin in set(old_pins) & set(new_pins)
                  if old_pins[pin].get("direction") != new_pins[pin].get("direction")]
    result(same_pins and not directions, f"liberty_{corner}_pins",
           f"{len(new_pins)} pins, {len(set(old_pins) ^ set(new_pins))} differ in name, {len(directions)} in direction")
    result(set(old_arcs) == set(new_arcs), f"liberty_{corner}_arcs",
           f"{len(new_arcs)} arcs, {len(set(old_arcs) - set(new_arcs))} gone, {len(set(new_arcs) - set(old_arcs))} new")

    # each arc's largest change of a table entry, signed, with its table
    arc_changes = {}
    reshaped = []
    for label in sorted(set(old_arcs) & set(new_arcs)):
        largest = (0.0, "")
        for table in sorted(set(old_arcs[label]) | set(new_arcs[label])):
            old_values = old_arcs[label].get(table)
            new_values = new_arcs[label].get(table)
            if old_values is None or new_values is None or len(old_values) != len(new_values):
                reshaped.append(f"{label[0]} {label[2]} {table}")
                continue
            signed = max((b - a for a, b in zip(old_values, new_values)), key=abs)
            if abs(signed) > abs(largest[0]):
                largest = (signed, table)
        arc_changes[label] = largest
    result(not reshaped, f"liberty_{corner}_tables",
           f"{len(reshaped)} tables added, removed or of another size" + (f": {', '.join(reshaped[:4])}" if reshaped else ""))

    # largest change by kind of arc, as the Liberty timing_type names it
    for kind in sorted({label[2] for label in old_arcs} | {label[2] for label in new_arcs}):
        base = [label for label in old_arcs if label[2] == kind]
        common = sorted(label for label in arc_changes if label[2] == kind)
        if not common:
            print(f"arcs  {corner}  {kind}  in {len([1 for label in new_arcs if label[2] == kind])} arcs of the new "
                  f"model and {len(base)} of the base, none in both", flush=True)
            continue
        changed = [label for label in common if arc_changes[label][0] != 0.0]
        label = max(common, key=lambda label: abs(arc_changes[label][0]))
        signed, table = arc_changes[label]
        where = f" at {label[0]} {table}" if changed else ""
        print(f"arcs  {corner}  {kind}  largest {signed:+.3f} ns{where}  ({len(changed)} arcs changed of {len(base)})",
              flush=True)

    # the largest change of any table entry, by port group, arc and table
    changes = {}
    for label, (signed, table) in arc_changes.items():
        group = re.sub(r'\[\d+\]$', '[*]', label[0])
        for name, old_values in old_arcs[label].items():
            new_values = new_arcs[label].get(name)
            if new_values is None or len(new_values) != len(old_values):
                continue
            delta = max((b - a for a, b in zip(old_values, new_values)), key=abs)
            key = (group, label[2], name)
            if abs(delta) >= abs(changes.get(key, 0.0)):
                changes[key] = delta
    worst = max((abs(delta) for delta in changes.values()), default=0.0)
    print(f"  {corner}: largest change of a table entry in ns, by port group, arc and table")
    for (group, kind, table), largest in sorted(changes.items()):
        if abs(largest) > 0.0005:
            print(f"    {group:24s} {kind:20s} {table:20s} {largest:+.3f}")
    result(worst <= limit, f"liberty_{corner}_timing", f"largest change {worst:.3f} ns, limit {limit:.3f} ns")


def allowance(text):
    try:
        layer, side, distance = text.split(":")
        if side not in ("west", "south", "east", "north"):
            raise ValueError
        return layer, side, float(distance)
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text}: expected LAYER:SIDE:UM, SIDE one of west south east north")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="folder of the earlier views")
    parser.add_argument("new", help="folder of the views compared with them")
    parser.add_argument("--timing-limit", type=float, default=float("inf"),
                        help="largest change of a Liberty table entry, in ns, that passes")
    parser.add_argument("--allow-obstruction", type=allowance, action="append", default=[], metavar="LAYER:SIDE:UM",
                        help="an obstruction of LAYER may grow past that side of its earlier extent by at most UM")
    options = parser.parse_args()
    allowed = {}
    for layer, side, distance in options.allow_obstruction:
        allowed.setdefault(layer, {})[side] = distance

    for view in ("acq_engine.lef", "acq_engine_slow.lib", "acq_engine_fast.lib"):
        for folder in (options.old, options.new):
            if not os.path.isfile(os.path.join(folder, view)):
                result(False, "views", f"{os.path.join(folder, view)} is missing")
    if failures:
        print(f"compare_views: {failures} failed")
        sys.exit(1)

    # a view that cannot be read fails its part and the comparison goes on with the others
    try:
        compare_lef(os.path.join(options.old, "acq_engine.lef"), os.path.join(options.new, "acq_engine.lef"), allowed)
    except ValueError as error:
        result(False, "lef", str(error))
    for corner in ("slow", "fast"):
        try:
            compare_liberty(os.path.join(options.old, f"acq_engine_{corner}.lib"),
                            os.path.join(options.new, f"acq_engine_{corner}.lib"), corner, options.timing_limit)
        except ValueError as error:
            result(False, f"liberty_{corner}", str(error))
    print(f"compare_views: {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
