import os
import re
import sys

# release 1.3's fixes taken back out of a netlist
# The record that code has been loaded and the record that the front end has run since the START both
# read 1 from the first clock after the core reset. A START is then taken before any code load, and a
# front-end reset ends a dwell that was started in it, as in release 1.2.1.
REGISTERS = ("u_cmd.code_loaded", "u_seq.front_end_seen")

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

for register in REGISTERS:
    pattern = re.compile(r"(\\" + re.escape(register) + r"\$\S*\s*\([^;]*?)\.D\([^)]*\)")
    text, count = pattern.subn(r"\1.D(1'b1)", text)
    if count != 1:
        sys.exit(f"fixes_undone: {count} registers {register} with a D input in {source}, expected 1")

os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
with open(target, "w") as handle:
    handle.write(text)
print(f"fixes_undone: {', '.join(REGISTERS)} tied to 1 at D, written to {target}")
