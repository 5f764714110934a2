import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_checks

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = tech.getDbUnitsPerMicron()


def microns(text):
    return [round(float(value) * dbu) for value in text.split()]


def snap_down(value, grid, origin=0):
    return origin + (value - origin) // grid * grid


die = block.getDieArea()
core = block.getCoreArea()
site = block.getRows()[0].getSite()
site_width = site.getWidth()
row_height = site.getHeight()

# macro pins land on M4 tracks (pitch 0.048 um) and macros on rows (0.27 um)
macro_grid_y = microns("2.16")[0]

halo_x, halo_y = microns(os.environ["FLOORPLAN_HALO"])
replica_channel = microns(os.environ["FLOORPLAN_REPLICA_CHANNEL"])[0]
histogram_channel = microns(os.environ["FLOORPLAN_HISTOGRAM_CHANNEL"])[0]


def find_macros(master, count):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != master:
            continue
        index = int(re.search(r"\d+", inst.getName()).group())
        if index in found:
            sys.exit(f"two {master} instances with index {index}")
        found[index] = inst
    if sorted(found) != list(range(count)):
        sys.exit(f"expected {count} {master} instances, found {sorted(found)}")
    return found


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"{inst.getName():48} {orient:5} x {box.xMin() / dbu:8.3f} y {box.yMin() / dbu:8.3f}")


# replica SRAMs: two stacks on the west and east edges, pin edges to the centre
replicas = find_macros("fakeram7_64x256", 4)
replica_width = replicas[0].getMaster().getWidth()
replica_height = replicas[0].getMaster().getHeight()
top = snap_down(core.yMax() - replica_height, macro_grid_y)
below = top - (replica_height + macro_grid_y - 1) // macro_grid_y * macro_grid_y
west = core.xMin()
east = snap_down(core.xMax() - replica_width, site_width, core.xMin())
place(replicas[0], west, top, "MY")
place(replicas[1], west, below, "MY")
place(replicas[2], east, top, "R0")
place(replicas[3], east, below, "R0")

# room beside the replica pins for read capture and hold buffers, kept free of
# ordinary cells by soft blockages that repair and legalization may still use
for x in (west + replica_width + halo_x, east - halo_x - replica_channel):
    blockage = odb.dbBlockage_create(block, x, below, x + replica_channel, top + replica_height)
    blockage.setSoft()

# histogram SRAMs: a row along the north edge between the stacks, in pairs
# whose pin edges face a shared channel
histograms = find_macros("fakeram7_256x32", 8)
histogram_width = histograms[0].getMaster().getWidth()
histogram_height = histograms[0].getMaster().getHeight()
row_y = snap_down(core.yMax() - histogram_height, macro_grid_y)
span_start = west + replica_width + halo_x + replica_channel
span_end = east - halo_x - replica_channel
for pair in range(4):
    centre = span_start + (2 * pair + 1) * (span_end - span_start) // 8
    left = snap_down(centre - histogram_channel // 2 - histogram_width, site_width, core.xMin())
    right = snap_down(centre + histogram_channel // 2 + site_width - 1, site_width, core.xMin())
    place(histograms[2 * pair], left, row_y, "MY")
    place(histograms[2 * pair + 1], right, row_y, "R0")

problems = layout_checks.macros(block)
if problems:
    print("\n".join(problems))
    sys.exit("illegal macro placement")


# pins
def tracks(layer_name, vertical):
    grid = block.findTrackGrid(tech.findLayer(layer_name))
    return grid.getGridX() if vertical else grid.getGridY()


def spread(names, positions, low, high):
    usable = [position for position in positions if low <= position <= high]
    if len(usable) < len(names):
        sys.exit(f"{len(names)} pins do not fit between {low / dbu} and {high / dbu} um")
    step = len(usable) / len(names)
    return {name: usable[int((index + 0.5) * step)] for index, name in enumerate(names)}


def place_pins(names_at, layer_name, edge):
    layer = tech.findLayer(layer_name)
    half = layer.getWidth() // 2
    depth = 10 * layer.getWidth()
    for name, position in names_at.items():
        bterm = block.findBTerm(name)
        if bterm is None:
            sys.exit(f"no port {name}")
        for pin in bterm.getBPins():
            odb.dbBPin.destroy(pin)
        pin = odb.dbBPin_create(bterm)
        if edge == "south":
            odb.dbBox_create(pin, layer, position - half, die.yMin(), position + half, die.yMin() + depth)
        elif edge == "north":
            odb.dbBox_create(pin, layer, position - half, die.yMax() - depth, position + half, die.yMax())
        elif edge == "west":
            odb.dbBox_create(pin, layer, die.xMin(), position - half, die.xMin() + depth, position + half)
        else:
            odb.dbBox_create(pin, layer, die.xMax() - depth, position - half, die.xMax(), position + half)
        pin.setPlacementStatus("FIRM")


def bus(name, low, high):
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


horizontal = os.environ["FLOORPLAN_PIN_LAYER_HORIZONTAL"]
vertical = os.environ["FLOORPLAN_PIN_LAYER_VERTICAL"]
slot_gap = microns("1.08")[0]

# taps: lane L in the Lth eighth of the south edge, west to east
south_tracks = tracks(vertical, True)
for lane in range(8):
    low = die.xMin() + lane * die.dx() // 8
    high = die.xMin() + (lane + 1) * die.dx() // 8
    names = bus("tap_coef", 80 * lane, 80 * lane + 79) + [f"tap_update[{lane}]"]
    place_pins(spread(names, south_tracks, low + slot_gap, high - slot_gap), vertical, "south")

middle = die.xMin() + die.dx() // 2
place_pins(spread(["core_clk", "core_rst_n"], south_tracks, middle - slot_gap // 2, middle + slot_gap // 2),
           vertical, "south")

# report stream on the west edge and ring on the east edge, below the stacks
side_low = core.yMin() + slot_gap
side_high = below - halo_y
report = bus("rpt_data", 0, 31) + ["rpt_valid", "rpt_clk", "rpt_rst_n", "rpt_ready"] + bus("rpt_data", 32, 63)
place_pins(spread(report, tracks(horizontal, False), side_low, side_high), horizontal, "west")
ring = (bus("ring_in_data", 0, 15) + ["ring_in_valid", "ring_clk", "ring_rst_n", "ring_out_valid"]
        + bus("ring_out_data", 0, 15))
place_pins(spread(ring, tracks(horizontal, False), side_low, side_high), horizontal, "east")

# test pins on the north edge, in the gaps between the macros
north_tracks = tracks(vertical, True)
covered = []
for inst in block.getInsts():
    if inst.getMaster().isBlock() and inst.getBBox().yMax() > row_y:
        box = inst.getBBox()
        covered.append((box.xMin() - halo_x, box.xMax() + halo_x))
free = [x for x in north_tracks if core.xMin() < x < core.xMax() and not any(a <= x <= b for a, b in covered)]
gaps = []
for x in free:
    if gaps and x - gaps[-1][-1] < 2 * layout_checks.pitch(tech, vertical):
        gaps[-1].append(x)
    else:
        gaps.append([x])
gaps = [gap for gap in gaps if gap[-1] - gap[0] >= dbu]
test = ["scan_clk", "scan_mode", "scan_en"] + [name for bit in range(16) for name in (f"scan_in[{bit}]", f"scan_out[{bit}]")]
share = -(-len(test) // len(gaps))
for number, gap in enumerate(gaps):
    group = test[number * share:(number + 1) * share]
    if group:
        place_pins(spread(group, gap, gap[0], gap[-1]), vertical, "north")

unplaced = [bterm.getName() for bterm in block.getBTerms() if not bterm.getBPins()]
if unplaced:
    sys.exit(f"ports without a pin: {' '.join(unplaced)}")

odb.write_db(db, target)
