import argparse
import os
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("layout")
parser.add_argument("chains")
parser.add_argument("--tree", action="store_true", help="order the flops by the clock tree of the layout")
args = parser.parse_args()
placed_def, chains_path = args.layout, args.chains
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
scan_names = {flop.getName() for flop in flops}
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


def placement_chains():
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
    return chains


# ORDER BY CLOCK TREE
# Once the tree is built, a chain runs through the flops of one leaf buffer
# before it moves to the next leaf, and through one branch before the next,
# so that most links join two flops of one leaf net. A link then sees skew and
# derates only on the leaf's own wire, where a link between taps sees them on
# the whole tree below the root, which fails hold by up to 85 ps.
def output_net(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return outputs[0].getNet() if outputs else None


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def tree_loads(net):
    """The flops and the buffers or clock gates that a clock net drives."""
    loads = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if inst.getName() in scan_names and pin == "CLK":
            loads.append(("flop", inst))
        elif inst.getMaster().isBlock() or inst.getName() in scan_names:
            continue
        elif pin == "CLK" or len([other for other in inst.getITerms() if other.isInputSignal()]) == 1:
            if output_net(inst) is not None:
                loads.append(("branch", inst))
    return loads


below = {}


def flops_below(net):
    if net.getId() not in below:
        found = []
        for kind, inst in tree_loads(net):
            found += [inst] if kind == "flop" else flops_below(output_net(inst))
        below[net.getId()] = found
    return below[net.getId()]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def walk_tree(net, position, order):
    """Appends the flops below a net to order, each branch whole, the nearest
    flop or branch first. Returns where the walk ended."""
    items = []
    for kind, inst in tree_loads(net):
        if kind == "flop":
            items.append((centre(inst), inst, None))
        elif flops_below(output_net(inst)):
            members = [centre(flop) for flop in flops_below(output_net(inst))]
            middle = (sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members))
            items.append((middle, None, output_net(inst)))
    while items:
        nearest = min(range(len(items)), key=lambda index: distance(position, items[index][0]))
        place, flop, branch = items.pop(nearest)
        if flop is not None:
            order.append(flop)
            position = place
        else:
            position = walk_tree(branch, position, order)
    return position


def tree_chains():
    die = block.getDieArea()
    position = ((die.xMin() + die.xMax()) / 2, die.yMin())
    chains = []
    for clock in dict.fromkeys(chain_clocks):
        count = chain_clocks.count(clock)
        order = []
        position = walk_tree(block.findBTerm(clock).getNet(), position, order)
        expected = sum(1 for flop in flops if clock_of[flop.getName()] == clock)
        reached = {flop.getName() for flop in order}
        if len(order) != expected or len(reached) != expected:
            sys.exit(f"scan_chains: the {clock} tree reaches {len(reached)} of its {expected} scan flops")
        leaf = [flop.findITerm("CLK").getNet().getId() for flop in order]

        # Chains are cut near equal lengths, at a change of leaf where one
        # lies within 2% of the cut.
        cuts = [0]
        reach = len(order) // count // 50
        for part in range(1, count):
            ideal = part * len(order) // count
            changes = [cut for cut in range(ideal - reach, ideal + reach + 1) if leaf[cut - 1] != leaf[cut]]
            cuts.append(min(changes, key=lambda cut: abs(cut - ideal)) if changes else ideal)
        cuts.append(len(order))
        for start, end in zip(cuts, cuts[1:]):
            names = [flop.getName() for flop in order[start:end]]
            for _ in range(len(names)):
                if names[-1] not in first_stages:
                    break
                names.insert(0, names.pop())
            chains.append((clock, names))
    return chains


chains = tree_chains() if args.tree else placement_chains()
origin = "the clock tree" if args.tree else "the global placement"

# CHAINS
with open(chains_path, "w") as out:
    out.write(f"# Written by flow/scan_chains.py from {origin}.\n")
    out.write("set scan_chains {\n")
    for index, (clock, names) in enumerate(chains):
        out.write(f"    {{{index} {clock} {{\n")
        for name in names:
            out.write(f"        {{{name}}}\n")
        out.write("    }}\n")
    out.write("}\n")

lengths = ", ".join(f"{index}:{clock} {len(names)}" for index, (clock, names) in enumerate(chains))
print(f"scan_chains: {len(flops)} flops, {len(first_stages)} synchronizer first stages, chains {lengths}")
