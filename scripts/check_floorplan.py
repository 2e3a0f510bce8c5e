import os
import re
import sys

import odb
from openroad import Design, Tech

placed_def, plan_path, settings_path = sys.argv[1:4]
env = os.environ
failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


# TARGETS
# From the specification's floorplan, test and layer sections.
UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 0.5
ASPECT = 1.4
ASPECT_TOLERANCE = 0.01
MAX_DIE_MARGIN = 2.0
MIN_ROW_WIDTH = 14.0
CONTEXT_BANKS = 4
LINE_BUFFER_BANKS = 8
CHAIN_CLOCKS = ["clk"] * 7 + ["hclk"]
CHAIN_SPREAD = 0.10
TOP_SIGNAL_LAYER = "M7"
SUPPLY_LAYERS = {"M8", "M9"}
PIN_SIDES = [
    (r"bs_", "west", "upper"),
    (r"(hclk|hresetn|hsel|haddr|htrans|hwrite|hsize|hwdata|hready|hrdata|hreadyout|hresp|irq)\b", "west", "lower"),
    (r"hdr_", "east", "upper"),
    (r"coef_", "east", "lower"),
    (r"(clk|rst_n|scan_mode|scan_en|scan_in|scan_out)\b", "south", "centre"),
]

# FLOW SETTINGS
settings = {}
with open(settings_path) as text:
    for line in text:
        match = re.match(r"export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
halo = float(settings["MACRO_HALO"])
check(float(settings["CORE_UTILIZATION"]) == UTILIZATION,
      f"settings: CORE_UTILIZATION is {settings['CORE_UTILIZATION']}, not {UTILIZATION}")
check(float(settings["DIE_ASPECT"]) == ASPECT, f"settings: DIE_ASPECT is {settings['DIE_ASPECT']}, not {ASPECT}")
check(float(settings["MIN_ROW_WIDTH"]) >= MIN_ROW_WIDTH, "settings: MIN_ROW_WIDTH is under 14 um")
check(halo > 0, "settings: macros have no halo")
check(settings["MAX_SIGNAL_LAYER"] == TOP_SIGNAL_LAYER,
      f"settings: signals may route up to {settings['MAX_SIGNAL_LAYER']}, not {TOP_SIGNAL_LAYER}")
layer_number = {f"M{n}": n for n in range(1, 10)}
for name in ("MIN_SIGNAL_LAYER", "CLOCK_PIN_LAYER", "AHB_CLOCK_PIN_LAYER", "PIN_LAYER_HORIZONTAL", "PIN_LAYER_VERTICAL"):
    check(layer_number.get(settings[name], 99) <= layer_number[TOP_SIGNAL_LAYER],
          f"settings: {name} is {settings[name]}, above {TOP_SIGNAL_LAYER}")
expected_chains = []
for entry in settings["SCAN_CHAINS"].split():
    clock, count = entry.split(":")
    expected_chains += [clock] * int(count)
check(expected_chains == CHAIN_CLOCKS, f"settings: SCAN_CHAINS gives {expected_chains}")

plan = {}
with open(plan_path) as text:
    for line in text:
        match = re.match(r"set (cell_area|macro_area) ([\d.]+)", line)
        if match:
            plan[match.group(1)] = float(match.group(2))

# DESIGN
tech = Tech()
for lef in [env["TECH_LEF"]] + env["CELL_LEFS"].split() + env["MACRO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(placed_def)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


die = block.getDieArea()
core = block.getCoreArea()
die_width, die_height = um(die.dx()), um(die.dy())
core_width, core_height = um(core.dx()), um(core.dy())

# OUTLINE AND UTILIZATION
aspect = die_width / die_height
check(abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
      f"outline: die {die_width:.3f} x {die_height:.3f} um is {aspect:.3f}:1, not {ASPECT}:1")
margins = [um(core.xMin() - die.xMin()), um(core.yMin() - die.yMin()),
           um(die.xMax() - core.xMax()), um(die.yMax() - core.yMax())]
check(max(margins) <= MAX_DIE_MARGIN, f"outline: die margin of {max(margins):.3f} um, over {MAX_DIE_MARGIN} um")

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
macro_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in macros)
sized = 100 * (plan["cell_area"] + plan["macro_area"]) / (core_width * core_height)
check(abs(sized - UTILIZATION) <= UTILIZATION_TOLERANCE,
      f"utilization: core sized to {sized:.1f}% of the scan netlist and macros, not {UTILIZATION}%")
check(abs(macro_area - plan["macro_area"]) < 1.0,
      f"utilization: macros hold {macro_area:.1f} um2, the floorplan was sized for {plan['macro_area']:.1f}")
placed_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
                  for inst in block.getInsts() if not inst.getMaster().isBlock())

# MACROS
banks = {name: [inst for inst in macros if inst.getMaster().getName() == env[name]]
         for name in ("CONTEXT_BANK", "LINE_BUFFER_BANK")}
check(len(banks["CONTEXT_BANK"]) == CONTEXT_BANKS, f"macros: {len(banks['CONTEXT_BANK'])} context banks")
check(len(banks["LINE_BUFFER_BANK"]) == LINE_BUFFER_BANKS, f"macros: {len(banks['LINE_BUFFER_BANK'])} line-buffer banks")


def pin_side(inst):
    """West or east: the edge that holds the macro's signal pins."""
    centre = (inst.getBBox().xMin() + inst.getBBox().xMax()) / 2
    pins = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
    mean = sum((pin.xMin() + pin.xMax()) / 2 for pin in pins) / len(pins)
    return "west" if mean < centre else "east"


def overlaps_in_y(a, b):
    return a.yMin() < b.yMax() and b.yMin() < a.yMax()


for inst in macros:
    box = inst.getBBox()
    name = inst.getName()
    side = pin_side(inst)
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"macros: {name} is not fixed")
    check(core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax(),
          f"macros: {name} lies outside the core")

    # The pin edge must face a channel: either a facing partner across at
    # least one tapped row width plus both halos, or logic.
    facing = [other for other in macros if other is not inst and overlaps_in_y(box, other.getBBox())
              and (other.getBBox().xMin() >= box.xMax() if side == "east" else other.getBBox().xMax() <= box.xMin())]
    if facing:
        nearest = min(facing, key=lambda other: abs(other.getBBox().xMin() - box.xMax()) if side == "east"
                      else abs(box.xMin() - other.getBBox().xMax()))
        gap = um(nearest.getBBox().xMin() - box.xMax()) if side == "east" else um(box.xMin() - nearest.getBBox().xMax())
        check(gap >= MIN_ROW_WIDTH + 2 * halo - 0.001,
              f"macros: pin channel of {name} is {gap:.2f} um wide, under {MIN_ROW_WIDTH + 2 * halo:.2f}")
        if inst.getMaster().getName() == nearest.getMaster().getName():
            check(pin_side(nearest) != side, f"macros: {name} faces the back of {nearest.getName()}")
    else:
        gap = um(core.xMax() - box.xMax()) if side == "east" else um(box.xMin() - core.xMin())
        check(gap >= MIN_ROW_WIDTH + halo - 0.001, f"macros: pins of {name} face the core edge {gap:.2f} um away")

# Each bank has exactly one facing partner of its own kind.
for kind, members in banks.items():
    for inst in members:
        side = pin_side(inst)
        partners = [other for other in members if other is not inst and overlaps_in_y(inst.getBBox(), other.getBBox())
                    and pin_side(other) != side
                    and ((other.getBBox().xMin() > inst.getBBox().xMax()) == (side == "east"))]
        check(len(partners) >= 1, f"macros: {inst.getName()} has no facing partner")

# Flush means within one M4 pitch: a bank's y is rounded to the pitch so that
# its pins lie on tracks.
pin_pitch = round(float(settings["MACRO_Y_PITCH"]) * dbu)
for inst in banks["LINE_BUFFER_BANK"]:
    box = inst.getBBox()
    check(0 <= box.yMin() - core.yMin() < pin_pitch or 0 <= core.yMax() - box.yMax() < pin_pitch,
          f"macros: line-buffer bank {inst.getName()} is not flush with the north or south core edge")
    check(box.yMin() % pin_pitch == 0,
          f"macros: line-buffer bank {inst.getName()} is off the M4 pitch, so its pins miss the tracks")

# KEEP-OUTS
keep_outs = [(inst.getName(), inst.getBBox().xMin() - halo * dbu, inst.getBBox().yMin() - halo * dbu,
              inst.getBBox().xMax() + halo * dbu, inst.getBBox().yMax() + halo * dbu) for inst in macros]
intruders = []
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    box = inst.getBBox()
    for name, x0, y0, x1, y1 in keep_outs:
        if box.xMin() < x1 - 1 and x0 + 1 < box.xMax() and box.yMin() < y1 - 1 and y0 + 1 < box.yMax():
            intruders.append(f"{inst.getName()} in the halo of {name}")
check(not intruders, f"keep-outs: {len(intruders)} cells inside macro halos, such as {intruders[:3]}")

# PINS
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        check(layers <= SUPPLY_LAYERS and layers, f"pins: supply pin {name} on {sorted(layers)}")
        continue
    rule = [(edge, part) for pattern, edge, part in PIN_SIDES if re.match(pattern, name)]
    if not check(len(rule) == 1, f"pins: {name} belongs to {len(rule)} interfaces"):
        continue
    edge, part = rule[0]
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not check(boxes, f"pins: {name} is not placed"):
        continue
    box = boxes[0]
    x, y = um((box.xMin() + box.xMax()) / 2), um((box.yMin() + box.yMax()) / 2)
    layer = box.getTechLayer().getName()
    check(layer_number.get(layer, 99) <= layer_number[TOP_SIGNAL_LAYER], f"pins: {name} on {layer}")
    sides = {"west": x <= um(die.xMin()) + 0.5, "east": x >= um(die.xMax()) - 0.5,
             "south": y <= um(die.yMin()) + 0.5, "north": y >= um(die.yMax()) - 0.5}
    placed = {"upper": y >= die_height / 2, "lower": y <= die_height / 2,
              "centre": abs(x - die_width / 2) <= die_width / 6}[part]
    check(sides[edge] and placed, f"pins: {name} at ({x:.2f}, {y:.2f}) is not on the {part} {edge} edge")

# ROUTING LAYERS
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    layers = set()
    for swire in (net.getSWires() if net else []):
        layers |= {box.getTechLayer().getName() for box in swire.getWires() if not box.isVia()}
    check(SUPPLY_LAYERS <= layers, f"routing: {name} has no straps on {sorted(SUPPLY_LAYERS - layers)}")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == decoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None and layer.getName() in SUPPLY_LAYERS:
            check(False, f"routing: signal net {net.getName()} uses {layer.getName()}")
            break

# SCAN CHAINS
drivers = {}


def driver(net):
    if net is None:
        return None
    if net.getId() not in drivers:
        outputs = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        inputs = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        drivers[net.getId()] = (outputs + inputs + [None])[0]
    return drivers[net.getId()]


def through_buffers(source):
    """Steps back over buffers and inverters to a flop output or a port."""
    while source is not None and hasattr(source, "getInst"):
        cell = source.getInst()
        if cell.getMaster().isSequential() or cell.getMaster().isBlock():
            return source
        inputs = [iterm for iterm in cell.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1:
            return source
        source = driver(inputs[0].getNet())
    return source


def clock_root(flop):
    source = driver(flop.findITerm("CLK").getNet())
    while source is not None and hasattr(source, "getInst"):
        cell = source.getInst()
        inputs = [iterm for iterm in cell.getITerms() if iterm.isInputSignal()]
        clock_input = cell.findITerm("CLK") or (inputs[0] if len(inputs) == 1 else None)
        if clock_input is None:
            return None
        source = driver(clock_input.getNet())
    return source.getName() if source is not None else None


scan_flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
plain_flops = [inst.getName() for inst in block.getInsts() if re.match(r"DFFHQN", inst.getMaster().getName())]
check(not plain_flops, f"scan: {len(plain_flops)} flops without scan, such as {plain_flops[:3]}")
clock_of = {name: clock_root(flop) for name, flop in scan_flops.items()}

successor = {}
heads = {}
for name, flop in scan_flops.items():
    source = through_buffers(driver(flop.findITerm("SI").getNet()))
    if source is None:
        check(False, f"scan: {name} has no scan input")
    elif hasattr(source, "getInst"):
        if check(source.getInst().getName() in scan_flops, f"scan: {name} is fed by {source.getInst().getName()}"):
            successor[source.getInst().getName()] = name
    else:
        heads[source.getName()] = name

chain_members = set()
lengths = []
for index, clock in enumerate(CHAIN_CLOCKS):
    head = heads.get(f"scan_in[{index}]")
    tail_source = through_buffers(driver(block.findBTerm(f"scan_out[{index}]").getNet()))
    if not check(head is not None and tail_source is not None and hasattr(tail_source, "getInst"),
                 f"scan: chain {index} is not stitched from scan_in[{index}] to scan_out[{index}]"):
        lengths.append(0)
        continue
    chain = [head]
    while chain[-1] in successor and len(chain) <= len(scan_flops):
        chain.append(successor[chain[-1]])
    chain_members.update(chain)
    lengths.append(len(chain))
    check(tail_source.getInst().getName() == chain[-1], f"scan: chain {index} does not end at scan_out[{index}]")
    clocks = {clock_of[name] for name in chain}
    check(clocks == {clock}, f"scan: chain {index} runs on {sorted(map(str, clocks))}, not {clock}")

    # A synchronizer's first stage is the wrappers' register, or any flop fed
    # straight from a flop on another clock.
    source = through_buffers(driver(scan_flops[chain[-1]].findITerm("D").getNet()))
    crossing = (source is not None and hasattr(source, "getInst") and source.getInst().getName() in clock_of
                and clock_of[source.getInst().getName()] != clock)
    check(not crossing and settings["SYNCHRONIZER_FIRST_STAGE"] not in chain[-1],
          f"scan: chain {index} ends on {chain[-1]}, a synchronizer's first stage")

check(chain_members == set(scan_flops), f"scan: {len(set(scan_flops) - chain_members)} scan flops in no chain")
# Chains on one clock are held to equal length; the hclk chain holds all the
# AHB flops, whose count the flow cannot change.
for clock in set(CHAIN_CLOCKS):
    same = [length for length, chain_clock in zip(lengths, CHAIN_CLOCKS) if chain_clock == clock]
    if len(same) > 1 and min(same) > 0:
        check(max(same) <= (1 + CHAIN_SPREAD) * min(same), f"scan: {clock} chains of {min(same)} to {max(same)} flops")

# RESULT
print(f"die {die_width:.3f} x {die_height:.3f} um ({aspect:.3f}:1), core {core_width:.3f} x {core_height:.3f} um")
print(f"core sized at {sized:.1f}% (scan netlist {plan['cell_area']:.0f} um2, macros {macro_area:.0f} um2), "
      f"placed {100 * (placed_area + macro_area) / (core_width * core_height):.1f}%")
print("scan chains: " + ", ".join(f"{index}:{clock} {length}" for index, (clock, length) in enumerate(zip(CHAIN_CLOCKS, lengths))))
for failure in failures:
    print(f"FAIL {failure}")
print("floorplan check " + ("FAILED" if failures else "passed"))
sys.exit(1 if failures else 0)
