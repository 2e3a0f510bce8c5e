#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import statistics
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION_TIMEOUT_S = 1800


def fail(message):
    print(f"check-skew FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Clock skew and insertion delay of each clock on a routed layout.")
parser.add_argument("layout", help="routed DEF, or the router's own database")
parser.add_argument("--spef", help="parasitics; without it the routed wires are extracted with --rcx-rules")
parser.add_argument("--rcx-rules", default=os.path.join(os.environ.get("PLATFORM_DIR") or os.path.join(
    os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"), "rcx_patterns.rules"))
parser.add_argument("--sdc", nargs="+", default=["constraints/func.sdc"])
parser.add_argument("--work", default="build/checks/skew")
args = parser.parse_args()

# Each corner is timed in a session of its own, because the grade's derates
# follow the one corner that a session names.
corners = {"SS": os.environ.get("SKEW_SLOW_LIBS", ""), "FF": os.environ.get("SKEW_FAST_LIBS", "")}
session = shlex.split(os.environ.get("TIMING_RUN", ""))
if not session:
    fail("TIMING_RUN names no timing session command")
for corner, libs in corners.items():
    if not libs.split():
        fail(f"no Liberty for the {corner} corner (SKEW_SLOW_LIBS, SKEW_FAST_LIBS)")
for path in [args.layout, args.spef or args.rcx_rules] + args.sdc:
    if not Path(path).is_file():
        fail(f"no {path}")

work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
figures = []
for corner, libs in corners.items():
    log = work / f"{corner}.log"
    (work / corner).mkdir(exist_ok=True)
    environment = dict(os.environ, GRADE_CORNER=corner, SKEW_LAYOUT=args.layout, SKEW_SPEF=args.spef or "",
                       SKEW_RCX_RULES=args.rcx_rules, SKEW_SDC=" ".join(args.sdc), SKEW_LIBS=libs,
                       SKEW_WORK=str(work / corner))
    try:
        with open(log, "w") as output:
            result = subprocess.run(session + [str(ROOT / "scripts/check_clock_skew.tcl")], cwd=ROOT,
                                    env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{corner}: timing session did not run: {error}")
    text = log.read_text()
    error = re.search(r"^SKEW ERROR (.*)$", text, re.M)
    if error:
        fail(f"{corner}: {error.group(1)}")
    if result.returncode != 0 or not re.search(r"^SKEW DONE$", text, re.M):
        fail(f"{corner}: timing session exited {result.returncode} before the end, see {log}")
    unannotated = re.findall(r"^SKEW UNANNOTATED (\S+)", text, re.M)
    if unannotated:
        fail(f"{corner}: {len(unannotated)} loaded nets have no parasitics, such as {unannotated[0]}")

    clocks = re.findall(r"^SKEW CLOCK (\S+) (\S+)$", text, re.M)
    if not clocks:
        fail(f"{corner}: no clock in {', '.join(args.sdc)}")
    sinks = {clock: [] for clock, _ in clocks}
    for line in re.findall(r"^SKEW SINK .*$", text, re.M):
        found = re.fullmatch(r"SKEW SINK (\S+) (-?\d+(?:\.\d*)?(?:e-?\d+)?) (\S+)", line)
        if not found or found.group(1) not in sinks:
            fail(f"{corner}: cannot read '{line}' in {log}")
        sinks[found.group(1)].append((float(found.group(2)), found.group(3)))

    # A clock without a tree arrives at once everywhere, so the routed
    # layout would not be what the flow built.
    for clock, arrivals in sinks.items():
        if not arrivals:
            fail(f"{corner}: clock {clock} reaches no register")
        arrivals.sort()
        if arrivals[-1][0] <= 0.0:
            fail(f"{corner}: clock {clock} has no insertion delay, so no tree")
        mean = statistics.fmean(arrival for arrival, _ in arrivals)
        figures.append((clock, corner, len(arrivals), arrivals[0], mean, arrivals[-1]))

# FIGURES
# The SDC and the Liberty are in ps. Memories are not counted.
print(f"{'clock':<6} {'corner':<6} {'flops':>6} {'insertion min':>14} {'mean':>6} {'max':>6} {'skew':>6}  latest flop")
for clock, corner, count, (earliest, _), mean, (latest, latest_pin) in sorted(figures):
    print(f"{clock:<6} {corner:<6} {count:>6} {earliest:>14.1f} {mean:>6.1f} {latest:>6.1f} "
          f"{latest - earliest:>6.1f}  {latest_pin}")
summary = "; ".join(f"{clock} {corner} insertion {mean:.0f} ps mean {latest:.0f} max, skew {latest - earliest:.0f} ps"
                    for clock, corner, _, (earliest, _), mean, (latest, _) in sorted(figures))
print(f"check-skew PASS: {len(figures)} clock and corner pairs measured (figures only, no bar); {summary}")
