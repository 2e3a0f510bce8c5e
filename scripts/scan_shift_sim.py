#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAIN_COUNT = 8
EXTRA_CYCLES = 128
SIM_TIMEOUT_S = 1800
CELL_GROUPS = [("AO", "201020"), ("INVBUF", "201020"), ("OA", "201020"), ("SIMPLE", "201020"), ("SEQ", "220101")]


def fail(message):
    print(f"check-scan FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a stitched netlist.")
parser.add_argument("netlist")
parser.add_argument("--chains", help="chain order written by the flow, compared with the netlist")
parser.add_argument("--work", default="build/checks/scan")
parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR")
                    or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
parser.add_argument("--macro-models", nargs="*", default=sorted(str(path) for path in (ROOT / "rtl/models").glob("*.v")))
parser.add_argument("--simulator", default=os.environ.get("FOUR_STATE_SIM", f"bash {ROOT}/tools/four_state_sim.sh"))
args = parser.parse_args()

netlist_path = Path(args.netlist)
if not netlist_path.is_file():
    fail(f"no netlist {netlist_path}")
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)

# NETLIST
# Escaped names may hold any character, so they are swapped for plain
# tokens before the text is cut into statements.
text = re.sub(r"//[^\n]*", "", netlist_path.read_text())
escaped = []


def protect(match):
    escaped.append(match.group(1))
    return f"ESCAPED_{len(escaped) - 1}_ "


text = re.sub(r"\\(\S+)\s", protect, text)


def name(token):
    token = token.strip()
    found = re.fullmatch(r"ESCAPED_(\d+)_", token)
    return escaped[int(found.group(1))] if found else token


cells = {}
loads = {}
assigns = []
keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
for statement in text.split(";"):
    found = re.match(r"\s*([A-Za-z_][\w$]*)\s+([A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
    if not found or found.group(1) in keywords:
        if re.match(r"\s*assign\b", statement):
            sides = re.fullmatch(r"\s*assign\s+(\S+)\s*=\s*(\S+)\s*", statement)
            if not sides:
                fail(f"{netlist_path}: an assign statement that this check does not read: {statement.strip()}")
            assigns.append((name(sides.group(1)), name(sides.group(2))))
        continue
    master, instance = found.group(1), name(found.group(2))
    pins = {pin: name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", found.group(3))}
    cells[instance] = (master, pins)
    for pin, net in pins.items():
        loads.setdefault(net, []).append((instance, pin))

# The placed netlist ties constant outputs together by assign statements. The
# chains are followed through cells alone, so an assign may touch no scan port
# and no net that reaches a scan input.
for left, right in assigns:
    for net in (left, right):
        if net.startswith("scan_") or any(pin in ("SI", "SE") for _, pin in loads.get(net, [])):
            fail(f"{netlist_path}: assign {left} = {right} touches the scan path, which this check does not follow")

scan_flops = {instance for instance, (master, _) in cells.items() if master.startswith("SDF")}
if not scan_flops:
    fail(f"{netlist_path} has no scan flops")


# CHAINS
# A chain is followed from its scan input through buffers and inverters (the
# repairs also use the kit's clock inverters on data) to
# the next scan input pin, and ends at its scan output port. Each scan flop
# inverts, since it has only QN.
def follow(net, inverted, seen):
    ends = []
    if re.fullmatch(r"scan_out\[\d+\]", net):
        ends.append(("port", net, inverted))
    for instance, pin in loads.get(net, []):
        master, pins = cells[instance]
        if pin == "SI" and master.startswith("SDF"):
            ends.append(("flop", instance, inverted))
        elif pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", master) and "Y" in pins and instance not in seen:
            seen.add(instance)
            ends += follow(pins["Y"], inverted ^ bool(re.match(r"(INV|CKINV)", master)), seen)
    return ends


chains = []
for index in range(CHAIN_COUNT):
    net = f"scan_in[{index}]"
    members = []
    inverted = False
    visited = set()
    while True:
        ends = follow(net, inverted, set())
        if len(ends) != 1:
            where = members[-1] if members else f"scan_in[{index}]"
            fail(f"chain {index} forks or stops after {where} ({len(ends)} successors)")
        kind, target, inverted = ends[0]
        if kind == "port":
            if target != f"scan_out[{index}]":
                fail(f"chain {index} ends at {target}")
            break
        if target in visited:
            fail(f"chain {index} loops at {target}")
        visited.add(target)
        members.append(target)
        inverted = not inverted
        net = cells[target][1].get("QN")
        if net is None:
            fail(f"chain {index}: {target} has no QN net")
    chains.append((members, inverted))

chained = sum(len(members) for members, _ in chains)
if chained != len(scan_flops):
    fail(f"{len(scan_flops) - chained} of {len(scan_flops)} scan flops are on no chain")

if args.chains:
    chain_file = Path(args.chains)
    if not chain_file.is_file():
        fail(f"no chain list {chain_file}")
    # The layout database keeps bus brackets in names escaped.
    planned = {}
    current = None
    for line in chain_file.read_text().splitlines():
        head = re.match(r"\s*\{(\d+) (\w+) \{$", line)
        if head:
            current = planned.setdefault(int(head.group(1)), [])
        elif current is not None and re.match(r"\s*\{.*\}$", line):
            current.append(line.strip()[1:-1].replace("\\", ""))
    for index, (members, _) in enumerate(chains):
        order = planned.get(index)
        if order != members:
            place = next((position for position, pair in enumerate(zip(order or [], members)) if pair[0] != pair[1]),
                         min(len(order or []), len(members)))
            fail(f"chain {index} differs from {chain_file} at flop {place} "
                 f"({len(members)} flops in the netlist, {len(order or [])} listed)")

# CELL MODELS
# The kit's models carry RVT names, so a copy is made for each flavour in
# use, with the primitives once. Flop outputs get 50 ps of delay, so that in
# this zero-delay run no flop behind a deeper clock branch can take its
# neighbour's new value in the same edge.
def delay_flop_outputs(match):
    body = match.group(0)
    if re.match(r"module (DFF|SDF)", body):
        body = re.sub(r"\bbuf \((QN?),", r"buf #(0.05) (\1,", body)
    return body


stdcell = Path(args.platform) / "verilog/stdcell"
flavours = sorted({master.rsplit("_", 1)[1] for master, _ in cells.values() if "_ASAP7_75t_" in master})
models = []
defined = set()
for position, flavour in enumerate(flavours):
    parts = []
    for group, version in CELL_GROUPS:
        source = stdcell / f"asap7sc7p5t_{group}_RVT_TT_{version}.v"
        if not source.is_file():
            fail(f"no cell models {source}")
        body = source.read_text()
        if position > 0:
            body = re.sub(r"^primitive\b.*?^endprimitive\b", "", body, flags=re.S | re.M)
        parts.append(body.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
    library = re.sub(r"^module\b.*?^endmodule\b", delay_flop_outputs, "\n".join(parts), flags=re.S | re.M)
    defined |= set(re.findall(r"^module (\w+)", library, re.M))
    path = work / f"cells_{flavour}.v"
    path.write_text(f"// Written by scripts/scan_shift_sim.py from the kit's cell models.\n{library}")
    models.append(path)

for model in args.macro_models:
    if not Path(model).is_file():
        fail(f"no macro model {model}")
    defined |= set(re.findall(r"^\s*module (\w+)", Path(model).read_text(), re.M))

# Physical-only cells (taps, fill, decap) have no model and no pins.
missing = {master for master, _ in cells.values() if master not in defined}
connected = {master for master, pins in cells.values() if pins}
empty = sorted(missing - connected)
unmodelled = sorted(missing & connected)
if unmodelled:
    fail(f"no model for {', '.join(unmodelled[:5])}")
physical = work / "physical_cells.v"
physical.write_text("// Written by scripts/scan_shift_sim.py: cells without signal pins.\n"
                    + "".join(f"module {master};\nendmodule\n" for master in empty))

# PATTERNS
longest = max(len(members) for members, _ in chains)
cycles = longest + EXTRA_CYCLES
generator = random.Random(1)
patterns = [generator.getrandbits(CHAIN_COUNT) for _ in range(cycles)]
pattern_path = work / "patterns.mem"
pattern_path.write_text("// Written by scripts/scan_shift_sim.py.\n"
                        + "".join(f"{value:08b}\n" for value in patterns))

# SIMULATION
log = work / "scan_shift.log"
command = args.simulator.split() + ["scan_shift_tb", str(log), str(ROOT / "tb/scan_shift_tb.sv"), str(netlist_path)] \
    + [str(path) for path in models] + [str(physical)] + list(args.macro_models) \
    + [f"+patterns={pattern_path}", f"+cycles={cycles}"]
try:
    result = subprocess.run(command, cwd=ROOT, timeout=SIM_TIMEOUT_S)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"simulation did not run: {error}")
if result.returncode != 0 or not log.is_file():
    fail(f"simulation exited {result.returncode}, see {log}")

samples = {}
done = False
for line in log.read_text().splitlines():
    found = re.match(r"SHIFT (\d+) ([01]{8}) ([01xzXZ]{8})$", line)
    if found:
        samples[int(found.group(1))] = (int(found.group(2), 2), found.group(3).lower())
    done = done or line.startswith(f"SHIFT DONE {cycles}")
if not done or len(samples) != cycles:
    fail(f"simulation stopped after {len(samples)} of {cycles} cycles, see {log}")

# COMPARISON
# Bit k of a chain's input must leave it in cycle k + length, inverted when
# the chain holds an odd number of inversions. The pattern is random, so a
# chain that is shorter or longer than traced mismatches within a few bits.
summary = []
for index, (members, inverted) in enumerate(chains):
    length = len(members)
    outputs = [samples[cycle][1][CHAIN_COUNT - 1 - index] for cycle in range(cycles)]
    inputs = [(samples[cycle][0] >> index) & 1 for cycle in range(cycles)]
    for cycle in range(length, cycles):
        expected = str(inputs[cycle - length] ^ inverted)
        if outputs[cycle] != expected:
            fail(f"chain {index} ({length} flops): cycle {cycle} gave {outputs[cycle]}, "
                 f"expected {expected} from input cycle {cycle - length}")
    summary.append(f"{index}:{length}{'i' if inverted else ''}")

print(f"check-scan PASS: {len(chains)} chains, {chained} flops, each pattern out after its chain length "
      f"({' '.join(summary)}; i = inverted)")
