import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Swap LVT gates of a DEF for their SLVT twins up to a share of the cells.")
parser.add_argument("def_file")
parser.add_argument("--share-pct", type=float, default=36.0)
args = parser.parse_args()

path = Path(args.def_file)
text = path.read_text()
section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
if not section:
    sys.exit(f"{path} has no COMPONENTS")

# COUNT
# Registers, latches and clock gates stay LVT, as the cell exclusions keep
# them, so only gates are swapped.
component = re.compile(r"^(\s*- \S+ )(\w+)_ASAP7_75t_(L|SL|R)(\s.*)$")
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
sequential = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
lines = section.group(1).split("\n")
counted = [component.match(line) for line in lines]
cells = [found for found in counted if found and not physical.match(found.group(2))]
slvt = sum(found.group(3) == "SL" for found in cells)
wanted = int(len(cells) * args.share_pct / 100.0) + 1 - slvt
if wanted <= 0:
    sys.exit(f"{path} already has {slvt} SLVT cells of {len(cells)}")

# SWAP
swapped = 0
for index, found in enumerate(counted):
    if swapped == wanted:
        break
    if found and found.group(3) == "L" and not physical.match(found.group(2)) and not sequential.match(found.group(2)):
        lines[index] = f"{found.group(1)}{found.group(2)}_ASAP7_75t_SL{found.group(4)}"
        swapped += 1
if swapped < wanted:
    sys.exit(f"{path} has only {swapped} LVT gates to swap, {wanted} wanted")
path.write_text(text[:section.start(1)] + "\n".join(lines) + text[section.end(1):])
print(f"{path}: {swapped} LVT gates swapped for SLVT, {slvt + swapped} SLVT of {len(cells)} cells")
