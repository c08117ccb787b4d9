import os
import re
import shutil
import sys

# a copy of a folder of hand-off views in which the abstract's cmd_valid pin lies one track further east
source, target = sys.argv[1], sys.argv[2]
os.makedirs(target, exist_ok=True)
for view in os.listdir(source):
    shutil.copy(os.path.join(source, view), os.path.join(target, view))

with open(os.path.join(source, "acq_engine.lef")) as handle:
    text = handle.read()
block = re.search(r"  PIN cmd_valid\n.*?  END cmd_valid\n", text, re.S)
if not block:
    sys.exit("pin_moved: cmd_valid not found in the abstract")


def shift(found):
    x0, y0, x1, y1 = (float(value) for value in found.groups())
    return f"RECT  {x0 + 0.48:.2f} {y0:.2f} {x1 + 0.48:.2f} {y1:.2f} ;"


moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", shift, block.group(0))
with open(os.path.join(target, "acq_engine.lef"), "w") as handle:
    handle.write(text.replace(block.group(0), moved))
