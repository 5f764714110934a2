import os
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = db.getTech().getDbUnitsPerMicron()
core = block.getCoreArea()
row_height = block.getRows()[0].getSite().getHeight()

BUFFERS = ("BUF", "HB")


def sinks_through_buffers(net):
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if master.startswith(BUFFERS):
            output = next(term for term in iterm.getInst().getITerms() if term.isOutputSignal())
            if output.getNet() is not None:
                found += sinks_through_buffers(output.getNet())
            continue
        found.append(iterm)
    return found


def output_net(inst):
    return next(term for term in inst.getITerms() if term.isOutputSignal()).getNet()


def centroid(points):
    return (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))


def pin_centroid(iterms):
    return centroid([iterm.getAvgXY()[1:] for iterm in iterms])


# macros with their halo, on which no clock cell may stand
halo_x, halo_y = (round(float(value) * dbu) for value in os.environ["FLOORPLAN_HALO"].split())
blocked = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        blocked.append((box.xMin() - halo_x - row_height, box.yMin() - halo_y - row_height,
                        box.xMax() + halo_x + row_height, box.yMax() + halo_y + row_height))


def blocked_at(x, y):
    return any(x_min < x < x_max and y_min < y < y_max for x_min, y_min, x_max, y_max in blocked)


def free_point(x, y):
    # a point on a macro moves to the nearest free edge of a blocked box
    if not blocked_at(x, y):
        return x, y
    options = [point for x_min, y_min, x_max, y_max in blocked
               for point in ((x_min, y), (x_max, y), (x, y_min), (x, y_max))
               if core.xMin() <= point[0] <= core.xMax() and core.yMin() <= point[1] <= core.yMax()
               and not blocked_at(*point)]
    return min(options, key=lambda point: abs(point[0] - x) + abs(point[1] - y))


def place_at(inst, x, y):
    master = inst.getMaster()
    x, y = free_point(x, y)
    x = max(core.xMin(), min(x - master.getWidth() // 2, core.xMax() - master.getWidth()))
    y = core.yMin() + (max(y - core.yMin(), 0) // row_height) * row_height
    y = min(y, core.yMax() - row_height)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    print(f"{inst.getName():44} {master.getName():22} x {x / dbu:8.3f} y {y / dbu:8.3f}")


def master(variable):
    found = db.findMaster(os.environ[variable])
    if found is None:
        sys.exit(f"{variable} names {os.environ[variable]}, which is not in the libraries")
    return found


def new_net(name):
    if block.findNet(name) is not None:
        sys.exit(f"net {name} exists already")
    net = odb.dbNet_create(block, name)
    net.setSigType("CLOCK")
    return net


def new_inst(cell, name):
    if block.findInst(name) is not None:
        sys.exit(f"instance {name} exists already")
    return odb.dbInst_create(block, cell, name)


def split(leaves, most, span, least=32):
    # halve along the longer side until each part is small and compact enough
    xs = [iterm.getAvgXY()[1] for iterm in leaves]
    ys = [iterm.getAvgXY()[2] for iterm in leaves]
    width = max(xs) - min(xs)
    height = max(ys) - min(ys)
    if len(leaves) <= most and max(width, height) <= span or len(leaves) < least:
        return [leaves]
    axis = 1 if width >= height else 2
    ordered = sorted(leaves, key=lambda iterm: (iterm.getAvgXY()[axis], iterm.getInst().getName()))
    half = len(ordered) // 2
    return split(ordered[:half], most, span, least) + split(ordered[half:], most, span, least)


# clock muxes stand beside their clock pins
muxes = {}
for port in ("core_clk", "rpt_clk", "ring_clk"):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        sys.exit(f"no connected port {port}")
    found = [iterm.getInst() for iterm in sinks_through_buffers(bterm.getNet())
             if iterm.getInst().getMaster().getName().startswith("AO22")]
    if len(found) != 1:
        sys.exit(f"expected one clock mux behind {port}, found {len(found)}")
    mux = found[0]
    pin = bterm.getBBox()
    x = (pin.xMin() + pin.xMax()) // 2
    y = (pin.yMin() + pin.yMax()) // 2
    x = max(core.xMin(), min(x, core.xMax()))
    y = max(core.yMin(), min(y, core.yMax() - row_height))
    place_at(mux, x, y)
    muxes[port] = mux

core_clock = output_net(muxes["core_clk"])
gates = sorted((iterm.getInst() for iterm in core_clock.getITerms()
                if iterm.getInst().getMaster().getName().startswith("ICG")), key=lambda inst: inst.getName())
if len(gates) != 16:
    sys.exit(f"expected 16 regional gates on {core_clock.getName()}, found {len(gates)}")
ungated = []
for iterm in core_clock.getITerms():
    if iterm.isOutputSignal() or iterm.getInst() in gates:
        continue
    if not iterm.getInst().getMaster().isSequential():
        sys.exit(f"{iterm.getInst().getName()} ({iterm.getInst().getMaster().getName()}) on "
                 f"{core_clock.getName()} is neither a gate nor a flip-flop")
    ungated.append(iterm)
if not ungated:
    sys.exit(f"no ungated flip-flop on {core_clock.getName()}")

gate_master = master("CTS_GATE_CELL")
mux_master = master("CTS_MUX_CELL")
trunk_master = master("CTS_TRUNK_BUFFER")
for mux in muxes.values():
    mux.swapMaster(mux_master)

# each regional gate stands at its tap, the centre of the clock pins it
# drives; a gate with more sinks than one local tree serves at the depth of
# the others is cloned, each clone taking one part of the region
taps = []
gate_sinks = int(os.environ["CTS_GATE_SINKS"])
gate_span = float(os.environ["CTS_GATE_SPAN"]) * dbu
for gate in gates:
    gate.swapMaster(gate_master)
    region_net = output_net(gate)
    leaves = [iterm for iterm in region_net.getITerms() if not iterm.isOutputSignal()]
    if not leaves:
        sys.exit(f"{gate.getName()} drives no clock pin")
    groups = split(leaves, gate_sinks, gate_span, least=int(os.environ["CTS_GATE_MIN_SINKS"]))
    place_at(gate, *pin_centroid(groups[0]))
    taps.append(gate)
    for index, group in enumerate(groups[1:], start=1):
        clone = new_inst(gate_master, f"{gate.getName()}_clone_{index}")
        for pin in ("CLK", "ENA", "SE"):
            clone.findITerm(pin).connect(gate.findITerm(pin).getNet())
        net = new_net(f"{region_net.getName()}_clone_{index}")
        clone.findITerm("GCLK").connect(net)
        for iterm in group:
            iterm.disconnect()
            iterm.connect(net)
        place_at(clone, *pin_centroid(group))
        taps.append(clone)
    print(f"{gate.getName():44} {len(leaves):5} sinks in {len(groups)} part(s)")

# the ungated flops are gathered by location, and each group hangs on a tap
# buffer of its own in place of a gate, so that it is balanced with the regions;
# a small group that is spread wide is split as well, since its wires would
# make it the latest tap
groups = split(ungated, int(os.environ["CTS_UNGATED_SINKS"]), float(os.environ["CTS_UNGATED_SPAN"]) * dbu,
               least=int(os.environ["CTS_GATE_MIN_SINKS"]))
for index, group in enumerate(groups):
    tap = new_inst(trunk_master, f"clock_tap_ungated_{index}")
    net = new_net(f"core_clk_ungated_{index}")
    tap.findITerm("Y").connect(net)
    for iterm in group:
        iterm.disconnect()
        iterm.connect(net)
    place_at(tap, *pin_centroid(group))
    taps.append(tap)
    print(f"{tap.getName():44} {len(group):5} ungated sinks")


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def clock_input(inst):
    pin = inst.findITerm("CLK") or inst.findITerm("A")
    if pin is None:
        sys.exit(f"{inst.getName()} has no clock input")
    return pin


# leaf level: each tap drives buffers at the centres of compact clusters of
# its sinks, SRAM clock pins included
leaf_master = master("CTS_LEAF_BUFFER")
leaf_sinks = int(os.environ["CTS_LEAF_SINKS"])
leaf_span = float(os.environ["CTS_LEAF_SPAN"]) * dbu
leaf_count = 0
for tap in taps:
    net = output_net(tap)
    sinks = [iterm for iterm in net.getITerms() if not iterm.isOutputSignal()]
    clusters = split(sinks, leaf_sinks, leaf_span, least=2)
    for index, cluster in enumerate(clusters):
        buffer = new_inst(leaf_master, f"{tap.getName()}_leaf_{index}")
        leaf_net = new_net(f"{net.getName()}_leaf_{index}")
        buffer.findITerm("Y").connect(leaf_net)
        for iterm in cluster:
            iterm.disconnect()
            iterm.connect(leaf_net)
        buffer.findITerm("A").connect(net)
        place_at(buffer, *pin_centroid(cluster))
    leaf_count += len(clusters)
    print(f"{tap.getName():44} {len(sinks):5} sinks on {len(clusters)} leaf buffers")
print(f"{leaf_count} leaf buffers below {len(taps)} taps")


def partition(insts, parts):
    # bisect along the longer side into parts groups of equal count
    if parts == 1 or len(insts) < 2:
        return [insts]
    points = [location(inst) for inst in insts]
    width = max(x for x, _ in points) - min(x for x, _ in points)
    height = max(y for _, y in points) - min(y for _, y in points)
    axis = 0 if width >= height else 1
    ordered = sorted(insts, key=lambda inst: (location(inst)[axis], inst.getName()))
    half = len(ordered) // 2
    return partition(ordered[:half], parts // 2) + partition(ordered[half:], parts // 2)


splits = [int(value) for value in os.environ["CTS_TRUNK_SPLITS"].split()]
if any(value < 1 or value & (value - 1) for value in splits):
    sys.exit(f"CTS_TRUNK_SPLITS {splits} holds a count that is no power of two")


def build(insts, level, label):
    # one trunk buffer over insts, at the same depth above every tap
    buffer = new_inst(trunk_master, f"clock_trunk_{label}")
    net = new_net(f"core_clk_trunk_{label}")
    buffer.findITerm("Y").connect(net)
    if level == len(splits):
        children = insts
    else:
        children = [build(group, level + 1, f"{label}_{index}")
                    for index, group in enumerate(partition(insts, splits[level]))]
    for child in children:
        clock_input(child).connect(net)
    place_at(buffer, *centroid([location(child) for child in children]))
    return buffer


# the trunk: a root buffer beside the mux drives one wire to the top buffer
# amid the first level, then one level of buffers for each split, the last
# level driving the taps
for tap in taps:
    clock_input(tap).disconnect()
root = new_inst(trunk_master, "clock_trunk_root")
root_net = new_net("core_clk_trunk_root")
root.findITerm("Y").connect(root_net)
top = build(taps, 0, "top")
clock_input(top).connect(root_net)
mux_box = muxes["core_clk"].getBBox()
place_at(root, mux_box.xMax() + root.getMaster().getWidth() // 2, mux_box.yMin())
root.findITerm("A").connect(core_clock)
leftover = [iterm.getInst().getName() for iterm in core_clock.getITerms()
            if not iterm.isOutputSignal() and iterm.getInst() != root]
if leftover:
    sys.exit(f"{core_clock.getName()} still drives {', '.join(leftover)}")
print(f"trunk of {len(splits) + 2} levels ({' '.join(map(str, splits))} splits) over {len(taps)} taps")

odb.write_db(db, target)
