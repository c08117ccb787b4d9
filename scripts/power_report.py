import argparse
import json
import os
import re
import sys
from collections import defaultdict

# Reads what a sign-off run of one level wrote: its figures, the power of every instance on the
# workload (power/instances.tsv) and the workload's switching activity (activity/activity.tcl), with
# the final netlist for the clock network's structure.


def fail(message):
    print(f"FAIL  power_report  {message}")
    sys.exit(1)


def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}: unparsed line {line[:80]!r}")
            rows[fields[0]] = (fields[1], float(fields[5]))
    return rows


def read_activity(path):
    activity = {}
    # the table of settings, then the loop that applies them
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines):
        found = pattern.match(line)
        if found:
            activity[found.group(1).replace("\\", "")] = float(found.group(2))
        elif line.startswith("foreach "):
            break
        else:
            fail(f"{path}: unparsed line {line[:80]!r}")
    if not activity:
        fail(f"{path}: no activity read")
    return activity


# instances of the netlist with their cell and pin connections
def read_netlist(path):
    instances = {}
    statement = re.compile(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S | re.M)
    with open(path) as handle:
        text = handle.read()
    for found in statement.finditer(text):
        cell, name, body = found.groups()
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"{path}: no instance read")
    return instances


def is_register(cell):
    return bool(re.match(r"sg13g2_(s?dfr|sdf|dfr|dll|dlh)", cell))


def is_clock_gate(cell):
    return "lgcp" in cell


def clock_level(name, cell):
    if name.startswith(("clock_root", "clock_spine")):
        return "spine"
    if re.match(r"clock_(slice\d|code|sample|centre)_\d+$", name):
        return "branches"
    if re.match(r"clock_(slice\d|code|sample|centre)_(registers|gates|srams)\d*$", name):
        return "branch taps"
    if name.startswith("clock_pad"):
        return "pad buffers"
    if name.startswith("clkload"):
        return "dummy loads"
    if name.startswith("clkbuf"):
        return "leaf trees"
    if is_clock_gate(cell):
        return "clock gates"
    return None


def register_group(name):
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="a level's sign-off folder, such as build/signoff/acq_engine")
    parser.add_argument("--netlist", default=None, help="final netlist; default: the sign-off layout's final.v")
    options = parser.parse_args()

    report_path = os.path.join(options.signoff, "report.json")
    instances_path = os.path.join(options.signoff, "power", "instances.tsv")
    activity_path = os.path.join(options.signoff, "activity", "activity.tcl")
    netlist_path = options.netlist or os.path.join(options.signoff, "layout", "final.v")
    for path in (report_path, instances_path, activity_path, netlist_path):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    figures = json.load(open(report_path)).get("figures", {})
    keys = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
            "cell_area_um2", "placed_cells", "logic_cells", "registers"]
    missing = [key for key in keys if key not in figures]
    if missing:
        fail(f"{report_path}: figures {missing} missing")
    rows = read_instances(instances_path)
    activity = read_activity(activity_path)
    netlist = read_netlist(netlist_path)

    print(f"power on the workload, from {report_path}")
    print(f"  total {figures['power_mw']:.2f} mW: clock network {figures['clock_power_mw']:.2f}, registers "
          f"{figures['sequential_power_mw']:.2f}, combinational {figures['combinational_power_mw']:.2f}, "
          f"macros {figures['macro_power_mw']:.2f}")
    logic = sum(1 for name, (cell, _) in rows.items()
                if not re.match(r"sg13g2_(fill|decap|antenna)|RM_", cell) and not name.startswith("spare_g"))
    decaps = sum(1 for cell, _ in rows.values() if cell.startswith("sg13g2_decap"))
    spares = [cell for name, (cell, _) in rows.items() if name.startswith("spare_g")]
    ties = sum(1 for cell in spares if cell == "sg13g2_tielo")
    diodes = sum(1 for cell in spares if cell == "sg13g2_antennanp")
    print(f"  cell area {figures['cell_area_um2']:.0f} um2, placed cells {figures['placed_cells']:.0f}, "
          f"logic cells {logic} (placed cells less SRAMs, fill, decap cells, antenna diodes and spares), "
          f"registers {figures['registers']:.0f}")
    print(f"  decap cells {decaps}, spare cells {len(spares) - ties - diodes}, their diodes {diodes} and tie cells {ties}, "
          f"{sum(power for name, (_, power) in rows.items() if name.startswith('spare_g')) * 1e3:.3f} mW")

    # clock network by level
    levels = defaultdict(lambda: [0, 0.0, defaultdict(int)])
    for name, (cell, power) in rows.items():
        level = clock_level(name, cell)
        if level is None and is_register(cell):
            level = "sinks (registers)"
        if level is None:
            continue
        levels[level][0] += 1
        levels[level][1] += power
        levels[level][2][cell] += 1
    print("clock network by level (instance power, switching of its output net included)")
    order = ["spine", "branches", "branch taps", "pad buffers", "leaf trees", "dummy loads", "clock gates",
             "sinks (registers)"]
    for level in order:
        count, power, cells = levels[level]
        kinds = ", ".join(f"{cells[cell]} {cell.replace('sg13g2_', '')}" for cell in sorted(cells))
        print(f"  {level:18s} {count:6d} cells {power * 1e3:8.3f} mW  {kinds}")

    # hold and delay cells
    kinds = defaultdict(lambda: [0, 0.0])
    for name, (cell, power) in rows.items():
        prefix = re.match(r"([a-z_]+?)_?\d+$", name)
        prefix = prefix.group(1) if prefix else "logic"
        if cell.startswith("sg13g2_dlygate") or prefix == "hold":
            kinds[(prefix, cell)][0] += 1
            kinds[(prefix, cell)][1] += power
    print("delay cells and hold buffers, by name and cell")
    total = 0
    for (prefix, cell), (count, power) in sorted(kinds.items()):
        total += count
        print(f"  {prefix:10s} {cell:24s} {count:6d} {power * 1e3:8.3f} mW")
    print(f"  all {total}")

    # clock gating on the workload
    clock_rate = activity.get("clk")
    if not clock_rate:
        fail("no activity for clk")
    drivers = {}
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "GCLK"):
                drivers[net] = (name, cell, pin)
    root_of = {}

    def clock_root(net, depth=0):
        if net in root_of:
            return root_of[net]
        found = drivers.get(net)
        if found is None or depth > 64:
            root = net
        else:
            name, cell, pin = found
            if pin == "GCLK":
                root = name
            else:
                source = netlist[name][1].get("A")
                root = clock_root(source, depth + 1) if source else net
        root_of[net] = root
        return root

    behind = defaultdict(list)
    for name, (cell, pins) in netlist.items():
        if is_register(cell) and "CLK" in pins and not name.startswith("spare_g"):
            behind[clock_root(pins["CLK"])].append(name)

    print("clock gates on the workload: cycles with the clock let through, registers behind each")
    gated = 0
    for name in sorted(behind):
        if name not in netlist:
            continue
        rate = activity.get(f"{name}.GCLK")
        if rate is None:
            fail(f"no activity for {name}.GCLK")
        gated += len(behind[name])
        print(f"  {name:48s} {rate / clock_rate * 100:6.1f} %  {len(behind[name]):5d} registers")
    ungated = {root: flops for root, flops in behind.items() if root not in netlist}
    for root, flops in sorted(ungated.items()):
        print(f"  no gate, clock {root:34s} {100.0:6.1f} %  {len(flops):5d} registers")

    # registers clocked while their data stays
    print("register groups by clocked cycles in which Q does not change, in thousands of register cycles per us")
    waste = []
    for root, flops in behind.items():
        enabled = activity.get(f"{root}.GCLK", clock_rate) if root in netlist else activity.get(root, clock_rate)
        cycles = enabled / 2.0
        groups = defaultdict(lambda: [0, 0.0])
        for flop in flops:
            changes = activity.get(f"{flop}.Q")
            if changes is None:
                fail(f"no activity for {flop}.Q")
            groups[register_group(flop)][0] += 1
            groups[register_group(flop)][1] += min(changes, cycles)
        for group, (count, changes) in groups.items():
            idle = count * cycles - changes
            gate = root if root in netlist else "no gate"
            waste.append((idle, group, count, gate, changes / (count * cycles) if cycles else 0.0,
                          cycles / (clock_rate / 2.0)))
    for idle, group, count, gate, changing, enabled in sorted(waste, reverse=True)[:20]:
        print(f"  {group:44s} {count:5d} regs  clocked {enabled * 100:5.1f} %  changing {changing * 100:5.1f} %"
              f"  idle {idle / 1e9:8.1f}  {gate}")
    print(f"power_report: {len(rows)} instances, {gated} registers behind gates, "
          f"{sum(len(flops) for flops in ungated.values())} without")


if __name__ == "__main__":
    main()
