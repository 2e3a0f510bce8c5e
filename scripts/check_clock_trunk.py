import os
import sys

import odb
from openroad import Design, Tech

routed_def = sys.argv[1]
env = os.environ

# TARGETS
# The grade puts the clock trunk, from each clock port to its last trunk
# buffer, on M6 and M7 only. Wire on other layers is allowed only as the via
# stack that reaches a pin, within ACCESS_REACH of the pin's cell or port.
CLOCK_PORTS = {"clk": 16, "hclk": 1}
TRUNK_LAYERS = {"M6", "M7"}
ACCESS_REACH = 0.5

# DESIGN
tech = Tech()
for lef in [env["TECH_LEF"]] + env["CELL_LEFS"].split() + env["MACRO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(routed_def)
block = design.getBlock()
if block is None:
    sys.exit(f"FAIL {routed_def} could not be read")
dbu = block.getDbUnitsPerMicron()
failures = []


def um(value):
    return value / dbu


def is_buffer(inst):
    master = inst.getMaster()
    inputs = [mterm for mterm in master.getMTerms()
              if mterm.getIoType() == "INPUT" and mterm.getSigType() == "SIGNAL"]
    outputs = [mterm for mterm in master.getMTerms() if mterm.getIoType() == "OUTPUT"]
    return len(inputs) == 1 and len(outputs) == 1 and master.getName().startswith("BUF")


# TRUNK NETS
# The trunk is traced from each clock port through the nets that carry the
# trunk's routing rule. Every load of a trunk net must be a buffer. Buffers
# whose output leaves the trunk are its taps.
def trace(port):
    net = block.findBTerm(port).getNet()
    nets, taps = [], []
    pending = [net]
    while pending:
        net = pending.pop()
        nets.append(net)
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if not is_buffer(inst):
                failures.append(f"{port}: trunk net {net.getName()} drives {inst.getName()}, "
                                f"which is no buffer")
                continue
            output = next(item.getNet() for item in inst.getITerms() if item.isOutputSignal())
            if output is not None and output.getNonDefaultRule() is not None:
                pending.append(output)
            else:
                taps.append(inst)
    return nets, taps


def access_boxes(net):
    reach = round(ACCESS_REACH * dbu)
    boxes = []
    for iterm in net.getITerms():
        box = iterm.getInst().getBBox()
        boxes.append((box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach))
    return boxes


def within(shape, boxes):
    return any(shape.xMin() >= x0 and shape.yMin() >= y0 and shape.xMax() <= x1 and shape.yMax() <= y1
               for x0, y0, x1, y1 in boxes)


def wire_segments(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            if step.shape.isSegment():
                yield step.shape


# WIRE BY LAYER
rows = []
for port, expected_taps in CLOCK_PORTS.items():
    if block.findBTerm(port) is None or block.findBTerm(port).getNet() is None:
        failures.append(f"{port}: no such clock port, or it is unconnected")
        continue
    nets, taps = trace(port)
    if len(taps) != expected_taps:
        failures.append(f"{port}: the trunk ends in {len(taps)} taps, not {expected_taps}")
    for net in nets:
        wire = net.getWire()
        if wire is None:
            failures.append(f"{port}: trunk net {net.getName()} has no routed wire")
            continue
        lengths = {}
        stray = 0
        boxes = access_boxes(net)
        for shape in wire_segments(wire):
            layer = shape.getTechLayer().getName()
            length = um(max(shape.xMax() - shape.xMin(), shape.yMax() - shape.yMin()))
            lengths[layer] = lengths.get(layer, 0.0) + length
            if layer not in TRUNK_LAYERS and not within(shape, boxes):
                stray += 1
                failures.append(f"{port}: trunk net {net.getName()} has {length:.2f} um on {layer} at "
                                f"({um(shape.xMin()):.2f}, {um(shape.yMin()):.2f}), away from its pins")
        trunk_length = sum(value for layer, value in lengths.items() if layer in TRUNK_LAYERS)
        access_length = sum(value for layer, value in lengths.items() if layer not in TRUNK_LAYERS)
        if trunk_length == 0:
            failures.append(f"{port}: trunk net {net.getName()} has no wire on {' or '.join(sorted(TRUNK_LAYERS))}")
        rows.append((port, net.getName(), net.getNonDefaultRule().getName() if net.getNonDefaultRule() else "-",
                     lengths.get("M6", 0.0), lengths.get("M7", 0.0), access_length, stray))

# REPORT
print(f"{'clock':6} {'net':24} {'rule':12} {'M6 um':>8} {'M7 um':>8} {'access um':>10} {'stray':>6}")
for port, name, rule, m6, m7, access, stray in rows:
    print(f"{port:6} {name:24} {rule:12} {m6:8.2f} {m7:8.2f} {access:10.2f} {stray:6d}")
total = sum(row[3] + row[4] for row in rows)
print(f"{len(rows)} trunk nets, {total:.1f} um on M6 and M7")
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
print("PASS clock trunk on M6 and M7 only, from each clock port to its taps")
