#!/usr/bin/env python3
"""Print the core period of a speed grade, the functional mode's CORE_PERIOD_NS in its sign-off configuration.

The configuration of each grade is the one place that holds its period: sign-off passes the variable to the
SDC, and the flow reads it here. Exits 1 where the configuration has no such variable.
"""
import sys
import tomllib


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: grade_period.py signoff/NAME.toml")
    with open(sys.argv[1], "rb") as handle:
        config = tomllib.load(handle)
    periods = {mode["vars"]["CORE_PERIOD_NS"] for mode in config.get("mode", [])
               if "CORE_PERIOD_NS" in mode.get("vars", {})}
    if len(periods) != 1:
        sys.exit(f"grade_period.py: {sys.argv[1]} gives {len(periods)} core periods, not one")
    period = periods.pop()
    float(period)
    print(period)


if __name__ == "__main__":
    main()
