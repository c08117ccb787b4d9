import re
import sys
from collections import Counter, defaultdict

# spare_capacity.py SPARES_TXT SPARES_USED NETLIST_PATCH: how many more fixes of the patch's size each
# region's remaining spares can take, by the gates alone and with the diodes that it took as well.
MIX = {"inv_2": 2, "buf_2": 2, "nand2_1": 2, "nor2_1": 2, "a21oi_1": 2, "o21ai_1": 2, "mux2_1": 2, "xor2_1": 1,
       "sdfrbpq_1": 2, "diode": 4}

spares_txt, used_list, patch = sys.argv[1:4]
regions = {}
with open(spares_txt) as handle:
    next(handle)
    for line in handle:
        match = re.match(r"g(\d+)\s+(.+?)\s+[-\d.]+\s+[-\d.]+\s+\d+\s*$", line)
        if match:
            regions[int(match.group(1))] = match.group(2)
if not regions:
    sys.exit(f"spare_capacity: no group read from {spares_txt}")

used = defaultdict(Counter)
with open(used_list) as handle:
    for line in handle:
        match = re.match(r"spare_g(\d+)_(\w+?)_\d+$", line.strip())
        if not match:
            sys.exit(f"spare_capacity: not a spare name in {used_list}: {line.strip()}")
        used[int(match.group(1))][match.group(2)] += 1

need = Counter()
with open(patch) as handle:
    for line in handle:
        words = line.split("#")[0].split()
        if words[:1] == ["gate"]:
            need[words[2]] += 1
need["diode"] = sum(counts["diode"] for counts in used.values())

free = defaultdict(Counter)
groups = Counter()
for group, region in regions.items():
    groups[region] += 1
    for kind, count in MIX.items():
        free[region][kind] += count - used[group][kind]

print(f"fix size: {', '.join(f'{count} {kind}' for kind, count in sorted(need.items()))}")
print(f"{'region':18} {'groups':>6}  {'gates':>5}  {'fixes':>5}  limited by")
total = Counter()
for region in sorted(groups) + ["whole block"]:
    counts = total if region == "whole block" else free[region]
    fixes = {kind: counts[kind] // count for kind, count in need.items()}
    gates = min(value for kind, value in fixes.items() if kind != "diode")
    limit = min(fixes.values())
    bound = sorted(kind for kind, value in fixes.items() if value == limit)
    number = sum(groups.values()) if region == "whole block" else groups[region]
    print(f"{region:18} {number:>6}  {gates:>5}  {limit:>5}  {', '.join(bound)}")
    if region != "whole block":
        total.update(free[region])
