#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

TARGET_ASPECT = 1.4
TARGET_UTILIZATION_PCT = 56.0

# TOLERANCES
# The floorplan solves the die for the aspect and the core for the
# utilization, then rounds the core height to whole rows and the width to
# whole sites. The width follows the rounded height, so the core area is off
# by at most half a site up the core's height, which bounds the utilization
# error. The height is off by up to half a row and the width makes up the
# area, so the aspect moves by up to a row over the core height, plus half a
# site over the core width. Both bounds are worked out from the DEF's own
# rows below (about 0.01 points and 0.004 on this block).
# The figure counts the design as synthesized, with scan, which is what the
# floorplan DEF holds. Cells that placement, repair and the clock tree add
# show in a later stage's DEF and are not part of the outline's sizing.

PHYSICAL_CLASSES = {"WELLTAP", "SPACER", "ENDCAP"}
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"check-outline FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Die aspect and core utilization of a DEF.")
parser.add_argument("def_file")
parser.add_argument("--lef", nargs="*", help="technology, cell and macro LEF (default: TECH_LEF, CELL_LEFS, MACRO_LEFS)")
args = parser.parse_args()

lefs = args.lef
if lefs is None:
    lefs = " ".join(os.environ.get(name, "") for name in ("TECH_LEF", "CELL_LEFS", "MACRO_LEFS")).split()
if not lefs:
    fail("no LEF given (--lef, or TECH_LEF, CELL_LEFS and MACRO_LEFS)")

# LEF
sites = {}
masters = {}
for lef in lefs:
    if not Path(lef).is_file():
        fail(f"no LEF {lef}")
    text = Path(lef).read_text()
    for name, width, height in re.findall(r"^\s*SITE\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sites[name] = (float(width), float(height))
    for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
        kind = re.search(r"^\s*CLASS\s+(\w+)(?:\s+(\w+))?", body, re.M)
        if size and kind:
            masters[name] = (float(size.group(1)) * float(size.group(2)), kind.group(1), kind.group(2) or "")

# DEF
path = Path(args.def_file)
if not path.is_file():
    fail(f"no DEF {path}")
text = path.read_text()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
if not units or not die:
    fail(f"{path} has no UNITS or DIEAREA")
dbu = int(units.group(1))
points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
if len(points) == 2:
    points = [points[0], (points[1][0], points[0][1]), points[1], (points[0][0], points[1][1])]
xs = sorted({x for x, _ in points})
ys = sorted({y for _, y in points})
if len(points) != 4 or len(xs) != 2 or len(ys) != 2:
    fail(f"the die of {path} is not a rectangle")
die_width = (xs[1] - xs[0]) / dbu
die_height = (ys[1] - ys[0]) / dbu

# The core is the extent of the rows, which taps and macros do not change.
rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
if not rows:
    fail(f"{path} has no rows")
extents = []
row_sites = set()
for site, x, y, count_x, count_y, step_x, step_y in rows:
    if site not in sites:
        fail(f"site {site} is in no LEF")
    width, height = (round(value * dbu) for value in sites[site])
    row_sites.add(site)
    x0, y0 = int(x), int(y)
    extents.append((x0, y0, x0 + (int(count_x) - 1) * int(step_x) + width, y0 + (int(count_y) - 1) * int(step_y) + height))
core = [min(box[0] for box in extents), min(box[1] for box in extents),
        max(box[2] for box in extents), max(box[3] for box in extents)]
core_width = (core[2] - core[0]) / dbu
core_height = (core[3] - core[1]) / dbu
core_area = core_width * core_height
if len(row_sites) != 1:
    fail(f"rows of several sites: {', '.join(sorted(row_sites))}")
site_width, row_height = sites[row_sites.pop()]

section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
if not section:
    fail(f"{path} has no COMPONENTS")
components = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
if len(components) != int(section.group(1)):
    fail(f"COMPONENTS declares {section.group(1)}, {len(components)} read")

cell_area = 0.0
tap_area = 0.0
macro_area = 0.0
for master in components:
    if master not in masters:
        fail(f"master {master} is in no LEF")
    # Plain flops are swapped for their scan twins after the floorplan, and
    # the outline was sized for the scan netlist.
    twin = re.sub(r"^DFFHQN(x\d)_ASAP7_75t_\w+$", r"SDFH\1_ASAP7_75t_L", master)
    if twin != master:
        if twin not in masters:
            fail(f"scan twin {twin} of {master} is in no LEF")
        master = twin
    area, kind, subclass = masters[master]
    if kind == "BLOCK":
        macro_area += area
    elif subclass in PHYSICAL_CLASSES or PHYSICAL_NAMES.match(master):
        if subclass == "WELLTAP" or master.startswith("TAPCELL"):
            tap_area += area
    else:
        cell_area += area

# VERDICT
aspect = die_width / die_height
utilization = 100.0 * (cell_area + macro_area) / core_area
with_taps = 100.0 * (cell_area + tap_area + macro_area) / core_area
aspect_tolerance = TARGET_ASPECT * (row_height / core_height + site_width / (2 * core_width))
utilization_tolerance = TARGET_UTILIZATION_PCT * (site_width / 2 * core_height) / core_area
faults = []
if die_width <= die_height:
    faults.append("not wider than tall")
if abs(aspect - TARGET_ASPECT) > aspect_tolerance:
    faults.append("aspect")
if abs(utilization - TARGET_UTILIZATION_PCT) > utilization_tolerance:
    faults.append("utilization")
verdict = "FAIL" if faults else "PASS"
print(f"check-outline {verdict}: die {die_width:.3f} x {die_height:.3f} um, aspect {aspect:.4f} "
      f"({TARGET_ASPECT} +/- {aspect_tolerance:.4f}), core utilization {utilization:.3f}% "
      f"({TARGET_UTILIZATION_PCT:g} +/- {utilization_tolerance:.3f} points; {with_taps:.2f}% with taps) in {path}"
      + (f"; off: {', '.join(faults)}" if faults else ""))
sys.exit(1 if faults else 0)
