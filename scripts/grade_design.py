#!/usr/bin/env python3
"""Write the design description that a sign-off configuration names, for its speed grade.

design.json leaves the core clock's period open. The copy for a configuration takes the functional
mode's CORE_PERIOD_NS as the core clock's period and target, so that the bench and the checks of each
grade run at its own period and the period stands only in the configuration.
"""
import json
import os
import sys
import tomllib


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: grade_design.py signoff/NAME.toml")
    with open(sys.argv[1], "rb") as handle:
        config = tomllib.load(handle)
    periods = {mode["vars"]["CORE_PERIOD_NS"] for mode in config.get("mode", [])
               if "CORE_PERIOD_NS" in mode.get("vars", {})}
    if len(periods) != 1:
        sys.exit(f"grade_design.py: {sys.argv[1]} gives {len(periods)} core periods, not one")
    period = float(periods.pop())
    target = config.get("design", "design.json")
    if not target.startswith("build/"):
        sys.exit(f"grade_design.py: {sys.argv[1]} names {target}, not a file under build/")

    with open("design.json") as handle:
        design = json.load(handle)
    core = design["clocks"][0]
    if core["port"] != "clk" or core["period_ns"] is not None or core["target_ns"] is not None:
        sys.exit("grade_design.py: design.json's first clock must be clk with its period and target open")
    core["period_ns"] = period
    core["target_ns"] = period

    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"grade_design.py: {target}, clk at {period:g} ns")


if __name__ == "__main__":
    main()
