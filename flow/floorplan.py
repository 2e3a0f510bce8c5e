import math
import os
import re
import sys

from openroad import Design, Tech

netlist, top, plan_path = sys.argv[1:4]
env = os.environ

# DESIGN
tech = Tech()
for lef in [env["TECH_LEF"]] + env["CELL_LEFS"].split() + env["MACRO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readVerilog(netlist)
design.link(top)
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def master_area(master):
    return um(master.getWidth()) * um(master.getHeight())


# AREA
# Every plain flop becomes its LVT scan twin after the floorplan, so the core
# is sized for the scan netlist.
cell_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macro_area += master_area(master)
        continue
    scan_twin = re.sub(r"^DFFHQN(x\d)_ASAP7_75t_\w+$", r"SDFH\1_ASAP7_75t_L", master.getName())
    if scan_twin != master.getName():
        master = db.findMaster(scan_twin)
    cell_area += master_area(master)

utilization = float(env["CORE_UTILIZATION"]) / 100
aspect = float(env["DIE_ASPECT"])
margin = float(env["DIE_MARGIN"])
core_area = (cell_area + macro_area) / utilization

# The die is aspect x 1 with the margin all round the core:
# (aspect*h - 2m)(h - 2m) = core_area.
a = aspect
b = -2 * margin * (aspect + 1)
c = 4 * margin * margin - core_area
die_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)

site = next(lib.findSite(env["SITE"]) for lib in db.getLibs() if lib.findSite(env["SITE"]))
site_width = um(site.getWidth())
row_height = um(site.getHeight())
core_rows = round((die_height - 2 * margin) / row_height)
core_height = core_rows * row_height
core_sites = round((core_area / core_height) / site_width)
core_width = core_sites * site_width
die_width = core_width + 2 * margin
die_height = core_height + 2 * margin
core_x0, core_y0 = margin, margin
core_x1, core_y1 = margin + core_width, margin + core_height

# MACROS
macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                key=lambda inst: inst.getName())
context_banks = [inst for inst in macros if inst.getMaster().getName() == env["CONTEXT_BANK"]]
line_buffer_banks = [inst for inst in macros if inst.getMaster().getName() == env["LINE_BUFFER_BANK"]]
unknown = set(macros) - set(context_banks) - set(line_buffer_banks)
if len(context_banks) != 4 or len(line_buffer_banks) != 8 or unknown:
    sys.exit(f"floorplan: expected 4 {env['CONTEXT_BANK']} and 8 {env['LINE_BUFFER_BANK']}, "
             f"found {len(context_banks)}, {len(line_buffer_banks)} and {len(unknown)} others")

bank_width = um(context_banks[0].getMaster().getWidth())
bank_height = um(context_banks[0].getMaster().getHeight())
line_width = um(line_buffer_banks[0].getMaster().getWidth())
line_height = um(line_buffer_banks[0].getMaster().getHeight())

# Channels are wide enough that the rows left after the halos get taps.
halo = float(env["MACRO_HALO"])
min_row = float(env["MIN_ROW_WIDTH"])
channel = math.ceil((min_row + 2 * halo) / site_width) * site_width
edge_gap = math.ceil((min_row + halo) / site_width) * site_width


def snap(x, grid):
    return round(x / grid) * grid


# Columns from west to east: front end and AHB slave, context banks around the
# bin-loop channel, context modeler, line-buffer rows, header FIFO and
# coefficient registers. Each column gets its least width, and what the macros
# and the two line-buffer pin channels leave beyond that is shared out by the
# logic each column holds.
minimum = {"front": edge_gap, "bin_loop": channel, "modeler": channel, "east": edge_gap}
shares = {"front": 0.25, "bin_loop": 0.25, "modeler": 0.20, "east": 0.30}
spare_width = core_width - (2 * bank_width + 4 * line_width + 2 * channel) - sum(minimum.values())
if spare_width < 0:
    sys.exit(f"floorplan: core of {core_width:.2f} um is {-spare_width:.2f} um too narrow for the macro columns")
column = {name: minimum[name] + snap(spare_width * shares[name], site_width) for name in shares}

placements = []
bank_west_x = core_x0 + column["front"]
bank_east_x = bank_west_x + bank_width + column["bin_loop"]
core_mid_y = core_y0 + snap(core_height / 2, row_height)

# The banks' pins lie on M4 tracks only when a bank's y is a whole number of
# M4 pitches, so every y is rounded to the pitch, away from its neighbors.
pin_pitch = float(env["MACRO_Y_PITCH"])


def pitch_up(y):
    return math.ceil(round(y / pin_pitch, 6)) * pin_pitch


def pitch_down(y):
    return math.floor(round(y / pin_pitch, 6)) * pin_pitch


# Context banks: two facing pairs, pins towards the bin-loop channel. The two
# of a column stand one pitch apart at least, so that their pins keep tracks.
for index, bank in enumerate(context_banks):
    west = index % 2 == 0
    if index < 2:
        y = pitch_up(core_mid_y + pin_pitch / 2)
    else:
        y = pitch_down(core_mid_y - pin_pitch / 2 - bank_height)
    placements.append((bank.getName(), bank_west_x if west else bank_east_x, y, "MY" if west else "R0"))

# Line-buffer banks: facing pairs flush with the north and south core edges,
# backs of the two pairs abutted
line_x0 = bank_east_x + bank_width + column["modeler"]
pair_offsets = [(0, "MY"), (line_width + channel, "R0"),
                (2 * line_width + channel, "MY"), (3 * line_width + 2 * channel, "R0")]
for index, bank in enumerate(line_buffer_banks):
    offset, orientation = pair_offsets[index % 4]
    y = pitch_down(core_y1 - line_height) if index < 4 else pitch_up(core_y0)
    placements.append((bank.getName(), line_x0 + offset, y, orientation))

# BIN-LOOP REGION
# The region spans both bank columns and the channel between them, and is
# as tall as the group's cells need at the set density, centred on the banks.
prefixes = env.get("BIN_LOOP_CELLS", "").split()
bin_loop_region = []
if prefixes:
    group_area = 0.0
    for prefix in prefixes:
        members = [inst for inst in block.getInsts() if inst.getName().startswith(prefix)]
        if not members:
            sys.exit(f"floorplan: no cell of the bin-loop group starts with {prefix}")
        group_area += sum(master_area(inst.getMaster()) for inst in members)
    region_width = 2 * bank_width + column["bin_loop"]
    needed = group_area / float(env["BIN_LOOP_DENSITY"]) + 4 * bank_width * bank_height
    region_height = min(max(needed / region_width, 2 * bank_height), core_height)
    region_y0 = max(core_y0, snap(core_mid_y - region_height / 2, row_height))
    bin_loop_region = [bank_west_x, region_y0, bank_east_x + bank_width, min(core_y1, region_y0 + region_height)]

# PINS
# Each port belongs to exactly one interface, so a new port stops the run.
interfaces = [
    ("bitstream", r"bs_", "left", (die_height / 2, die_height)),
    ("ahb", r"(h(?!dr_)|irq)", "left", (0, die_height / 2)),
    ("header", r"hdr_", "right", (die_height / 2, die_height)),
    ("coefficient", r"coef_", "right", (0, die_height / 2)),
    ("south", r"(clk|rst_n|scan_)", "bottom",
     (die_width / 2 - float(env["SOUTH_PIN_SPAN"]) / 2, die_width / 2 + float(env["SOUTH_PIN_SPAN"]) / 2)),
]
clock_pins = {"clk": (env["CLOCK_PIN_LAYER"], die_width / 2, 0.0),
              "hclk": (env["AHB_CLOCK_PIN_LAYER"], 0.0, die_height / 4)}

pin_groups = {name: [] for name, *_ in interfaces}
for bterm in sorted(block.getBTerms(), key=lambda bterm: bterm.getName()):
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND") or name in clock_pins:
        continue
    owner = [interface for interface, pattern, *_ in interfaces if re.match(pattern, name)]
    if len(owner) != 1:
        sys.exit(f"floorplan: port {name} matches {len(owner)} interfaces")
    pin_groups[owner[0]].append(name)

# PLAN
with open(plan_path, "w") as plan:
    plan.write("# Written by flow/floorplan.py from the synthesized netlist.\n")
    plan.write(f"set cell_area {cell_area:.1f}\n")
    plan.write(f"set macro_area {macro_area:.1f}\n")
    plan.write(f"set die_area {{0 0 {die_width:.3f} {die_height:.3f}}}\n")
    plan.write(f"set core_area {{{core_x0:.3f} {core_y0:.3f} {core_x1:.3f} {core_y1:.3f}}}\n")
    plan.write("set macro_places {\n")
    for name, x, y, orientation in placements:
        plan.write(f"    {{{{{name}}} {x:.3f} {y:.3f} {orientation}}}\n")
    plan.write("}\n")
    plan.write("set bin_loop_region {" + " ".join(f"{value:.3f}" for value in bin_loop_region) + "}\n")
    plan.write("set clock_pins {\n")
    for name, (layer, x, y) in clock_pins.items():
        plan.write(f"    {{{name} {layer} {x:.3f} {y:.3f}}}\n")
    plan.write("}\n")
    plan.write("set pin_regions {\n")
    for name, _, edge, (low, high) in interfaces:
        ports = " ".join("{" + port + "}" for port in pin_groups[name])
        plan.write(f"    {{{name} {edge}:{low:.3f}-{high:.3f} {{{ports}}}}}\n")
    plan.write("}\n")

print(f"floorplan: cells {cell_area:.0f} um2 with scan, macros {macro_area:.0f} um2, "
      f"die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um, "
      f"utilization {100 * (cell_area + macro_area) / (core_width * core_height):.1f}%")
