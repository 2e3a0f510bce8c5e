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
PORT_WINDOW_PS = 30.0
SESSION_TIMEOUT_S = 1800


def fail(message):
    print(f"check-skew FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Clock skew, insertion delay and port-register arrival on a routed layout.")
parser.add_argument("layout", help="routed DEF, or the router's own database")
parser.add_argument("--spef", help="parasitics; without it the routed wires are extracted with --rcx-rules")
parser.add_argument("--rcx-rules", default=os.path.join(os.environ.get("PLATFORM_DIR") or os.path.join(
    os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"), "rcx_patterns.rules"))
parser.add_argument("--sdc", nargs="+", default=["constraints/func.sdc"])
parser.add_argument("--skip-ports", default="rst_n scan_mode scan_en",
                    help="ports whose registers are not held to the window")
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
figures = {}
worst = (0.0, "")
for corner, libs in corners.items():
    log = work / f"{corner}.log"
    (work / corner).mkdir(exist_ok=True)
    environment = dict(os.environ, GRADE_CORNER=corner, SKEW_LAYOUT=args.layout, SKEW_SPEF=args.spef or "",
                       SKEW_RCX_RULES=args.rcx_rules, SKEW_SDC=" ".join(args.sdc), SKEW_LIBS=libs,
                       SKEW_SKIP_PORTS=args.skip_ports, SKEW_WORK=str(work / corner))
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
    for clock, _ in clocks:
        sinks = [(float(arrival) if re.fullmatch(r"-?[\d.]+(e-?\d+)?", arrival) else None, on_port == "1", pin)
                 for arrival, on_port, pin in re.findall(rf"^SKEW SINK {re.escape(clock)} (\S+) (\d) (\S+)$", text, re.M)]
        if not sinks:
            fail(f"{corner}: clock {clock} reaches no register")
        unclocked = [pin for arrival, _, pin in sinks if arrival is None]
        if unclocked:
            fail(f"{corner}: {len(unclocked)} registers of {clock} have no arrival, such as {unclocked[0]}")

        # A clock without a tree arrives at once everywhere, so the routed
        # layout would not be what the flow built.
        arrivals = [arrival for arrival, _, _ in sinks]
        mean = statistics.fmean(arrivals)
        if max(arrivals) <= 0.0:
            fail(f"{corner}: clock {clock} has no insertion delay, so no tree")
        figures[(clock, corner)] = (len(sinks), mean, max(arrivals), max(arrivals) - min(arrivals))

        port_sinks = [(abs(arrival - mean), pin) for arrival, on_port, pin in sinks if on_port]
        if port_sinks:
            off, pin = max(port_sinks)
            if off > worst[0] or not worst[1]:
                worst = (off, f"{pin}, {clock} {corner}")
        figures[(clock, corner)] += (len(port_sinks),)

if not worst[1]:
    fail("no register lies on a port path")

# VERDICT
# The SDC and the Liberty are in ps.
verdict = "PASS" if worst[0] <= PORT_WINDOW_PS else "FAIL"
clock_figures = "; ".join(f"{clock} {corner}: {count} registers, insertion {mean:.0f} ps mean {latest:.0f} max, "
                          f"skew {skew:.0f} ps, {ports} on ports"
                          for (clock, corner), (count, mean, latest, skew, ports) in sorted(figures.items()))
print(f"check-skew {verdict}: port registers up to {worst[0]:.1f} ps from their clock's mean arrival "
      f"(window {PORT_WINDOW_PS:g} ps; worst {worst[1]}); {clock_figures}")
sys.exit(0 if verdict == "PASS" else 1)
