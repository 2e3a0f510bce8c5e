#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
import zlib
from pathlib import Path

# GRADE FIGURES
OCV = 0.05
AGEING = 0.08
MACRO_OCV = 0.10
MAX_TRANSITION_PS = 120.0
MAX_CLOCK_TRANSITION_PS = 70.0
MAX_FANOUT = 24

CELL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
CORNERS = ("SS", "TT", "FF")
TIME_SCALE_PS = {"1ps": 1.0, "1ns": 1000.0}
CAPACITANCE_SCALE_FF = {("1", "ff"): 1.0, ("1", "pf"): 1000.0}


def fail(message):
    print(f"make_grade: {message}", file=sys.stderr)
    sys.exit(1)


# A kit file that cannot be read or is cut short stops the script with its
# name, so that no grade file is written from part of a kit.
def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except (OSError, EOFError, UnicodeDecodeError, zlib.error) as error:
        fail(f"cannot read {path}: {error}")


def number(path, key, text):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}: {key} is '{text}', not a number")


def header(path, cell=None):
    text = read_text(path)
    if not re.match(r"\s*(?:/\*.*?\*/\s*|//[^\n]*\n\s*)*library\s*\(", text, re.S):
        fail(f"{path} is not a Liberty library: it does not open with a library group")
    if text.count("{") != text.count("}"):
        fail(f"{path} is cut short or malformed: {text.count('{')} '{{' against {text.count('}')} '}}'")
    if not re.search(r"^\s*cell\s*\(", text, re.M):
        fail(f"{path} holds no cell")
    if cell and not re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)", text, re.M):
        fail(f"{path} holds no cell {cell}")
    found = {}
    for key in ("time_unit", "nom_voltage", "nom_temperature", "default_max_transition"):
        match = re.search(rf"^\s*{key}\s*:\s*\"?([^\";]+)\"?\s*;", text, re.M)
        if not match:
            fail(f"{path} has no {key}")
        found[key] = match.group(1).strip()
    match = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", text)
    if not match:
        fail(f"{path} has no capacitive_load_unit")
    found["capacitance_unit"] = (match.group(1), match.group(2).lower())
    if found["time_unit"] not in TIME_SCALE_PS or found["capacitance_unit"] not in CAPACITANCE_SCALE_FF:
        fail(f"{path} has units the script does not know (time {found['time_unit']}, "
             f"capacitance {' '.join(found['capacitance_unit'])})")
    scale = TIME_SCALE_PS[found["time_unit"]]
    limits = [float(value) for value in re.findall(r"^\s*max_transition\s*:\s*([0-9.]+)\s*;", text, re.M)]
    limits.append(number(path, "default_max_transition", found["default_max_transition"]))
    found["least_transition_ps"] = min(limits) * scale
    fanouts = [float(value) for value in re.findall(r"^\s*max_fanout\s*:\s*([0-9.]+)\s*;", text, re.M)]
    found["least_fanout"] = min(fanouts) if fanouts else None
    found["voltage"] = number(path, "nom_voltage", found["nom_voltage"])
    found["temperature"] = number(path, "nom_temperature", found["nom_temperature"])
    return found


def cell_library(lib_dir, group, vt, corner):
    matches = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*"))
    matches = [path for path in matches if "250407" not in path.name]
    if not matches:
        return None
    return matches[0]


def main():
    parser = argparse.ArgumentParser(description="Write the long-life grade part of the SDC from the installed ASAP7 Liberty.")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--vt", nargs="+", default=["LVT", "SLVT"])
    parser.add_argument("--macros", nargs="+", default=["fakeregfile_64x64", "fakeram7_256x32"])
    parser.add_argument("-o", "--output", default="constraints/grade.sdc")
    args = parser.parse_args()

    lib_dir = Path(args.platform) / "lib" / "NLDM"
    if not lib_dir.is_dir():
        fail(f"no Liberty folder {lib_dir}: --platform (or $FLOW_HOME) must name the installed ASAP7 platform")

    # CELL LIBRARIES BY CORNER
    # Every corner needs every cell group in every Vt flavour in use.
    corners = {}
    for corner in CORNERS:
        wanted = [(group, vt) for group in CELL_GROUPS for vt in args.vt]
        found = {item: cell_library(lib_dir, *item, corner) for item in wanted}
        missing = [f"{group} {vt}" for (group, vt), path in found.items() if path is None]
        if len(missing) == len(wanted):
            fail(f"the kit has no {corner} corner: no cell Liberty asap7sc7p5t_*_{corner}_nldm_* in {lib_dir}")
        if missing:
            fail(f"the {corner} corner lacks the Liberty of {', '.join(missing)} in {lib_dir}")
        headers = [header(path) for path in found.values()]
        supplies = {(item["voltage"], item["temperature"]) for item in headers}
        if len(supplies) != 1:
            fail(f"the {corner} libraries disagree on supply and temperature: {sorted(supplies)}")
        if {item["time_unit"] for item in headers} != {"1ps"} or {item["capacitance_unit"] for item in headers} != {("1", "ff")}:
            fail(f"the {corner} libraries are not in ps and fF, as the constraints are")
        voltage, temperature = supplies.pop()
        corners[corner] = {
            "voltage": voltage,
            "temperature": temperature,
            "transition_ps": min(item["least_transition_ps"] for item in headers),
            "fanout": min((item["least_fanout"] for item in headers if item["least_fanout"]), default=None),
        }

    # CORNER ROLES
    slow = min(corners, key=lambda name: (corners[name]["voltage"], -corners[name]["temperature"]))
    fast = max(corners, key=lambda name: (corners[name]["voltage"], -corners[name]["temperature"]))
    roles = {name: "typical" for name in corners}
    roles[slow] = "slow"
    roles[fast] = "fast"
    if len(set(roles.values())) != 3:
        fail("the corners do not separate into slow, typical and fast")
    typical = next(name for name, role in roles.items() if role == "typical")

    # MACROS WITH A TYPICAL VIEW ONLY
    typical_only = []
    macro_transition_ps = []
    for macro in args.macros:
        views = sorted(lib_dir.glob(f"{macro}*.lib*"))
        views = [path for path in views if re.fullmatch(rf"{re.escape(macro)}(_\w+)?\.lib(\.gz)?", path.name)]
        if not views:
            fail(f"{macro} has no Liberty in {lib_dir}")
        found = [header(path, cell=macro) for path in views]
        macro_transition_ps += [item["least_transition_ps"] for item in found]
        if len(views) == 1 and abs(found[0]["voltage"] - corners[typical]["voltage"]) < 1e-6:
            typical_only.append(macro)

    # LIMITS NO LOOSER THAN THE KIT
    kit_transition = min([item["transition_ps"] for item in corners.values()] + macro_transition_ps)
    data_transition = min(MAX_TRANSITION_PS, kit_transition)
    clock_transition = min(MAX_CLOCK_TRANSITION_PS, kit_transition)
    kit_fanouts = [item["fanout"] for item in corners.values() if item["fanout"]]
    fanout = min([MAX_FANOUT] + kit_fanouts)

    early = 1.0 - OCV
    late = 1.0 + OCV
    aged = late * (1.0 + AGEING)
    macro_early = 1.0 - MACRO_OCV
    macro_late = 1.0 + MACRO_OCV
    macro_aged = macro_late * (1.0 + AGEING)

    lines = [
        "# Generated by constraints/make_grade.py from the ASAP7 Liberty in $FLOW_HOME/platforms/asap7; edit the script, not this file.",
        "",
        "# CORNER",
        "# The sign-off command names the corner in SIGNOFF_ROLE and SIGNOFF_CORNER, the flow and synthesis in",
        "# GRADE_CORNER (a role or a corner name). With none of them the slow corner's figures apply.",
        "set grade_roles {" + " ".join(f"{name} {role}" for name, role in sorted(roles.items()))
        + " " + " ".join(f"{name} {role}" for name, role in (("WC", "slow"), ("TC", "typical"), ("BC", "fast")))
        + " slow slow typical typical fast fast}",
        "set grade_role slow",
        "foreach grade_source {SIGNOFF_ROLE SIGNOFF_CORNER GRADE_CORNER} {",
        "    if {[info exists ::$grade_source]} {",
        "        set grade_name [set ::$grade_source]",
        "    } elseif {[info exists ::env($grade_source)]} {",
        "        set grade_name $::env($grade_source)",
        "    } else {",
        "        continue",
        "    }",
        "    if {![dict exists $grade_roles $grade_name]} {",
        "        error \"grade: $grade_source names $grade_name, which is no corner of the kit\"",
        "    }",
        "    set grade_role [dict get $grade_roles $grade_name]",
        "    break",
        "}",
        "",
        "# OCV AND AGEING",
        f"# Cells take {OCV:.0%} each way at every corner, and at the slow corner ({slow}, "
        f"{corners[slow]['voltage']:g} V, {corners[slow]['temperature']:g} C)",
        f"# the late side takes {AGEING:.0%} of ageing on top: {late:.2f} x {1 + AGEING:.2f} = {aged:.3f}.",
        f"set grade_cell_late [expr {{$grade_role eq \"slow\" ? {aged:.3f} : {late:.3f}}}]",
        f"set_timing_derate -early -cell_delay {early:.3f}",
        "set_timing_derate -late -cell_delay $grade_cell_late",
        f"set_timing_derate -early -net_delay {early:.3f}",
        f"set_timing_derate -late -net_delay {late:.3f}",
    ]
    if typical_only:
        lines += [
            "",
            "# TYPICAL-ONLY MACROS",
            f"# These macros ship one Liberty view at {corners[typical]['voltage']:g} V, so they take "
            f"{MACRO_OCV:.0%} each way and the ageing at the slow corner.",
            f"set grade_macro_late [expr {{$grade_role eq \"slow\" ? {macro_aged:.3f} : {macro_late:.3f}}}]",
        ]
        for macro in typical_only:
            lines += [
                f"set_timing_derate -early -cell_delay {macro_early:.3f} [get_lib_cells */{macro}]",
                f"set_timing_derate -late -cell_delay $grade_macro_late [get_lib_cells */{macro}]",
            ]
    lines += [
        "",
        "# DESIGN RULES",
        f"set_max_transition {data_transition:g} [current_design]",
        f"set_max_transition -clock_path {clock_transition:g} [all_clocks]",
        f"set_max_fanout {fanout:g} [current_design]",
        "",
    ]

    output = Path(args.output)
    try:
        output.write_text("\n".join(lines))
    except OSError as error:
        fail(f"cannot write {output}: {error}")
    print(f"make_grade: wrote {output} (slow {slow}, typical {typical}, fast {fast}; "
          f"typical-only macros: {' '.join(typical_only) or 'none'})")


if __name__ == "__main__":
    main()
