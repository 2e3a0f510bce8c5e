import argparse
import math
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Put a delay cell in front of the D pin of registers until hold buffers "
                                             "reach a share of the instances.")
parser.add_argument("def_file")
parser.add_argument("--share-pct", type=float, default=12.0)
parser.add_argument("--cell", default="HB1xp67_ASAP7_75t_L")
args = parser.parse_args()

path = Path(args.def_file)
lines = path.read_text().split("\n")


def section(name):
    start = next((index for index, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line)), None)
    end = next((index for index, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if start is None or end is None:
        sys.exit(f"{path} has no {name}")
    return start, end


# INSTANCES
component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;")
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
start, end = section("COMPONENTS")
instances = 0
hold = 0
registers = []
for line in lines[start + 1:end]:
    found = component.match(line)
    if not found or "_ASAP7_75t_" not in found.group(2) or physical.match(found.group(2)):
        continue
    instances += 1
    if re.fullmatch(r"hold\d+", found.group(1)):
        hold += 1
    elif re.match(r"(SDF|DFF)", found.group(2)):
        registers.append(found.groups())
share = args.share_pct / 100.0
added = math.ceil((share * instances - hold) / (1.0 - share))
if added <= 0:
    sys.exit(f"{path} already has {hold} hold buffers of {instances} instances")
if added > len(registers):
    sys.exit(f"{path} has {len(registers)} registers, {added} buffers wanted")

# Every register at an even spacing, so that buffers spread over the die
step = len(registers) / added
chosen = {registers[int(index * step)][0]: registers[int(index * step)] for index in range(added)}
first = 1 + max([int(name[4:]) for name in (found.group(1) for found in map(component.match, lines[start + 1:end]) if found)
                 if re.fullmatch(r"hold\d+", name)] or [0])
names = {register: f"hold{first + number}" for number, register in enumerate(chosen)}

# NETS
# The D pin leaves its net for the new buffer's input, and the buffer's
# output gets a net of its own to the D pin.
net_start, net_end = section("NETS")
moved = 0
in_header = False
for index in range(net_start + 1, net_end):
    line = lines[index]
    if re.match(r"^\s*- ", line):
        in_header = True
    if not in_header:
        continue
    header = line.split(" + ", 1)
    for register in {inst for inst, pin in re.findall(r"\( (\S+) (\S+) \)", header[0]) if pin == "D"} & chosen.keys():
        header[0] = header[0].replace(f"( {register} D )", f"( {names[register]} A )")
        moved += 1
    lines[index] = " + ".join(header)
    if len(header) > 1 or line.rstrip().endswith(";"):
        in_header = False
if moved != added:
    sys.exit(f"{moved} of {added} chosen D pins found on a net")

new_nets = [f"    - {names[register]}_net ( {names[register]} Y ) ( {register} D ) + USE SIGNAL ;" for register in chosen]
new_cells = [f"    - {names[register]} {args.cell} + SOURCE TIMING + PLACED ( {x} {y} ) {orient} ;"
             for register, (_, _, x, y, orient) in chosen.items()]
lines[net_end:net_end] = new_nets
lines[net_start] = re.sub(r"\d+", lambda count: str(int(count.group(0)) + added), lines[net_start], count=1)
lines[end:end] = new_cells
lines[start] = re.sub(r"\d+", lambda count: str(int(count.group(0)) + added), lines[start], count=1)
path.write_text("\n".join(lines))
print(f"{path}: {added} {args.cell} added before register D pins, {hold + added} hold buffers of {instances + added} "
      f"instances")
