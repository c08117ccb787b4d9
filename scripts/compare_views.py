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


# LEF abstract: outline, and each pin's direction, use and shapes
def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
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
    for entry in pins.values():
        entry["shapes"].sort()
    return size, pins


def compare_lef(old_path, new_path):
    old_size, old_pins = read_lef(old_path)
    new_size, new_pins = read_lef(new_path)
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


# Liberty timing model: each pin's direction and capacitance, and each arc's tables
def liberty_groups(text):
    # yields (path of group names, attribute name, value text) for simple and complex attributes
    stack = []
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
            stack.pop()
        elif name and opener == "{":
            stack.append((name, arguments.strip().strip('"')))
        elif name:
            yield tuple(stack), name, arguments
        else:
            yield tuple(stack), attribute, value.strip().strip('"')


def read_liberty(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    pins = {}
    arcs = {}
    for stack, name, value in liberty_groups(text):
        pin = next((argument for group, argument in stack if group == "pin"), None)
        if pin is None:
            continue
        entry = pins.setdefault(pin, {})
        timing = [index for index, (group, _) in enumerate(stack) if group == "timing"]
        if not timing:
            if name in ("direction", "capacitance", "max_capacitance"):
                entry[name] = value
            continue
        key = (pin, stack[timing[0]][1], timing[0])
        arc = arcs.setdefault(key, {"tables": {}})
        if len(stack) == timing[0] + 1:
            arc[name] = value
        elif name == "values":
            table = stack[-1][0]
            numbers = [float(number) for number in re.findall(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?', value)]
            arc["tables"][table] = numbers
    if not pins:
        raise ValueError(f"{path}: no pin read")
    named = {}
    for (pin, _, _), arc in arcs.items():
        label = (pin, arc.get("related_pin", "?"), arc.get("timing_type", "combinational"), arc.get("timing_sense", ""))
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

    # the largest change of any table entry, by port group and kind of arc
    changes = {}
    for label in sorted(set(old_arcs) & set(new_arcs)):
        pin, related, kind, _ = label
        group = re.sub(r'\[\d+\]$', '[*]', pin)
        for table, old_values in old_arcs[label].items():
            new_values = new_arcs[label].get(table)
            if new_values is None or len(new_values) != len(old_values):
                changes.setdefault((group, kind, table), []).append(float("inf"))
                continue
            delta = max(abs(a - b) for a, b in zip(old_values, new_values))
            signed = max((b - a for a, b in zip(old_values, new_values)), key=abs)
            changes.setdefault((group, kind, table), []).append(signed if delta else 0.0)
    worst = 0.0
    print(f"  {corner}: largest change of a table entry in ns, by port group, arc and table")
    for (group, kind, table), deltas in sorted(changes.items()):
        largest = max(deltas, key=abs)
        worst = max(worst, abs(largest))
        if abs(largest) > 0.0005:
            print(f"    {group:24s} {kind:20s} {table:20s} {largest:+.3f}")
    result(worst <= limit, f"liberty_{corner}_timing", f"largest change {worst:.3f} ns, limit {limit:.3f} ns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="folder of the earlier views")
    parser.add_argument("new", help="folder of the views compared with them")
    parser.add_argument("--timing-limit", type=float, default=float("inf"),
                        help="largest change of a Liberty table entry, in ns, that passes")
    options = parser.parse_args()

    for view in ("acq_engine.lef", "acq_engine_slow.lib", "acq_engine_fast.lib"):
        for folder in (options.old, options.new):
            if not os.path.isfile(os.path.join(folder, view)):
                result(False, "views", f"{os.path.join(folder, view)} is missing")
    if failures:
        print(f"compare_views: {failures} failed")
        sys.exit(1)

    compare_lef(os.path.join(options.old, "acq_engine.lef"), os.path.join(options.new, "acq_engine.lef"))
    for corner in ("slow", "fast"):
        compare_liberty(os.path.join(options.old, f"acq_engine_{corner}.lib"),
                        os.path.join(options.new, f"acq_engine_{corner}.lib"), corner, options.timing_limit)
    print(f"compare_views: {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
