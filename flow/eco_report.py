import argparse
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")


def read_def(path):
    """Components as name: (master, place), and each net's routing text."""
    components = {}
    routes = {}
    section = None
    entry = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            if words[0] == "-" and entry:
                entry = []
            entry.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            fields = text.split()
            if section == "COMPONENTS":
                place = re.search(r"\+ (PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                components[fields[1]] = (fields[2], place.groups()[1:] if place else None)
            else:
                wiring = text.find("+ ROUTED")
                routes[fields[1]] = text[wiring:] if wiring >= 0 else ""
    return components, routes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--changes", required=True, help="change list of the cone search")
    parser.add_argument("--timing", nargs=2, required=True, help="timing before and after")
    parser.add_argument("--cells", required=True, help="list of added, resized and moved cells to write")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    release, release_routes = read_def(args.release)
    eco, eco_routes = read_def(args.eco)
    release = {name: entry for name, entry in release.items() if not FILL.match(entry[0])}
    eco = {name: entry for name, entry in eco.items() if not FILL.match(entry[0])}
    added = sorted(set(eco) - set(release))
    removed = sorted(set(release) - set(eco))
    kept = set(eco) & set(release)
    resized = sorted(name for name in kept if eco[name][0] != release[name][0])
    moved = sorted(name for name in kept if eco[name][1] != release[name][1])
    rerouted = sorted(name for name, wiring in eco_routes.items() if release_routes.get(name) != wiring)
    unrouted = sorted(name for name, wiring in eco_routes.items() if not wiring and release_routes.get(name))

    # Registers that the change keeps must stand untouched.
    removed_registers = set()
    for line in open(args.changes):
        words = line.split()
        if words and words[0] == "removed":
            removed_registers.add(words[1])
    registers = [name for name, entry in release.items() if REGISTER.match(entry[0])]
    lost = sorted(name for name in registers if name not in eco and name not in removed_registers)
    disturbed = sorted(name for name in registers if name in eco and eco[name] != release[name])

    timing = []
    for label, path in zip(("before", "after"), args.timing):
        for line in open(path):
            scene, _, setup, _, hold = line.split()
            timing.append((scene, label, setup, hold))

    with open(args.output, "w") as report:
        report.write(f"cells added {len(added)}\n")
        report.write(f"cells removed {len(removed)}\n")
        report.write(f"cells resized {len(resized)}\n")
        report.write(f"cells moved {len(moved)}\n")
        report.write(f"nets rerouted {len(rerouted)}\n")
        report.write(f"nets left without wires {len(unrouted)}\n")
        report.write(f"release registers {len(registers)}, removed by the change {len(removed_registers)}, "
                     f"missing {len(lost)}, moved or resized {len(disturbed)}\n")
        report.write("\nworst slack (ps)\n")
        report.write(f"{'scene':12} {'':7} {'setup':>8} {'hold':>8}\n")
        for scene, label, setup, hold in sorted(timing):
            report.write(f"{scene:12} {label:7} {setup:>8} {hold:>8}\n")
        for title, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved),
                             ("register missing", lost), ("register disturbed", disturbed)):
            for name in names:
                report.write(f"{title} {name}\n")
    with open(args.cells, "w") as cells:
        for name in added + resized + moved:
            cells.write(name + "\n")
    print(f"eco_report: {len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved, "
          f"{len(rerouted)} nets rerouted")
    if lost or disturbed or unrouted:
        sys.exit(f"eco_report: {len(lost)} release registers missing, {len(disturbed)} moved or resized, "
                 f"{len(unrouted)} nets without wires")


if __name__ == "__main__":
    main()
