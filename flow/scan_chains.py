import os
import sys

from openroad import Design, Tech

placed_def, chains_path = sys.argv[1:3]
env = os.environ

# DESIGN
tech = Tech()
for lef in [env["TECH_LEF"]] + env["CELL_LEFS"].split() + env["MACRO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(placed_def)
block = design.getBlock()
row_height = block.getRows()[0].getSite().getHeight()


drivers = {}


def driver(net):
    """The output pin or input port that drives a net."""
    if net is None:
        return None
    if net.getId() not in drivers:
        outputs = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        inputs = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        drivers[net.getId()] = (outputs + inputs + [None])[0]
    return drivers[net.getId()]


def clock_root(flop):
    """The clock port behind a flop, through clock gates and buffers."""
    source = driver(flop.findITerm("CLK").getNet())
    while source is not None and hasattr(source, "getInst"):
        cell = source.getInst()
        inputs = [iterm for iterm in cell.getITerms() if iterm.isInputSignal()]
        clock_input = cell.findITerm("CLK") or (inputs[0] if len(inputs) == 1 else None)
        if clock_input is None:
            return None
        source = driver(clock_input.getNet())
    return source.getName() if source is not None else None


def data_source(flop):
    """The flop that drives D, through buffers only."""
    source = driver(flop.findITerm("D").getNet())
    while source is not None and hasattr(source, "getInst"):
        cell = source.getInst()
        if cell.getMaster().isSequential():
            return cell
        inputs = [iterm for iterm in cell.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1:
            return None
        source = driver(inputs[0].getNet())
    return None


# FLOPS BY CLOCK
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
clock_of = {flop.getName(): clock_root(flop) for flop in flops}
chain_clocks = []
for entry in env["SCAN_CHAINS"].split():
    clock, count = entry.split(":")
    chain_clocks += [clock] * int(count)
unchained = sorted({clock for clock in clock_of.values()} - set(chain_clocks), key=str)
if unchained:
    sys.exit(f"scan_chains: scan flops on clocks without a chain: {unchained}")

# No chain may end on a synchronizer's first stage: the wrappers' register,
# or any flop that takes its data straight from a flop on another clock.
first_stages = set()
for flop in flops:
    source = data_source(flop)
    if env["SYNCHRONIZER_FIRST_STAGE"] in flop.getName():
        first_stages.add(flop.getName())
    elif source is not None and source.getName() in clock_of and clock_of[source.getName()] != clock_of[flop.getName()]:
        first_stages.add(flop.getName())

# ORDER BY LOCATION
# Each clock's flops are cut into vertical stripes of equal count, one a
# chain. A chain runs up the west half of its stripe and down the east half,
# row band by row band and turning at each band's ends, so that both of its
# ends lie near the scan pins on the south edge.
band_height = 16 * row_height


def walk(part, upward):
    def key(flop):
        x, y = flop.getLocation()
        band = y // band_height
        return (band if upward else -band, x if band % 2 == 0 else -x)
    return sorted(part, key=key)


chains = []
for clock in dict.fromkeys(chain_clocks):
    count = chain_clocks.count(clock)
    members = sorted((flop for flop in flops if clock_of[flop.getName()] == clock),
                     key=lambda flop: flop.getLocation()[0])
    for stripe in range(count):
        part = members[stripe * len(members) // count:(stripe + 1) * len(members) // count]
        half = len(part) // 2
        names = [flop.getName() for flop in walk(part[:half], True) + walk(part[half:], False)]
        for _ in range(len(names)):
            if names[-1] not in first_stages:
                break
            names.insert(0, names.pop())
        chains.append((clock, names))

# CHAINS
with open(chains_path, "w") as out:
    out.write("# Written by flow/scan_chains.py from the global placement.\n")
    out.write("set scan_chains {\n")
    for index, (clock, names) in enumerate(chains):
        out.write(f"    {{{index} {clock} {{\n")
        for name in names:
            out.write(f"        {{{name}}}\n")
        out.write("    }}\n")
    out.write("}\n")

lengths = ", ".join(f"{index}:{clock} {len(names)}" for index, (clock, names) in enumerate(chains))
print(f"scan_chains: {len(flops)} flops, {len(first_stages)} synchronizer first stages, chains {lengths}")
