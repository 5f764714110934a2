import os
import re
import sys
import tomllib

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_checks
from scan_domains import clock_domain, driver, synchronizer_stages

with open("signoff/lto.limits.toml", "rb") as handle:
    limits = tomllib.load(handle)
goals = {goal["figure"]: goal for goal in limits["goal"]}


def outline_problems(die_width, die_height):
    """The die against the specification's area and aspect goals (um)."""
    problems = []
    aspect, area = goals["die_aspect"], goals["die_area"]
    ratio = die_width / die_height
    if not aspect["min"] <= ratio <= aspect["max"]:
        problems.append(f"die aspect {ratio:.4f} outside {aspect['min']} to {aspect['max']}")
    if die_width * die_height > area["max"]:
        problems.append(f"die area {die_width * die_height:.1f} um2 over {area['max']} um2")
    return problems


# --outline FILE judges a die given as 'die WIDTH HEIGHT' (um) in FILE, with
# no database; tests/cases/floorplan holds release 1.0's outline, which fails
if sys.argv[1] == "--outline":
    with open(sys.argv[2]) as handle:
        words = [line.split() for line in handle if line.startswith("die ")]
    if len(words) != 1 or len(words[0]) != 3:
        sys.exit(f"{sys.argv[2]}: expected one line 'die WIDTH HEIGHT'")
    die_width, die_height = float(words[0][1]), float(words[0][2])
    problems = outline_problems(die_width, die_height)
    print(("FAIL  " if problems else "pass  ") + f"die {die_width:.3f} x {die_height:.3f} um"
          + "".join("; " + problem for problem in problems))
    sys.exit(1 if problems else 0)

database, modules = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = tech.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def area(box):
    return box.dx() * box.dy() / dbu / dbu


# utilization: standard cells with taps, without fill and decap, over the core less the macros
target = float(os.environ["FLOORPLAN_UTILIZATION"])
margin = float(os.environ["FLOORPLAN_UTILIZATION_MARGIN"])
cells = macros = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    size = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isBlock():
        macros += size
    elif not master.getName().startswith(("FILLER", "DECAP")):
        cells += size
utilization = cells / (area(core) - macros)
check(target - margin <= utilization <= target,
      f"utilization {100 * utilization:.1f}% within {100 * (target - margin):.0f}% to {100 * target:.0f}% at placement")

# the outline: the die against the goals, the core inside it by the margin
problems = outline_problems(die.dx() / dbu, die.dy() / dbu)
margin = round(float(os.environ["FLOORPLAN_MARGIN"]) * dbu)
check(not problems and (core.xMin() - die.xMin(), core.yMin() - die.yMin(), die.xMax() - core.xMax(),
                        die.yMax() - core.yMax()) == (margin,) * 4,
      f"die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, aspect {die.dx() / die.dy():.4f}, "
      f"{die.dx() * die.dy() / dbu / dbu:.1f} um2, core inside by {margin / dbu} um, long side south"
      + "".join("; " + problem for problem in problems))

# macros: legal, oriented R0, MY, MX or R180, pin edges as planned, keep-outs clear
problems = layout_checks.macros(block)
check(not problems, "macros legal, on grid and on tracks" + "".join("\n      " + line for line in problems[:10]))


def pin_side(inst):
    pins = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
    box = inst.getBBox()
    centre = sum((pin.xMin() + pin.xMax()) // 2 for pin in pins) / len(pins)
    return "west" if centre - box.xMin() < box.xMax() - centre else "east"


def by_index(master):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == master:
            found[int(re.search(r"\d+", inst.getName()).group())] = inst
    return found


middle = (core.xMin() + core.xMax()) // 2
replicas = by_index("fakeram7_64x256")
for index, inst in sorted(replicas.items()):
    box = inst.getBBox()
    side = "west" if box.xMax() < middle else "east"
    edge = box.xMin() == core.xMin() if side == "west" else core.xMax() - box.xMax() < 54
    check(edge and pin_side(inst) != side,
          f"replica SRAM {index} against the {side} edge, pins facing the centre ({inst.getOrient()})")
histograms = by_index("fakeram7_256x32")
for pair in range(4):
    left, right = histograms[2 * pair], histograms[2 * pair + 1]
    check(left.getBBox().xMax() < right.getBBox().xMin() and pin_side(left) == "east" and pin_side(right) == "west"
          and core.yMax() - left.getBBox().yMax() < 1000 and left.getBBox().yMin() == right.getBBox().yMin(),
          f"histogram SRAMs {2 * pair} and {2 * pair + 1} on the north edge, pins facing their channel")

halo_x, halo_y = (round(float(value) * dbu) for value in os.environ["FLOORPLAN_HALO"].split())
keep_outs = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        keep_outs.append((box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y))
intruders = [inst.getName() for inst in block.getInsts() if not inst.getMaster().isBlock()
             and any(inst.getBBox().xMin() < x2 and inst.getBBox().xMax() > x1 and inst.getBBox().yMin() < y2
                     and inst.getBBox().yMax() > y1 for x1, y1, x2, y2 in keep_outs)]
check(not intruders, f"no cell inside a macro keep-out ({len(intruders)} found)")

# pins by side
width = die.dx()
lower = min(inst.getBBox().yMin() for inst in replicas.values())


def pins(pattern):
    return [(bterm.getName(), bterm.getBBox()) for bterm in block.getBTerms() if re.fullmatch(pattern, bterm.getName())]


def side_of(box):
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    return "west" if box.xMin() == die.xMin() else "east"


for lane in range(8):
    low, high = die.xMin() + lane * width // 8, die.xMin() + (lane + 1) * width // 8
    lane_pins = [(name, box) for name, box in pins(r"tap_coef\[\d+\]|tap_update\[\d+\]")
                 if (name.startswith("tap_update") and int(name[11:-1]) == lane)
                 or (name.startswith("tap_coef") and int(name[9:-1]) // 80 == lane)]
    check(len(lane_pins) == 81 and all(side_of(box) == "south" and low <= box.xMin() and box.xMax() <= high
                                       for _, box in lane_pins),
          f"lane {lane}: 81 pins on the south edge in its eighth")
core_pins = pins(r"core_clk|core_rst_n")
check(all(side_of(box) == "south" and abs(box.xMin() - die.xMin() - width // 2) < 2 * dbu for _, box in core_pins),
      "core_clk and core_rst_n at the middle of the south edge")
check(all(side_of(box) == "west" and box.yMax() < lower for _, box in pins(r"rpt_.*")),
      "rpt_* on the west edge below the replica stack")
check(all(side_of(box) == "east" and box.yMax() < lower for _, box in pins(r"ring_.*")),
      "ring_* on the east edge below the replica stack")
macro_spans = [(inst.getBBox().xMin(), inst.getBBox().xMax()) for inst in block.getInsts() if inst.getMaster().isBlock()]
check(all(side_of(box) == "north" and not any(a < box.xMax() and box.xMin() < b for a, b in macro_spans)
          for _, box in pins(r"scan_.*")),
      "scan_* on the north edge between the macros")

# scan chains, traced from each scan_in port
following = synchronizer_stages(block, modules)
scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}


def reach(net):
    """Loads of a net, and the output ports behind its buffers."""
    loads, ports = [], [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("BUF"):
            more_loads, more_ports = reach(inst.findITerm("Y").getNet())
            loads += more_loads
            ports += more_ports
        else:
            loads.append(iterm)
    return loads, ports


def port_behind(net):
    for _ in range(32):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None or not source.getInst().getMaster().getName().startswith("BUF"):
            return None
        net = source.getInst().findITerm("A").getNet()
    return None


stitched = set()
domains = {}
for index in range(16):
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    chain = []
    end = None
    while net is not None:
        loads, ports = reach(net)
        shift_in = [iterm for iterm in loads if iterm.getMTerm().getName() == "SI"]
        if len(shift_in) != 1 or shift_in[0].getInst().getName() in stitched:
            end = ports[0] if len(ports) == 1 and not shift_in else None
            break
        inst = shift_in[0].getInst()
        stitched.add(inst.getName())
        chain.append(inst)
        net = inst.findITerm("QN").getNet()
    clocks = {clock_domain(inst) for inst in chain}
    domains[index] = (clocks, len(chain))
    last = chain[-1].getName() if chain else None
    check(end == f"scan_out[{index}]" and len(clocks) == 1 and last not in following,
          f"chain {index}: {len(chain)} flops on {','.join(sorted(str(clock) for clock in clocks))}, "
          f"scan_in[{index}] to {end}" + (f", ends on synchronizer first stage {last}" if last in following else ""))

clock_counts = {}
for clocks, _ in domains.values():
    for clock in clocks:
        clock_counts[clock] = clock_counts.get(clock, 0) + 1
check(clock_counts == {"core_clk": 14, "rpt_clk": 1, "ring_clk": 1},
      f"chains by clock {dict(sorted(clock_counts.items()))}")
core_lengths = [length for clocks, length in domains.values() if clocks == {"core_clk"}]
check(core_lengths and max(core_lengths) - min(core_lengths) <= 2,
      f"core chains balanced ({min(core_lengths, default=0)} to {max(core_lengths, default=0)} flops)")
check(stitched == scan_flops, f"every scan flop on one chain ({len(stitched)} of {len(scan_flops)})")
enables = {port_behind(inst.findITerm("SE").getNet()) for inst in block.getInsts() if inst.getName() in scan_flops}
check(enables == {"scan_en"}, "every scan enable driven from scan_en")
asynchronous = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFASRHQN")]
check(all("reset_synchronizer" in name for name in asynchronous),
      f"only the reset synchronizers stay off the chains ({len(asynchronous)} flops)")

# routing layers: signals up to the limit, supplies on the rails, M8, M9 and macro straps
signal_top = tech.findLayer(limits["routing"]["top_layer"]).getRoutingLevel()
supply_top = tech.findLayer(limits["routing"]["top_supply_layer"]).getRoutingLevel()
check(tech.findLayer(os.environ["ROUTE_MAX_LAYER"]).getRoutingLevel() <= signal_top,
      f"signal routing set to end on {os.environ['ROUTE_MAX_LAYER']}")
high_pins = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
             for pin in bterm.getBPins() for box in pin.getBoxes() if box.getTechLayer().getRoutingLevel() > signal_top]
check(not high_pins, f"no signal pin above {limits['routing']['top_layer']}")


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer.getRoutingLevel())
    return layers


high_wires = [net.getName() for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")
              and net.getWire() is not None and max(wire_layers(net.getWire()), default=0) > signal_top]
check(not high_wires, f"no signal wire above {limits['routing']['top_layer']} ({len(high_wires)} found)")
strap_layers = set()
misplaced = []
macro_boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                continue
            layer = box.getTechLayer()
            level = layer.getRoutingLevel()
            if level > supply_top:
                misplaced.append(f"{net.getName()} on {layer.getName()}")
            elif box.getWireShapeType() == "STRIPE":
                strap_layers.add(layer.getName())
                inside = any(m.xMin() - dbu <= box.xMin() and box.xMax() <= m.xMax() + dbu
                             and m.yMin() - dbu <= box.yMin() and box.yMax() <= m.yMax() + dbu for m in macro_boxes)
                if 2 < level <= signal_top and not inside:
                    misplaced.append(f"{net.getName()} strap on {layer.getName()} outside the macros")
check(not misplaced, "supply straps on M8 and M9, and on signal layers only over the macros"
      + "".join("\n      " + line for line in sorted(set(misplaced))[:5]))
check({"M8", "M9"} <= strap_layers, f"supply straps on {', '.join(sorted(strap_layers))}")
top_straps = {}
for name in ("VDD", "VSS"):
    top_straps[name] = sorted({(box.xMin(), box.xMax()) for swire in block.findNet(name).getSWires()
                               for box in swire.getWires() if not box.isVia()
                               and box.getTechLayer().getName() == "M9" and box.getWireShapeType() == "STRIPE"})
check(top_straps["VDD"] and len(top_straps["VDD"]) == len(top_straps["VSS"])
      and all(core.xMin() <= low and high <= core.xMax() for low, high in top_straps["VDD"] + top_straps["VSS"]),
      f"M9 straps inside the core, {len(top_straps['VDD'])} VDD and {len(top_straps['VSS'])} VSS")

print()
if failures:
    sys.exit(f"{len(failures)} floorplan checks failed on {database}")
print(f"every floorplan check passed on {database}")
