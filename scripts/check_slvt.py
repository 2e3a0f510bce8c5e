#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

# Taps, fill and decap have no logic and no Vt choice, and macros have no
# Vt, so neither counts as an instance here.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "endmodule"}


def fail(message):
    print(f"check-slvt FAIL: {message}")
    sys.exit(1)


def def_masters(text):
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        fail(f"COMPONENTS declares {section.group(1)} instances, {len(masters)} read")
    return masters


def verilog_masters(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        fail(f"expected one flat module, found {len(modules)}")
    heads = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
    return [master for master in heads if master not in KEYWORDS]


parser = argparse.ArgumentParser(description="SLVT share of the standard-cell instances of a netlist or DEF.")
parser.add_argument("design", help="a flat Verilog netlist (.v) or a DEF (.def)")
parser.add_argument("--limit-pct", type=float, default=float(os.environ.get("SLVT_MAX_PCT", 35)))
args = parser.parse_args()

path = Path(args.design)
if not path.is_file():
    fail(f"no {path}")
if path.suffix == ".def":
    masters = def_masters(path.read_text())
elif path.suffix == ".v":
    masters = verilog_masters(path.read_text())
else:
    fail(f"{path} is neither a .v netlist nor a .def")

flavours = Counter()
unknown = Counter()
for master in masters:
    found = CELL.match(master)
    if found and not PHYSICAL_ONLY.match(master):
        flavours[found.group(1)] += 1
    elif not found:
        unknown[master] += 1

# Anything other than the kit's cells and the two banks means the file is
# not what this check understands.
strangers = sorted(master for master in unknown if not master.startswith(("fakeram7_", "fakeregfile_")))
if strangers:
    fail(f"unknown masters {', '.join(strangers[:5])}")
total = sum(flavours.values())
if total == 0:
    fail(f"no standard cells in {path}")

slvt = flavours["SL"]
share = 100.0 * slvt / total
verdict = "PASS" if share <= args.limit_pct else "FAIL"
print(f"check-slvt {verdict}: SLVT {slvt} of {total} standard cells, {share:.1f}% "
      f"(limit {args.limit_pct:g}%; LVT {flavours['L']}, RVT {flavours['R']}) in {path}")
sys.exit(0 if verdict == "PASS" else 1)
