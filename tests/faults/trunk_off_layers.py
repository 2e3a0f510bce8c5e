import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Move the longest vertical M7 segment of the clock trunk down to M5.")
parser.add_argument("def_file")
args = parser.parse_args()

path = Path(args.def_file)
lines = path.read_text().split("\n")

# LONGEST TRUNK SEGMENT
# Trunk nets carry the non-default rule. M5 runs in the same direction as M7.
segment = re.compile(r"^(\s*(?:\+ ROUTED|NEW) )M7( \( (-?\d+) (-?\d+) \) \( \* (-?\d+) \).*)$")
trunk = False
net = None
longest = None
in_nets = False
for number, line in enumerate(lines):
    if re.match(r"^NETS \d+ ;", line):
        in_nets = True
    elif line.startswith("END NETS"):
        break
    elif in_nets and re.match(r"^\s*- ", line):
        net = line.split()[1]
        trunk = "NONDEFAULTRULE" in line
    elif in_nets and trunk:
        found = segment.match(line)
        if found:
            length = abs(int(found.group(5)) - int(found.group(4)))
            if longest is None or length > longest[0]:
                longest = (length, number, net)
if longest is None:
    sys.exit(f"{path} has no vertical M7 segment on a net with a non-default rule")

length, number, net = longest
found = segment.match(lines[number])
lines[number] = f"{found.group(1)}M5{found.group(2)}"
path.write_text("\n".join(lines))
print(f"{path}: {length} database units of {net} moved from M7 to M5")
