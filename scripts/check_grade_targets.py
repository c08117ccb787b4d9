#!/usr/bin/env python3
"""Judge the targets of one speed grade from the figures that a sign-off run wrote (report.json).

Sign-off's own bars are zero slack and the locked limits; the release's targets are tighter, so they are
read from its figures here. A missing report or figure fails.
"""
import argparse
import json
import sys

failures = 0


def result(ok, name, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'}  {name}  {detail}", flush=True)
    failures += not ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--setup-ns", type=float, required=True, help="least setup slack, slow corner, functional mode")
    parser.add_argument("--hold-ns", type=float, required=True, help="least hold slack, fast corner, both modes")
    parser.add_argument("--power-mw", type=float, required=True, help="most power on the workload")
    parser.add_argument("--ir-pct", type=float, required=True, help="most static IR drop")
    parser.add_argument("--period-ns", type=float, required=True, help="the grade's core period")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        figures = report["figures"]
    except (OSError, ValueError, KeyError) as error:
        result(0, "report", f"{args.report} unreadable: {error}")
        return 1
    print(f"{report.get('name')}: verdict {report.get('verdict')}, period {figures.get('period_ns')} ns")

    def figure(name):
        value = figures.get(name)
        if not isinstance(value, (int, float)):
            result(0, name, "not in the report")
            return None
        return float(value)

    period = figure("period_ns")
    if period is not None:
        result(abs(period - args.period_ns) < 1e-6, "period", f"{period:g} ns in the report, {args.period_ns:g} ns for the grade")
    setup = figure("setup_slack_func_slow_1p08V_125C_ns")
    if setup is not None:
        result(setup >= args.setup_ns, "setup", f"{setup:+.3f} ns slow func, at least {args.setup_ns:+.3f}")
    for mode in ("func", "shift"):
        hold = figure(f"hold_slack_{mode}_fast_1p32V_m40C_ns")
        if hold is not None:
            result(hold >= args.hold_ns, f"hold_{mode}", f"{hold:+.3f} ns fast {mode}, at least {args.hold_ns:+.3f}")
    power = figure("power_mw")
    if power is not None:
        parts = {name: figures.get(f"{name}_power_mw") for name in ("clock", "sequential", "combinational", "macro")}
        detail = ", ".join(f"{name} {value:.2f}" for name, value in parts.items() if isinstance(value, (int, float)))
        result(power <= args.power_mw, "power", f"{power:.2f} mW ({detail}), at most {args.power_mw:.2f}")
    drop = figure("ir_drop_pct")
    if drop is not None:
        result(drop <= args.ir_pct, "ir_drop", f"{drop:.3f}%, at most {args.ir_pct:.2f}%")
    print(f"check_grade_targets: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
