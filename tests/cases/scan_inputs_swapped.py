import os
import re
import subprocess
import sys

# scan_in[3] and scan_in[4] feed each other's chain
source, target = sys.argv[1], sys.argv[2]
os.makedirs(os.path.dirname(target), exist_ok=True)

if source.endswith(".odb"):
    written = target + ".source.v"
    script = target + ".tcl"
    with open(script, "w") as handle:
        handle.write(f"read_db {{{source}}}\nwrite_verilog {{{written}}}\n")
    subprocess.run(["openroad", "-no_init", "-exit", script], check=True, capture_output=True, timeout=600)
    source = written

with open(source) as handle:
    text = handle.read()

pattern = re.compile(r"\(\s*scan_in\[(3|4)\]\s*\)")
swapped, count = pattern.subn(lambda found: "(scan_in[%d])" % (7 - int(found.group(1))), text)
if count < 2:
    sys.exit(f"scan_inputs_swapped: found {count} connections to scan_in[3] and scan_in[4] in {source}")

with open(target, "w") as handle:
    handle.write(swapped)
print(f"scan_inputs_swapped: {count} connections swapped, written to {target}")
