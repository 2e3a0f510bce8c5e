#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

HELPER_SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
FOLDER_SOURCE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$")
ARRIVAL_SET = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
DELAY = re.compile(r"^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$")
BOUND = re.compile(r"(-max|-min)\s+(-?[0-9.]+)")
HELPER_WORDS = re.compile(r"at_mean_arrival|mean_clock_arrival|-reference_pin|clock_tree_built")


def fail(message):
    print(f"view_constraints: {message}")
    sys.exit(1)


def read_arrivals(pairs):
    arrivals = {}
    for pair in pairs:
        corner, _, path = pair.partition("=")
        if not corner or not path:
            fail(f"--arrival takes CORNER=FILE, not {pair}")
        clocks = {}
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split()
            if len(words) != 2:
                fail(f"{path}:{number}: expected 'clock picoseconds', read '{line}'")
            clocks[words[0]] = float(words[1])
        if not clocks:
            fail(f"{path} names no clock")
        arrivals[corner] = clocks
    if not arrivals:
        fail("no --arrival given")
    return arrivals


parser = argparse.ArgumentParser(description="Write a mode's constraints with the port budgets as numbers.")
parser.add_argument("sdc", help="the flow's constraints of the mode")
parser.add_argument("--arrival", action="append", default=[], metavar="CORNER=FILE",
                    help="mean clock arrival at one corner, one 'clock ps' a line")
parser.add_argument("--helper", required=True, help="the sign-off helper that the flow's constraints source")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

arrivals = read_arrivals(args.arrival)
corners = list(arrivals)
source = Path(args.sdc)
lines = source.read_text().splitlines()

# The delays take the grade file's corner, so it must be read first.
written = [f"# Written by make views from {source} and the final layout's clock arrival; edit those, not this file."]
clock_of = {}
grade_read = False
for number, line in enumerate(lines, 1):
    where = f"{source}:{number}"
    folder_source = FOLDER_SOURCE.match(line)
    helper_source = HELPER_SOURCE.match(line)
    arrival_set = ARRIVAL_SET.match(line)
    delay = DELAY.match(line)

    if folder_source:
        grade_read = grade_read or folder_source.group(1) == "grade.sdc"
        written.append(line)
    elif helper_source:
        if Path(helper_source.group(1)) != Path(args.helper):
            fail(f"{where}: sources {helper_source.group(1)}, which the views do not carry")
        clocks = sorted({clock for corner in corners for clock in arrivals[corner]})
        width = max(len(clock) for clock in clocks)
        written.append("# Each budget counts from its clock's mean arrival at the block's registers, measured on the")
        written.append("# final layout with the clocks propagated, at the grade file's corner (ps):")
        for clock in clocks:
            figures = "  ".join(f"{corner} {arrivals[corner].get(clock, float('nan')):.1f}" for corner in corners)
            written.append(f"#   {clock.ljust(width)}  {figures}")
        written.append("# The port delays include that arrival. An ideal clock takes it as its latency, so that the budgets")
        written.append("# count from the same edge before a tree is built, and a propagated clock replaces it with the tree.")
    elif arrival_set:
        variable, clock = arrival_set.groups()
        missing = [corner for corner in corners if clock not in arrivals[corner]]
        if missing:
            fail(f"{where}: no arrival of {clock} at {', '.join(missing)}")
        clock_of[variable] = clock
        values = " ".join(f"{corner} {arrivals[corner][clock]:.1f}" for corner in corners)
        written.append(f"set_clock_latency [dict get {{{values}}} $grade_role] [get_clocks {clock}]")
    elif delay:
        indent, command, variable, rest = delay.groups()
        if variable not in clock_of:
            fail(f"{where}: ${variable} is no clock arrival of the helper")
        if not grade_read:
            fail(f"{where}: a port delay comes before the grade file is read")
        bounds = BOUND.findall(rest)
        if len(bounds) != 1:
            fail(f"{where}: expected one -max or -min value, read '{line.strip()}'")
        side, budget = bounds[0]
        clock = clock_of[variable]
        # An input's external delay counts on from the clock port, an output's
        # back from the next edge there, so the arrival adds to the first and
        # comes off the second.
        sign = 1 if command == "set_input_delay" else -1
        values = " ".join(f"{corner} {float(budget) + sign * arrivals[corner][clock]:.1f}" for corner in corners)
        measured = ", ".join(f"{arrivals[corner][clock]:.1f} ({corner})" for corner in corners)
        rest = BOUND.sub(f"{side} [dict get {{{values}}} $grade_role]", rest, count=1)
        written.append(f"{indent}# budget {budget} ps {'plus' if sign > 0 else 'less'} the mean {clock} arrival: {measured}")
        written.append(f"{indent}{command} -clock {clock} -network_latency_included {rest}")
    else:
        code = line.split("#", 1)[0]
        if HELPER_WORDS.search(code) or "{*}$" in code or re.search(r"\bsource\b", code):
            fail(f"{where}: cannot stand alone: '{line.strip()}'")
        written.append(line)

if not clock_of:
    fail(f"{source} takes no clock arrival from the helper")
output = Path(args.output)
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text("\n".join(written) + "\n")
