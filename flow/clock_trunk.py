import json
import os
import sys

import odb

source, target, record = sys.argv[1:4]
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


def centroid(iterms):
    points = [iterm.getAvgXY()[1:] for iterm in iterms]
    return (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))


def place_at(inst, x, y):
    master = inst.getMaster()
    x = max(core.xMin(), min(x - master.getWidth() // 2, core.xMax() - master.getWidth()))
    y = core.yMin() + (max(y - core.yMin(), 0) // row_height) * row_height
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    print(f"{inst.getName():44} {master.getName():22} x {x / dbu:8.3f} y {y / dbu:8.3f}")


# clock muxes stand beside their clock pins
muxes = {}
for port in ("core_clk", "rpt_clk", "ring_clk"):
    bterm = block.findBTerm(port)
    mux = next(iterm.getInst() for iterm in sinks_through_buffers(bterm.getNet())
               if iterm.getInst().getMaster().getName().startswith("AO22"))
    pin = bterm.getBBox()
    x = (pin.xMin() + pin.xMax()) // 2
    y = (pin.yMin() + pin.yMax()) // 2
    x = max(core.xMin(), min(x, core.xMax()))
    y = max(core.yMin(), min(y, core.yMax() - row_height))
    place_at(mux, x, y)
    muxes[port] = mux

# each regional gate stands at its tap, the centre of the clock pins it
# drives; a gate with more sinks than one local tree serves at the depth of
# the others is cloned, each clone taking one part of the region
core_clock = output_net(muxes["core_clk"])
gates = [iterm.getInst() for iterm in core_clock.getITerms()
         if iterm.getInst().getMaster().getName().startswith("ICG")]
if len(gates) != 16:
    sys.exit(f"expected 16 regional gates on {core_clock.getName()}, found {len(gates)}")

gate_master = db.findMaster(os.environ["CTS_GATE_CELL"])
mux_master = db.findMaster(os.environ["CTS_MUX_CELL"])
gate_sinks = int(os.environ["CTS_GATE_SINKS"])


gate_span = float(os.environ["CTS_GATE_SPAN"]) * dbu


def split(leaves):
    # halve along the longer side until each part is small and compact enough
    xs = [iterm.getAvgXY()[1] for iterm in leaves]
    ys = [iterm.getAvgXY()[2] for iterm in leaves]
    width = max(xs) - min(xs)
    height = max(ys) - min(ys)
    if len(leaves) <= gate_sinks and max(width, height) <= gate_span or len(leaves) < 32:
        return [leaves]
    axis = 1 if width >= height else 2
    ordered = sorted(leaves, key=lambda iterm: iterm.getAvgXY()[axis])
    half = len(ordered) // 2
    return split(ordered[:half]) + split(ordered[half:])


for mux in muxes.values():
    mux.swapMaster(mux_master)
for gate in sorted(gates, key=lambda inst: inst.getName()):
    gate.swapMaster(gate_master)
    region_net = output_net(gate)
    leaves = [iterm for iterm in region_net.getITerms() if not iterm.isOutputSignal()]
    if not leaves:
        sys.exit(f"{gate.getName()} drives no clock pin")
    groups = split(leaves)
    parts = len(groups)
    place_at(gate, *centroid(groups[0]))
    for index, group in enumerate(groups[1:], start=1):
        clone = odb.dbInst_create(block, gate_master, f"{gate.getName()}_clone_{index}")
        for pin in ("CLK", "ENA", "SE"):
            clone.findITerm(pin).connect(gate.findITerm(pin).getNet())
        net = odb.dbNet_create(block, f"{region_net.getName()}_clone_{index}")
        net.setSigType("CLOCK")
        clone.findITerm("GCLK").connect(net)
        for iterm in group:
            iterm.disconnect()
            iterm.connect(net)
        place_at(clone, *centroid(group))
    print(f"{gate.getName():44} {len(leaves):5} sinks in {parts} part(s)")

# SRAM clock pins leave the tree builder's macro tree and join a leaf net of
# their own region after the tree is built, so that they are clocked with the
# region's flops
detached = []
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    clock_pin = inst.findITerm("clk")
    net = clock_pin.getNet()
    flops = [iterm for iterm in sinks_through_buffers(net) if not iterm.getInst().getMaster().isBlock()]
    if not flops:
        sys.exit(f"{inst.getName()} shares its clock net {net.getName()} with no flop")
    detached.append({"inst": inst.getName(), "net": net.getName()})
    clock_pin.disconnect()
print(f"{len(detached)} SRAM clock pins detached")

with open(record, "w") as file:
    json.dump(detached, file, indent=1)
odb.write_db(db, target)
