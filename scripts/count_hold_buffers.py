import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import Counter
from pathlib import Path

from openroad import Design, Tech

ROOT = Path(__file__).resolve().parent.parent
CLASSES = ["scan link", "scan enable", "macro input", "port register", "register to register"]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
SESSION_TIMEOUT_S = 1800


def fail(message):
    print(f"count_hold_buffers FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Hold buffers of a layout by the class of endpoint that each serves.")
parser.add_argument("layout", help="a DEF of any stage from the post-tree repair on")
parser.add_argument("--prefix", default="hold", help="instance name prefix that hold repair gives its buffers")
parser.add_argument("--max-pct", type=float, help="fail when hold buffers exceed this share of the instances")
parser.add_argument("--work", default="build/checks/hold")
args = parser.parse_args()

env = os.environ
layout = Path(args.layout)
if not layout.is_file():
    fail(f"no {layout}")
missing = [name for name in ("TECH_LEF", "CELL_LEFS", "MACRO_LEFS", "TIMING_RUN") if not env.get(name)]
if missing:
    fail(f"{', '.join(missing)} not set")

# DESIGN
tech = Tech()
for lef in [env["TECH_LEF"]] + env["CELL_LEFS"].split() + env["MACRO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
try:
    design.readDef(str(layout))
except RuntimeError as error:
    fail(f"{layout} could not be read ({error})")
block = design.getBlock()
if block is None or not block.getInsts():
    fail(f"{layout} holds no placed design")
instances = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not PHYSICAL_ONLY.match(inst.getMaster().getName())]
if not any(inst.getMaster().isSequential() for inst in instances):
    fail(f"{layout} has no registers, so it is no layout of this design")
hold_pattern = re.compile(rf"^{re.escape(args.prefix)}\d+$")
hold_buffers = [inst for inst in instances if hold_pattern.match(inst.getName())]

# WORST HOLD PATHS
# A timing session gives each endpoint's worst hold path and whether it
# starts at a port. The design's names are compared without DEF escapes.
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
log = work / f"{layout.stem}_paths.log"
try:
    with open(log, "w") as output:
        result = subprocess.run(shlex.split(env["TIMING_RUN"]) + [str(ROOT / "scripts/hold_paths.tcl")], cwd=ROOT,
                                env=dict(env, HOLD_LAYOUT=str(layout.resolve())), stdout=output,
                                stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"timing session did not run: {error}")
text = log.read_text()
error = re.search(r"^HOLD ERROR (.*)$", text, re.M)
if error:
    fail(error.group(1))
if result.returncode != 0 or not re.search(r"^HOLD DONE$", text, re.M):
    fail(f"timing session exited {result.returncode} before the end, see {log}")
worst_path = {end: (float(slack), kind)
              for slack, end, kind in re.findall(r"^HOLD END (\S+) (\S+) \S+ (\w+)$", text, re.M)}
if not worst_path:
    fail(f"the timing session found no endpoint, see {log}")


def plain(name):
    return name.replace("\\", "")


def pin_key(end):
    kind, name, pin = end
    return f"{plain(name)}/{pin}" if pin else plain(name)


def is_pass_through(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return len(inputs) == 1 and PASS_THROUGH.match(inst.getMaster().getName()) is not None


def output_net(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return outputs[0].getNet() if outputs else None


def input_net(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return inputs[0].getNet() if inputs else None


# ENDPOINTS
# From a net through buffers, inverters and gates to the pins where timing
# paths end: register and macro inputs and output ports. Sets are kept per
# net, since the cones of nearby buffers overlap.
ends_below = {}


def ends(net):
    if net is None:
        return frozenset()
    key = net.getId()
    if key not in ends_below:
        ends_below[key] = frozenset()
        found = {("output port", bterm.getName(), "") for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"}
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if inst.getMaster().isBlock():
                found.add(("macro", inst.getName(), pin))
            elif inst.getMaster().isSequential():
                found.add(("register " + pin, inst.getName(), pin))
            elif pin == "SE":
                found.add(("clock gate SE", inst.getName(), pin))
            else:
                found |= ends(output_net(inst))
        ends_below[key] = frozenset(found)
    return ends_below[key]


def scan_source(flop):
    """What feeds a scan input through buffers: a register, a port or neither."""
    net = flop.findITerm("SI").getNet()
    while net is not None:
        if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            return "port"
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if inst.getMaster().isSequential():
            return "register"
        if not is_pass_through(inst):
            return None
        net = input_net(inst)
    return None


# CLASSES
# A buffer serves the pin of least hold slack among those it reaches, and
# that pin gives the class. A scan link is a scan input fed from a flop of the
# chain; the first flop of a chain, fed from scan_in, is a port register, as is
# a data pin whose worst hold path starts at an input port. Pins that the
# functional constraints leave untimed (scan enables) count only where a
# buffer reaches no timed pin.
def pin_class(kind, name, pin):
    if kind == "register SI":
        return "scan link" if scan_source(block.findInst(name)) == "register" else "port register"
    if kind in ("register SE", "clock gate SE"):
        return "scan enable"
    if kind == "macro":
        return "macro input"
    if kind == "output port" or worst_path.get(pin_key((kind, name, pin)), (0, ""))[1] == "port":
        return "port register"
    return "register to register"


counts = Counter()
cells = Counter()
examples = {}
for inst in hold_buffers:
    reached = sorted(ends(output_net(inst)))
    timed = [end for end in reached if pin_key(end) in worst_path]
    if timed:
        served = min(timed, key=lambda end: worst_path[pin_key(end)][0])
    elif reached:
        served = min(reached, key=lambda end: CLASSES.index(pin_class(*end)))
    else:
        served = ("", "nothing", "")
    chosen = pin_class(*served) if served[0] else "register to register"
    counts[chosen] += 1
    cells[inst.getMaster().getName()] += 1
    examples.setdefault(chosen, f"{inst.getName()} -> {pin_key(served)}")

# REPORT
total = len(instances)
share = 100.0 * len(hold_buffers) / total
print(f"{layout}: {len(hold_buffers)} hold buffers of {total} instances ({share:.1f}%); "
      f"fill, decap, taps and macros are not counted")
print(f"{'class':<22} {'buffers':>8} {'share':>7}  example")
for name in CLASSES:
    part = 100.0 * counts[name] / len(hold_buffers) if hold_buffers else 0.0
    print(f"{name:<22} {counts[name]:>8} {part:>6.1f}%  {examples.get(name, '')}")
print("cells: " + ", ".join(f"{master} {count}" for master, count in cells.most_common()))
if args.max_pct is not None and share > args.max_pct:
    fail(f"hold buffers are {share:.1f}% of the instances, over {args.max_pct}%")
