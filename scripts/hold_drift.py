import argparse
import re
import sys

# hold slack of every endpoint at one stage against another, by path class


def load(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
            if found:
                slacks[found.group(1).replace("\\", "")] = (found.group(2), float(found.group(5)))
    if not slacks:
        sys.exit(f"FAIL  hold_drift  {path}: no endpoint read")
    return slacks


def path_class(pin, cell):
    if cell.startswith("RM_"):
        return "sram inputs"
    if pin.endswith("/SCD"):
        return "scan links"
    if pin.endswith("/SCE"):
        return "scan enable"
    if pin.endswith("/RESET_B"):
        return "resets"
    if "/" not in pin:
        return "ports"
    return "functional"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate", help="endpoint report of the earlier stage")
    parser.add_argument("extracted", help="endpoint report of the routed, extracted design")
    parser.add_argument("--near", type=float, default=0.4, help="only endpoints with less slack at the earlier stage")
    options = parser.parse_args()

    early = load(options.estimate)
    late = load(options.extracted)
    drift = {}
    for pin, (cell, slack) in early.items():
        if pin in late and slack < options.near:
            drift.setdefault(path_class(pin, cell), []).append(late[pin][1] - slack)
    print(f"hold slack change from {options.estimate} to {options.extracted}, in ns,")
    print(f"over endpoints with less than {options.near} ns at the first")
    for name, values in sorted(drift.items()):
        values.sort()
        count = len(values)
        percentile = lambda share: values[min(count - 1, int(share * count))]
        print(f"  {name:12s} {count:6d} endpoints  least {values[0]:+.3f}  1st percentile {percentile(0.01):+.3f}"
              f"  5th {percentile(0.05):+.3f}  median {percentile(0.5):+.3f}")


if __name__ == "__main__":
    main()
