#!/usr/bin/env python3
"""Holds an ECO's hand-off to the released one: the LEF pins and the power grid's special wiring."""
import argparse
import re
import sys


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        sys.exit(f"check-eco-frozen: FAIL: cannot read {path}: {error.strerror}")


# LEF PINS
def lef_pins(path):
    text = read(path)
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    sizes = re.findall(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if len(macros) != 1 or len(sizes) != 1:
        sys.exit(f"check-eco-frozen: FAIL: {path} holds {len(macros)} macros and {len(sizes)} sizes, not one")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        body = match.group(2)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
            elif words[0] in ("DIRECTION", "USE", "SHAPE"):
                shapes.append((words[0], words[1]))
        pins[match.group(1)] = sorted(shapes, key=str)
    declared = len(re.findall(r"^  PIN ", text, re.M))
    if declared != len(pins) or declared == 0:
        sys.exit(f"check-eco-frozen: FAIL: {path}: {declared} pins declared, {len(pins)} read")
    return macros[0], sizes[0], pins


def compare_pins(released_path, eco_path):
    released = lef_pins(released_path)
    eco = lef_pins(eco_path)
    faults = []
    if released[:2] != eco[:2]:
        faults.append(f"macro or size differs: {released[:2]} against {eco[:2]}")
    for name in sorted(set(released[2]) | set(eco[2])):
        if name not in eco[2]:
            faults.append(f"pin {name} is missing")
        elif name not in released[2]:
            faults.append(f"pin {name} is new")
        elif released[2][name] != eco[2][name]:
            faults.append(f"pin {name} differs")
    return len(released[2]), faults


# SPECIAL WIRING
def special_nets(path):
    text = read(path)
    match = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not match:
        sys.exit(f"check-eco-frozen: FAIL: {path} has no SPECIALNETS section")
    nets = {}
    for entry in match.group(1).split(" ;\n"):
        entry = entry.strip()
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]
        wiring = [line.strip() for line in entry.splitlines() if re.match(r"\s*(\+ ROUTED|NEW) ", line)]
        nets[name] = sorted(wiring)
    if not nets:
        sys.exit(f"check-eco-frozen: FAIL: {path}: no special net read")
    return nets


def compare_grid(released_path, eco_path):
    released = special_nets(released_path)
    eco = special_nets(eco_path)
    faults = []
    for name in sorted(set(released) | set(eco)):
        if released.get(name) != eco.get(name):
            before = len(released.get(name, []))
            after = len(eco.get(name, []))
            faults.append(f"special net {name} differs ({before} wires before, {after} after)")
    wires = sum(len(wiring) for wiring in released.values())
    return len(released), wires, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs=2, metavar=("RELEASED", "ECO"), required=True)
    parser.add_argument("--def", dest="defs", nargs=2, metavar=("RELEASED", "ECO"), required=True)
    args = parser.parse_args()

    pin_count, pin_faults = compare_pins(*args.lef)
    net_count, wire_count, grid_faults = compare_grid(*args.defs)
    for fault in pin_faults + grid_faults:
        print(f"  {fault}")
    verdict = "FAIL" if pin_faults or grid_faults else "PASS"
    print(f"check-eco-frozen: {verdict}: {pin_count} LEF pins, {len(pin_faults)} differ; "
          f"{net_count} supply nets with {wire_count} wires, {len(grid_faults)} differ")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
