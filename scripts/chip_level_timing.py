#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION_TIMEOUT_S = 1800
UNCONSTRAINED = 1e20

# PORT GROUPS
GROUPS = [
    ("bitstream in", ["bs_valid", "bs_data", "bs_last", "bs_ready"]),
    ("CU header out", ["hdr_valid", "hdr_data", "hdr_ready"]),
    ("coefficient ports", ["coef_tx_valid", "coef_tx_data", "coef_tx_ready",
                           "coef_rx_valid", "coef_rx_data", "coef_rx_ready"]),
    ("AHB", ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready",
             "hrdata", "hreadyout", "hresp", "irq"]),
]


def fail(message):
    print(f"chip-level-timing FAIL: {message}")
    sys.exit(1)


def base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def worst(values):
    values = [value for value in values if value < UNCONSTRAINED]
    return min(values) if values else None


def figure(value):
    return "none" if value is None else f"{value:+.1f}"


parser = argparse.ArgumentParser(description="Time the block's hand-off views in a top of one instance.")
parser.add_argument("views", help="folder of the hand-off views")
parser.add_argument("--signoff", default="", help="sign-off's output folder of the block, for the comparison")
parser.add_argument("--corner", default="slow", help="corner of the timing model")
parser.add_argument("--signoff-corner", default="SS", help="sign-off's name of that corner")
parser.add_argument("--mode", default="func")
parser.add_argument("--work", default="build/checks/chip_level")
args = parser.parse_args()

session = shlex.split(os.environ.get("CHIP_TIMING_RUN", ""))
if not session:
    fail("CHIP_TIMING_RUN names no timing session command")
for name in ("DESIGN_TOP", "TECH_LEF", "CELL_LEFS", "CHIP_LIBS"):
    if not os.environ.get(name, "").split():
        fail(f"{name} is not set")
top = os.environ["DESIGN_TOP"]
views = Path(args.views)
for path in [views / f"{top}.lef", views / f"{top}_{args.corner}.lib", views / "constraints" / f"{args.mode}.sdc",
             views / "constraints" / "grade.sdc"]:
    if not path.is_file():
        fail(f"no view {path}")
facts = Path(args.signoff) / "timing" / args.mode / args.signoff_corner / "sta.tsv" if args.signoff else None
if facts and (not facts.is_file() or facts.stat().st_size == 0):
    fail(f"no sign-off timing {facts}")
for path in os.environ["TECH_LEF"].split() + os.environ["CELL_LEFS"].split() + os.environ["CHIP_LIBS"].split():
    if not Path(path).is_file():
        fail(f"no kit file {path}")

# CHIP-LEVEL SESSION
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
log = work / f"{args.mode}_{args.corner}.log"
environment = dict(os.environ, CHIP_VIEWS=str(views.resolve()), CHIP_WORK=str(work.resolve()),
                   CHIP_CORNER=args.corner, CHIP_MODE=args.mode)
try:
    with open(log, "w") as output:
        result = subprocess.run(session + [str(ROOT / "scripts/chip_level_timing.tcl")], cwd=ROOT, env=environment,
                                stdout=output, stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"timing session did not run: {error}")
text = log.read_text()
error = re.search(r"^CHIP ERROR (.*)$", text, re.M)
if error:
    fail(error.group(1))
if result.returncode != 0 or not re.search(r"^CHIP DONE$", text, re.M):
    fail(f"timing session exited {result.returncode} before the end, see {log}")

model = {}
for clocks, name, direction, setup, hold in re.findall(r"^CHIP PORT (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
    model[(clocks, name)] = (direction, float(setup), float(hold))
directions = {name: direction for (_, name), (direction, _, _) in model.items()}
if not model:
    fail(f"the session timed no port, see {log}")

# BLOCK INSERTION DELAY
# The model gives at each clock pin the delay to the earliest and to the
# latest sink, which propagated clocks add at the top. The constraints place
# the neighbours' edges at the block's mean arrival in both readings, so the
# slack counts from the block's registers as at sign-off.
library = views / f"{top}_{args.corner}.lib"
insertion = {}
for name, body in re.findall(r'^    pin\("([^"]+)"\) \{(.*?)^    \}', library.read_text(), re.M | re.S):
    found = {kind: re.search(rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\(\w+\) \{{\s*values\(\"([-0-9.]+)",
                             body) for kind in ("min", "max")}
    if all(found.values()):
        insertion[name] = (float(found["min"].group(1)), float(found["max"].group(1)))
if not insertion:
    fail(f"{library} gives no clock tree delay")

# SIGN-OFF FIGURES
# One line an endpoint: worst slack, endpoint and startpoint, in ns. Inputs
# count by their startpoint, outputs by their endpoint. The table keeps each
# endpoint's worst path only, so a port group whose registers have a worse path
# from elsewhere has no figure there; its gap reads none, and the verdict rests
# on the model's figures.
signoff = {}
for line in (facts.read_text().splitlines() if facts else []):
    fields = line.split("\t")
    if len(fields) != 7 or fields[0] != "slack":
        continue
    _, side, check, _, slack, end, start = fields
    if check in ("setup", "hold") and start in directions:
        pin = start
    elif check in ("output setup", "output hold") and end in directions:
        pin = end
    else:
        continue
    key = (pin, "setup" if side == "max" else "hold")
    signoff[key] = min(signoff.get(key, UNCONSTRAINED), float(slack) * 1000.0)

# TABLES
# Slack in ps at the corner, by group and direction: the model in the top, and
# sign-off on the routed block.
misses = []
tables = {}
for clocks in ("ideal", "propagated"):
    rows = []
    for group, names in GROUPS:
        for direction in ("input", "output"):
            pins = [pin for pin, pin_direction in directions.items()
                    if pin_direction == direction and base(pin) in names]
            if not pins:
                continue
            figures = [model[(clocks, pin)][1:] for pin in pins]
            model_setup = worst(setup for setup, _ in figures)
            model_hold = worst(hold for _, hold in figures)
            signoff_setup = worst(signoff.get((pin, "setup"), UNCONSTRAINED) for pin in pins)
            signoff_hold = worst(signoff.get((pin, "hold"), UNCONSTRAINED) for pin in pins)
            rows.append((f"{group}, {direction}s", len(pins), model_setup, signoff_setup,
                         None if None in (model_setup, signoff_setup) else model_setup - signoff_setup,
                         model_hold, signoff_hold,
                         None if None in (model_hold, signoff_hold) else model_hold - signoff_hold))
            if None in (model_setup, model_hold):
                misses.append(f"{group} {direction}s have no figure with {clocks} clocks")
            elif min(model_setup, model_hold) < 0:
                misses.append(f"{group} {direction}s miss at the top with {clocks} clocks")
    tables[clocks] = rows
missing_groups = [group for group, names in GROUPS if not any(base(pin) in names for pin in directions)]
misses += [f"no pin of {group}" for group in missing_groups]

titles = {"ideal": "clocks ideal, at the latency that the constraints give them",
          "propagated": "clocks propagated through the model's clock tree"}
header = ("port group", "pins", "setup, model", "sign-off", "gap", "hold, model", "sign-off", "gap")
against = f"against sign-off at {args.signoff_corner}" if facts else "without sign-off's figures"
print(f"Chip-level timing of {views}, mode {args.mode}, {args.corner} model {against}; slack in ps")
for clocks, rows in tables.items():
    print(f"\n{titles[clocks]}")
    cells = [header] + [[row[0], str(row[1])] + [figure(value) for value in row[2:]] for row in rows]
    widths = [max(len(line[column]) for line in cells) for column in range(len(header))]
    for line in cells:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
print()
for clock, (early, late) in sorted(insertion.items()):
    print(f"model clock tree delay at {clock}: {early:.1f} ps to the earliest sink, {late:.1f} ps to the latest")

verdict = "FAIL" if misses else "PASS"
summary = "; ".join(misses) if misses else (f"{len(tables['ideal'])} port groups met at the top with the "
                                             f"{args.corner} model, with ideal and with propagated clocks")
print(f"chip-level-timing {verdict}: {summary}")
sys.exit(0 if verdict == "PASS" else 1)
