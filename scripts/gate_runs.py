import argparse
import os
import re
import subprocess
import sys
import time

from scan_shift import HERE, LIBERTY, SRAM_MODELS

# Bench runs on a routed netlist, with cells from the kit's Liberty and no delay, from random starts.
# Each run passes when its last line is BENCH PASS with no BENCH FAIL or error before it.
ROOT = os.path.dirname(HERE)
failures = 0


def result(ok, name, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'}  {name}  {detail}", flush=True)
    failures += not ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--test", action="append", required=True)
    parser.add_argument("--seeds", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--period-ns", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    started = time.time()
    if not os.path.isfile(args.netlist):
        result(0, "input", f"{args.netlist} is missing")
        return 1

    # cell models: the kit's Liberty functions, the clock gate written by hand and the kit's SRAM models
    cells = os.path.join(args.out, "cells.v")
    run = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {cells}"],
                         capture_output=True, text=True, timeout=600)
    if run.returncode != 0:
        result(0, "cell_models", run.stdout[-400:] + run.stderr[-400:])
        return 1
    with open(args.netlist) as handle:
        masters = set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", handle.read(), flags=re.M))
    srams = [os.path.join(SRAM_MODELS, f"{master}.v") for master in sorted(masters)]
    for kind in sorted({master.split("_")[2] for master in masters}):
        srams.append(os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_core_behavioral_bm_bist.v" if kind == "1P"
                                  else "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"))
    build = os.path.join(args.out, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique", "-DFUNCTIONAL", "--top-module", "acq_engine_tb",
               "--Mdir", build, "-CFLAGS", "-O1", cells, os.path.join(HERE, "scan_shift_clock_gate.v"), *srams,
               args.netlist, os.path.join(ROOT, "tb", "acq_engine_tb.sv")]
    with open(os.path.join(args.out, "build.log"), "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    print(f"gate_runs: built in {time.time() - started:.0f} s", flush=True)
    if built.returncode != 0:
        result(0, "build", f"verilator failed, see {args.out}/build.log")
        return 1

    # Registers and memories start from random values, a different draw for each seed.
    for test in args.test:
        for seed in range(1, args.seeds + 1):
            log_path = os.path.join(args.out, f"{test}.seed{seed}.log")
            with open(log_path, "w") as log:
                ran = subprocess.run([os.path.join(build, "Vacq_engine_tb"), f"+verilator+seed+{seed}",
                                      "+verilator+rand+reset+2", f"+test={test}", f"+period_ns={args.period_ns}"],
                                     cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
            # Verilator's own report after $finish begins each line with "- ".
            with open(log_path, errors="replace") as log:
                lines = [line.strip() for line in log if line.strip() and not line.startswith("- ")]
            failed = [line for line in lines if "BENCH FAIL" in line or "%Error" in line]
            ok = ran.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS" and not failed
            detail = f"seed {seed}, exit {ran.returncode}, last line '{lines[-1] if lines else ''}'"
            if failed:
                detail += f"; first failure: {failed[0][:160]}"
            result(ok, f"{test}", detail)
    print(f"gate_runs: {time.time() - started:.0f} s, {failures} failed", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
