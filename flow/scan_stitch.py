import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_domains import clock_domain, driver, synchronizer_stages

source, target, modules, listing = sys.argv[1:5]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
buffer_master = db.findMaster("BUFx2_ASAP7_75t_L")
core_chains = int(os.environ["SCAN_CHAINS_CORE"])

flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
domains = {}
for inst in flops:
    clock = clock_domain(inst)
    if clock is None:
        sys.exit(f"{inst.getName()}: no functional clock root found")
    domains.setdefault(clock, []).append(inst)

# a synchronizer's first stage is followed by its own second stage, so no
# chain ends on it and its output feeds nothing but the next flop
following = synchronizer_stages(block, modules)
second_stages = set(following.values())
by_name = {inst.getName(): inst for inst in flops}


def groups(members):
    found = []
    for inst in members:
        name = inst.getName()
        if name in second_stages:
            continue
        group = [inst]
        while group[-1].getName() in following:
            group.append(by_name[following[group[-1].getName()]])
        found.append(group)
    return found


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def serpentine(members):
    """Down the west half, back up the east half, so both ends lie to the north."""
    ordered = sorted(members, key=lambda group: centre(group[0])[0])
    half = len(ordered) // 2
    west = sorted(ordered[:half], key=lambda group: -centre(group[0])[1])
    east = sorted(ordered[half:], key=lambda group: centre(group[0])[1])
    return [inst for group in west + east for inst in group]


def split(members, count):
    """Equal vertical strips, west to east, by number of flops."""
    ordered = sorted(members, key=lambda group: centre(group[0])[0])
    total = sum(len(group) for group in ordered)
    strips = [[] for _ in range(count)]
    seen = 0
    for group in ordered:
        strips[min(count - 1, seen * count // total)].append(group)
        seen += len(group)
    return strips


chains = [("rpt_clk", serpentine(groups(domains.pop("rpt_clk"))))]
chains += [("core_clk", serpentine(strip)) for strip in split(groups(domains.pop("core_clk")), core_chains)]
chains += [("ring_clk", serpentine(groups(domains.pop("ring_clk"))))]
if domains:
    sys.exit(f"flops on unexpected clocks: {sorted(domains)}")
for clock, chain in chains:
    if chain[-1].getName() in following:
        sys.exit(f"a {clock} chain would end on synchronizer first stage {chain[-1].getName()}")


def output_net(inst):
    net = inst.findITerm("QN").getNet()
    if net is None:
        net = odb.dbNet_create(block, inst.getName() + "_scan")
        inst.findITerm("QN").connect(net)
    return net


def remove_if_unloaded(net):
    """Drop a constant driver that only fed a scan output."""
    if any(iterm.isInputSignal() for iterm in net.getITerms()) or net.getBTerms():
        return
    source = driver(net)
    if source is not None:
        cell = source.getInst()
        inputs = [iterm.getNet() for iterm in cell.getITerms() if iterm.isInputSignal() and iterm.getNet()]
        odb.dbInst_destroy(cell)
        for upstream in inputs:
            remove_if_unloaded(upstream)
    odb.dbNet_destroy(net)


def port_buffer(name, pin_location):
    buffer = odb.dbInst_create(block, buffer_master, name)
    buffer.setLocation(*pin_location)
    buffer.setPlacementStatus("PLACED")
    return buffer


def pin_centre(bterm):
    box = bterm.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


with open(listing, "w") as report:
    for index, (clock, chain) in enumerate(chains):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        scan_out = block.findBTerm(f"scan_out[{index}]")

        in_net = scan_in.getNet()
        if in_net is None:
            in_net = odb.dbNet_create(block, f"scan_in[{index}]")
            scan_in.connect(in_net)
        buffer = port_buffer(f"scan_in_buffer_{index}", pin_centre(scan_in))
        buffer.findITerm("A").connect(in_net)
        previous = odb.dbNet_create(block, f"scan_in_buffered_{index}")
        buffer.findITerm("Y").connect(previous)

        for inst in chain:
            inst.findITerm("SI").connect(previous)
            previous = output_net(inst)

        old = scan_out.getNet()
        scan_out.disconnect()
        if old is not None:
            remove_if_unloaded(old)
        buffer = port_buffer(f"scan_out_buffer_{index}", pin_centre(scan_out))
        buffer.findITerm("A").connect(previous)
        out_net = odb.dbNet_create(block, f"scan_out[{index}]") or odb.dbNet_create(block, f"scan_out_{index}")
        buffer.findITerm("Y").connect(out_net)
        scan_out.connect(out_net)

        report.write(f"chain {index} {clock} {len(chain)} scan_in[{index}] scan_out[{index}]\n")
        for inst in chain:
            report.write(f"  {inst.getName()}\n")
        print(f"chain {index:2d} {clock:8} {len(chain):5d} flops")

block.globalConnect(False, False)
odb.write_db(db, target)
