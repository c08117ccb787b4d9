import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict

CHAINS = 8
PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = os.path.join(PDK, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_MODELS = os.path.join(PDK, "sg13g2_sram", "verilog")
HERE = os.path.dirname(os.path.abspath(__file__))

failures = 0


def result(ok, name, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'}  {name}  {detail}", flush=True)
    if not ok:
        failures += 1


def finish():
    print(f"scan_shift: {failures} failed", flush=True)
    sys.exit(1 if failures else 0)


# netlist from a database
def write_netlist(database, netlist):
    os.makedirs(os.path.dirname(netlist), exist_ok=True)
    script = netlist + ".tcl"
    with open(script, "w") as handle:
        handle.write(f"read_db {{{database}}}\nwrite_verilog {{{netlist}}}\n")
    run = subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True, text=True, timeout=600)
    if run.returncode != 0 or not os.path.isfile(netlist):
        raise RuntimeError(f"write_verilog from {database} failed: {run.stdout[-400:]} {run.stderr[-400:]}")


# Liberty functions: which single-input cells pass or invert their input
def liberty_cells(path):
    cells = {}
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                cells[cell] = {}
                pin = None
                continue
            found = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if found and cell:
                pin = found.group(1)
                cells[cell][pin] = {"direction": None, "function": None}
                continue
            found = re.match(r'\s*(direction|function)\s*:\s*"?([^";]*)"?\s*;', line)
            if found and cell and pin:
                cells[cell][pin][found.group(1)] = found.group(2).strip()
    kinds = {}
    for cell, pins in cells.items():
        inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
        outputs = [name for name, pin in pins.items() if pin["direction"] == "output"]
        if len(outputs) != 1:
            continue
        function = (pins[outputs[0]]["function"] or "").replace(" ", "")
        if len(inputs) == 1 and function in (inputs[0], f"({inputs[0]})"):
            kinds[cell] = ("buffer", inputs[0], outputs[0])
        elif len(inputs) == 1 and function in (f"!{inputs[0]}", f"{inputs[0]}'", f"(!{inputs[0]})", f"!({inputs[0]})"):
            kinds[cell] = ("inverter", inputs[0], outputs[0])
        elif (len(inputs) > 1 and re.fullmatch(r"[\w!*+^()]+", function or "-") and
              set(re.findall(r"[A-Za-z_]\w*", function)) <= set(inputs)):
            expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
            kinds[cell] = ("gate", inputs, outputs[0], expression)
    return kinds


# A gate passes a scan chain in shift mode when, with the inputs that scan_en and scan_mode hold, its
# output follows the chain's pin, or its inverse, whatever its other inputs are.
def passes(kind, pin, held):
    _, inputs, _, expression = kind
    free = [name for name in inputs if name != pin and name not in held]
    steps = set()
    for combination in range(1 << len(free)):
        values = dict(held)
        values.update({name: bool(combination >> index & 1) for index, name in enumerate(free)})
        outputs = []
        for bit in (False, True):
            values[pin] = bit
            outputs.append(bool(eval(expression, {"__builtins__": {}}, dict(values))))
        steps.add({(False, True): 0, (True, False): 1}.get(tuple(outputs)))
    return steps.pop() if len(steps) == 1 else None


# port directions of every model
def model_ports(paths):
    ports = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            directions = {}
            for direction, names in re.findall(r"\b(input|output|inout)\b(?:\s+(?:wire|reg|logic))?\s*(?:\[[^\]]*\])?\s*([\w\s,]+);", body):
                for name in names.split(","):
                    if name.strip():
                        directions[name.strip()] = direction
            ports[module] = directions
    return ports


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    return TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S))


# a net name, or a list of them for a concatenation, from a token list
def references(items):
    names = []
    position = 0
    while position < len(items):
        item = items[position]
        if item in "{},":
            position += 1
            continue
        if item.startswith("\\"):
            names.append(item)
            position += 1
        elif re.match(r"\d+'", item):
            value = re.sub(r"^\d+'[sS]?[bhdoBHDO]", "", item)
            names.append("1'b" + value[-1] if value else item)
            position += 1
        elif position + 3 < len(items) and items[position + 1] == "[" and items[position + 3] == "]":
            names.append(f"{item}[{items[position + 2]}]")
            position += 4
        else:
            names.append(item)
            position += 1
    return names


class Netlist:
    def __init__(self, path, ports):
        with open(path) as handle:
            items = tokens(handle.read())
        if items.count("module") != 1:
            raise RuntimeError(f"{path} must hold exactly one flat module, found {items.count('module')}")
        self.instances = {}
        self.alias = {}
        self.port_bits = {}
        statements = []
        current = []
        for item in items:
            if item == ";":
                statements.append(current)
                current = []
            else:
                current.append(item)
        for statement in statements:
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                self.top = statement[1]
            elif head in ("input", "output", "inout"):
                self.declare(statement)
            elif head in ("wire", "endmodule"):
                continue
            elif head == "assign":
                equals = statement.index("=")
                left = references(statement[1:equals])
                right = references(statement[equals + 1:])
                if len(left) != len(right):
                    raise RuntimeError(f"assign of unequal widths: {' '.join(statement)}")
                for a, b in zip(left, right):
                    self.union(a, b)
            else:
                self.instance(statement, ports)

    def declare(self, statement):
        direction = statement[0]
        rest = statement[1:]
        width = None
        if rest and rest[0] == "[":
            width = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for name in [item for item in rest if item != ","]:
            if width:
                high, low = width
                for bit in range(min(high, low), max(high, low) + 1):
                    self.port_bits[f"{name}[{bit}]"] = direction
            else:
                self.port_bits[name] = direction

    def instance(self, statement, ports):
        cell, name = statement[0], statement[1]
        if cell not in ports:
            raise RuntimeError(f"no model for cell {cell} ({name})")
        pins = {}
        position = statement.index("(") + 1
        while position < len(statement):
            if statement[position] == ".":
                pin = statement[position + 1]
                depth = 0
                start = position + 2
                end = start
                while end < len(statement):
                    if statement[end] == "(":
                        depth += 1
                    elif statement[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = references(statement[start + 1:end])
                position = end + 1
            else:
                position += 1
        self.instances[name] = (cell, pins)

    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(net, net) != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.alias[a] = b


def trace_chains(netlist, ports, kinds):
    loads = defaultdict(list)
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            if ports[cell].get(pin) == "input" and len(nets) == 1:
                loads[netlist.find(nets[0])].append((name, pin))
            elif ports[cell].get(pin) == "output" and len(nets) == 1:
                drivers[netlist.find(nets[0])] = cell
    outputs = defaultdict(list)
    for bit, direction in netlist.port_bits.items():
        if direction == "output":
            outputs[netlist.find(bit)].append(bit)

    # nets that scan_en and scan_mode hold in shift mode, through buffers and inverters
    held_nets = {}
    pending = [(netlist.find(port), True) for port in ("scan_en", "scan_mode") if port in netlist.port_bits]
    while pending:
        net, value = pending.pop()
        if net in held_nets:
            continue
        held_nets[net] = value
        for name, pin in loads.get(net, []):
            cell, pins = netlist.instances[name]
            if cell in kinds and kinds[cell][0] in ("buffer", "inverter") and pin == kinds[cell][1]:
                out = pins.get(kinds[cell][2])
                if out:
                    pending.append((netlist.find(out[0]), value if kinds[cell][0] == "buffer" else not value))

    def scan_cell(name):
        cell = netlist.instances[name][0]
        return "SCD" in ports[cell] and "SCE" in ports[cell] and "Q" in ports[cell]

    # the scan flops and scan outputs that a net reaches through buffers and inverters
    def reach(net):
        flops, ends = [], []
        pending = [(netlist.find(net), 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            ends += [(bit, parity) for bit in outputs.get(net, []) if bit.startswith("scan_out[")]
            for name, pin in loads.get(net, []):
                cell, pins = netlist.instances[name]
                if pin == "SCD" and scan_cell(name):
                    flops.append((name, parity))
                elif cell in kinds and kinds[cell][0] in ("buffer", "inverter") and pin == kinds[cell][1]:
                    out = pins.get(kinds[cell][2])
                    if out:
                        pending.append((netlist.find(out[0]), parity ^ (kinds[cell][0] == "inverter")))
                elif cell in kinds and kinds[cell][0] == "gate" and pin in kinds[cell][1]:
                    held = {}
                    for other in kinds[cell][1]:
                        nets = pins.get(other)
                        if other != pin and nets and len(nets) == 1 and netlist.find(nets[0]) in held_nets:
                            held[other] = held_nets[netlist.find(nets[0])]
                    step = passes(kinds[cell], pin, held)
                    out = pins.get(kinds[cell][2])
                    if step is not None and out:
                        pending.append((netlist.find(out[0]), parity ^ step))
        return flops, ends

    # spare flops stay out of the chains until a metal fix clocks one
    def unused_spare(name):
        clock = netlist.instances[name][1].get("CLK")
        return name.startswith("spare_g") and (not clock or drivers.get(netlist.find(clock[0]), "").startswith("sg13g2_tie"))

    scan_cells = {name for name in netlist.instances if scan_cell(name) and not unused_spare(name)}
    chains = []
    for index in range(CHAINS):
        start = f"scan_in[{index}]"
        chain = {"flops": [], "parity": 0, "end": None, "problem": None}
        if start not in netlist.port_bits:
            chain["problem"] = f"no port {start}"
            chains.append(chain)
            continue
        net, parity, visited = start, 0, set()
        while True:
            flops, ends = reach(net)
            if len(flops) > 1:
                chain["problem"] = f"{net} reaches {len(flops)} scan inputs"
                break
            if not flops:
                if len(ends) == 1:
                    chain["end"] = ends[0][0]
                    chain["parity"] = parity ^ ends[0][1]
                else:
                    chain["problem"] = f"{net} reaches {len(ends)} scan outputs and no scan input"
                break
            flop, step = flops[0]
            if flop in visited:
                chain["problem"] = f"loop at {flop}"
                break
            visited.add(flop)
            chain["flops"].append(flop)
            parity ^= step
            q = netlist.instances[flop][1].get("Q")
            if not q:
                chain["problem"] = f"{flop} has no Q net"
                break
            net = q[0]
        chains.append(chain)
    return chains, scan_cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="")
    parser.add_argument("--db", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--extra", type=int, default=64)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--list", default="", help="write each chain's flops in shift order to this file")
    parser.add_argument("--list-only", action="store_true", help="trace and list the chains without simulating")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    started = time.time()

    netlist_path = args.netlist
    if not netlist_path:
        if not args.db or not os.path.isfile(args.db):
            result(0, "input", f"neither a netlist nor a readable database ('{args.db}')")
            finish()
        netlist_path = os.path.join(args.out, os.path.splitext(os.path.basename(args.db))[0] + ".v")
        write_netlist(args.db, netlist_path)
    if not os.path.isfile(netlist_path):
        result(0, "input", f"{netlist_path} is missing")
        finish()
    print(f"scan_shift: netlist {netlist_path}", flush=True)

    # cell models: functions from the kit's Liberty, the clock gate and the SRAMs written by hand or by the kit
    cells = os.path.join(args.out, "cells.v")
    run = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {cells}"],
                         capture_output=True, text=True, timeout=600)
    if run.returncode != 0:
        result(0, "cell_models", run.stdout[-400:] + run.stderr[-400:])
        finish()
    with open(netlist_path) as handle:
        masters = set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", handle.read(), flags=re.M))
    sram_files = [os.path.join(SRAM_MODELS, f"{master}.v") for master in sorted(masters)]
    for kind in sorted({master.split("_")[2] for master in masters}):
        sram_files.append(os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_core_behavioral_bm_bist.v" if kind == "1P"
                                       else "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"))
    gate = os.path.join(HERE, "scan_shift_clock_gate.v")
    models = [cells, gate] + sram_files
    ports = model_ports(models)
    kinds = liberty_cells(LIBERTY)

    # chains by tracing SCD back to Q
    netlist = Netlist(netlist_path, ports)
    chains, scan_cells = trace_chains(netlist, ports, kinds)
    traced = {}
    for index, chain in enumerate(chains):
        for flop in chain["flops"]:
            traced[flop] = traced.get(flop, 0) + 1
    doubled = [flop for flop, count in traced.items() if count > 1]
    result(sum(traced.values()) == len(scan_cells) and not doubled, "coverage",
           f"{sum(traced.values())} of {len(scan_cells)} scan flops in the {CHAINS} chains, {len(doubled)} in two")

    lengths = [len(chain["flops"]) for chain in chains]
    if args.list:
        with open(args.list, "w") as handle:
            handle.write(f"# scan chains of {os.path.basename(netlist_path)}, traced from each scan_in through SCD and Q;\n"
                         "# written by scripts/scan_shift.py. The first flop listed takes scan_in first.\n")
            for index, chain in enumerate(chains):
                end = chain["end"] or "no scan output"
                handle.write(f"chain {index}: scan_in[{index}] -> {end}, {lengths[index]} flops"
                             f"{', inverted' if chain['parity'] else ''}"
                             f"{' (' + chain['problem'] + ')' if chain['problem'] else ''}\n")
                for position, flop in enumerate(chain["flops"]):
                    handle.write(f"  {index} {position} {flop}\n")
    if args.list_only:
        for index, chain in enumerate(chains):
            ok = chain["end"] == f"scan_out[{index}]" and not chain["problem"] and lengths[index] > 0
            result(ok, f"chain_{index}", f"{lengths[index]} flops from scan_in[{index}] to {chain['end'] or 'no scan output'}"
                   + (f" ({chain['problem']})" if chain["problem"] else ""))
        finish()

    # shift simulation
    cycles = 2 * max(lengths) + args.extra
    build = os.path.join(args.out, "obj")
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "-DFUNCTIONAL", "--top-module", "scan_shift_tb", "--Mdir", build,
               "-CFLAGS", "-O1", *models, netlist_path, os.path.join(HERE, "scan_shift_tb.sv")]
    with open(os.path.join(args.out, "build.log"), "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    print(f"scan_shift: built in {time.time() - started:.0f} s", flush=True)
    if built.returncode != 0:
        result(0, "build", f"verilator failed, see {args.out}/build.log")
        finish()

    plusargs = [f"+cycles={cycles}"]
    for index, chain in enumerate(chains):
        plusargs += [f"+length{index}={lengths[index]}", f"+invert{index}={chain['parity']}"]
    simulated = time.time()
    with open(os.path.join(args.out, "shift.log"), "w") as log:
        shifted = subprocess.run([os.path.join(build, "Vscan_shift_tb"), *plusargs, "+verilator+seed+7",
                                  "+verilator+rand+reset+2"], stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    with open(os.path.join(args.out, "shift.log")) as log:
        text = log.read()
    print(f"scan_shift: {cycles} shift cycles in {time.time() - simulated:.0f} s", flush=True)
    figures = {int(chain): (int(compared), int(wrong), int(first))
               for chain, compared, wrong, first in
               re.findall(r"scan_shift: chain (\d+) length \d+ compared (\d+) wrong (\d+) first (-?\d+)", text)}
    if shifted.returncode != 0 or "scan_shift: done" not in text or len(figures) != CHAINS:
        result(0, "simulation", f"exit {shifted.returncode}, {len(figures)} chains reported, see {args.out}/shift.log")

    for index, chain in enumerate(chains):
        length = lengths[index]
        path = f"{length} flops from scan_in[{index}] to {chain['end'] or 'no scan output'}"
        if chain["parity"]:
            path += ", inverted"
        if chain["problem"]:
            path += f" ({chain['problem']})"
        expected_end = chain["end"] == f"scan_out[{index}]" and not chain["problem"]
        if index in figures:
            compared, wrong, first = figures[index]
            shift = f"{compared} bits compared, {wrong} wrong" + (f", first at cycle {first}" if wrong else "")
            ok = expected_end and length > 0 and compared > length and wrong == 0
        else:
            shift = "not simulated"
            ok = False
        result(ok, f"chain_{index}", f"{path}; {shift}")

    print(f"scan_shift: {time.time() - started:.0f} s in all", flush=True)
    finish()


if __name__ == "__main__":
    try:
        main()
    except (RuntimeError, OSError, subprocess.SubprocessError, ValueError) as error:
        result(0, "run", str(error))
        finish()
