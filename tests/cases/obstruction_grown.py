import os
import re
import shutil
import sys

# a copy of a folder of hand-off views in which the abstract's Metal3 obstruction reaches 4.8 um further east,
# still inside the outline
source, target = sys.argv[1], sys.argv[2]
os.makedirs(target, exist_ok=True)
for view in os.listdir(source):
    shutil.copy(os.path.join(source, view), os.path.join(target, view))

with open(os.path.join(source, "acq_engine.lef")) as handle:
    text = handle.read()
found = re.search(r"(  OBS\n(?:.*\n)*?    LAYER Metal3 ;\n\s+RECT\s+)(\S+) (\S+) (\S+) (\S+) ;", text)
if not found:
    sys.exit("obstruction_grown: no Metal3 obstruction in the abstract")

x0, y0, x1, y1 = (float(value) for value in found.groups()[1:])
grown = f"{found.group(1)}{x0:g} {y0:g} {x1 + 4.8:.3f} {y1:g} ;"
with open(os.path.join(target, "acq_engine.lef"), "w") as handle:
    handle.write(text[:found.start()] + grown + text[found.end():])
