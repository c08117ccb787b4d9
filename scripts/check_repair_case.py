#!/usr/bin/env python3
"""Reads the repair stage's summary of a run on a routed database with a planted miss."""
import re
import sys


def blocks(text):
    found = {}
    title = None
    for line in text.splitlines():
        match = re.match(r"^\s+(\w+)\s+setup wns\s+(-?[\d.]+) tns\s+(-?[\d.]+)\s+hold wns\s+(-?[\d.]+) tns\s+(-?[\d.]+)$", line)
        if match:
            if title is None:
                raise ValueError(f"corner line before any title: {line!r}")
            corner, setup, _, hold, _ = match.groups()
            found[title][corner] = (float(setup), float(hold))
        elif line and not line.startswith(" "):
            title = line
            found.setdefault(title, {})
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_repair_case.py SUMMARY HOLD_MARGIN_NS")
    summary, hold_margin = sys.argv[1], float(sys.argv[2])
    try:
        text = open(summary).read()
    except OSError as error:
        print(f"FAIL  summary  {error}")
        return 1
    found = blocks(text)
    failed = 0

    def result(ok, item, figure):
        nonlocal failed
        print(f"{'PASS' if ok else 'FAIL'}  {item}  {figure}")
        failed += not ok

    routed = found.get("routed, extracted", {})
    repaired = found.get("repaired, extracted", {})
    if set(routed) != {"slow", "fast"} or set(repaired) != {"slow", "fast"}:
        result(False, "summary", f"timing for slow and fast before and after the repair, read {sorted(routed)} and {sorted(repaired)}")
        return 1
    worst_before = min(setup for setup, _ in routed.values())
    result(worst_before < 0.0, "planted_miss", f"setup wns {worst_before:.3f} ns before the repair")
    worst_setup = min(setup for setup, _ in repaired.values())
    worst_hold = min(hold for _, hold in repaired.values())
    result(worst_setup >= 0.0, "setup_after", f"setup wns {worst_setup:.3f} ns after the repair")
    result(worst_hold >= 0.0, "hold_after", f"hold wns {worst_hold:.3f} ns after the repair (margin asked {hold_margin:.3f} ns)")

    # a repair of a few cells routes a few nets again, not the whole design
    changed = re.search(r"^cells added or changed: (\d+), nets routed again: (\d+) of (\d+) \((\d+) clock nets, (\d+) with pins connected otherwise\)$", text, re.M)
    if changed:
        nets, total = int(changed.group(2)), int(changed.group(3))
        result(0 < nets <= total / 20, "incremental_route", f"{nets} of {total} signal nets routed again, at most 5%")
    else:
        result(False, "incremental_route", "no count of nets routed again")
    for item, pattern in (("router_drc", r"^router DRC markers (\d+)$"), ("antennas", r"^antenna violations (\d+)$")):
        match = re.search(pattern, text, re.M)
        result(match is not None and int(match.group(1)) == 0, item, match.group(0) if match else "no count")
    print(f"repair case: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
