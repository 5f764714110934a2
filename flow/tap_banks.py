import os
import re
import sys

import odb

source, target, listing = sys.argv[1:4]
density = float(os.environ["PLACE_TAP_BANK_DENSITY"])
columns = int(os.environ["PLACE_TAP_BANK_COLUMNS"])

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = db.getTech().getDbUnitsPerMicron()
core = block.getCoreArea()


def pin_x(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"{name} is not a port")
    boxes = [pin.getBBox() for pin in bterm.getBPins()]
    if not boxes:
        sys.exit(f"{name} has no pin")
    return (boxes[0].xMin() + boxes[0].xMax()) // 2


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


# full-width rows from the south edge up
rows = sorted((row for row in block.getRows()
               if row.getBBox().xMin() == core.xMin() and row.getBBox().xMax() == core.xMax()),
              key=lambda row: row.getBBox().yMin())
if not rows:
    sys.exit("no full-width rows")
site = rows[0].getSite().getWidth()
origin = rows[0].getBBox().xMin()

# sites held by tap cells, by row
held = {}
for inst in block.getInsts():
    if inst.isFixed() and not inst.getMaster().isBlock():
        box = inst.getBBox()
        held.setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))

flop_name = re.compile(r"^u_tap_bank_(\d+)\.taps\\?\[(\d+)\\?\]_reg$")
placed = []

for lane in range(8):
    prefix = f"u_tap_bank_{lane}."
    members = [inst for inst in block.getInsts() if inst.getName().startswith(prefix)]
    if not members:
        sys.exit(f"no cells of u_tap_bank_{lane}")
    inside = {inst.getName() for inst in members}
    by_name = {inst.getName(): inst for inst in members}

    # each flop is anchored at its pin
    anchor = {}
    for inst in members:
        match = flop_name.match(inst.getName())
        if match:
            anchor[inst.getName()] = pin_x(f"tap_coef[{80 * lane + int(match.group(2))}]")
        elif inst.getName() == prefix + "strobe_reg":
            anchor[inst.getName()] = pin_x(f"tap_update[{lane}]")
    if len(anchor) != 81:
        sys.exit(f"u_tap_bank_{lane}: {len(anchor)} flip-flops, 81 expected")

    # a gate goes to the mean of the bits that it serves, through a flop's
    # input cone or from its output; tiers stack buffers, output gates, flops
    # and input gates from the south row up
    serves = {name: set() for name in inside}
    tier = {name: 3 for name in inside}
    for name in anchor:
        flop = by_name[name]
        tier[name] = 2
        serves[name].add(name)
        stack = [iterm.getNet() for iterm in flop.getITerms()
                 if iterm.getMTerm().getName() == "D" and iterm.getNet()]
        seen = set()
        while stack:
            net = stack.pop()
            gate = driver(net)
            if gate is None or gate.getName() not in inside or gate.getName() in anchor or gate.getName() in seen:
                continue
            seen.add(gate.getName())
            serves[gate.getName()].add(name)
            stack += [iterm.getNet() for iterm in gate.getITerms() if iterm.isInputSignal() and iterm.getNet()]
        for iterm in flop.getITerms():
            if iterm.isOutputSignal() and iterm.getNet():
                for sink in iterm.getNet().getITerms():
                    sink_name = sink.getInst().getName()
                    if sink_name in inside and sink_name not in anchor:
                        serves[sink_name].add(name)
                        if sink_name not in seen:
                            tier[sink_name] = 1

    # port buffers at their pins
    buffers = []
    for port in [f"tap_coef[{bit}]" for bit in range(80 * lane, 80 * lane + 80)] + [f"tap_update[{lane}]"]:
        net = block.findBTerm(port).getNet()
        inst = driver(net) if net else None
        if inst is not None and inst.getName() not in inside:
            buffers.append((pin_x(port), 0, inst))

    slot_low = min(anchor.values())
    slot_high = max(anchor.values())
    items = list(buffers)
    for inst in members:
        bits = serves[inst.getName()]
        goal = sum(anchor[bit] for bit in bits) / len(bits) if bits else (slot_low + slot_high) / 2
        items.append((goal, tier[inst.getName()], inst))

    # columns of equal cell width in pin order, each packed from the south row up
    low = max(core.xMin(), origin + (slot_low - 2 * site - origin) // site * site)
    high = min(core.xMax(), origin + (slot_high + 2 * site - origin) // site * site)
    width = (high - low) // columns // site * site
    items.sort(key=lambda item: item[0])
    share = sum(item[2].getMaster().getWidth() for item in items) / columns
    groups = [[] for _ in range(columns)]
    running = 0
    for goal, rank, inst in items:
        groups[min(columns - 1, int(running / share))].append((rank, goal, inst))
        running += inst.getMaster().getWidth()

    tops = []
    for index, group in enumerate(groups):
        left = low + index * width
        right = left + width if index < columns - 1 else high
        group.sort(key=lambda item: (item[0], item[1]))
        row_index = 0
        x = left
        for rank, goal, inst in group:
            cell = inst.getMaster().getWidth()
            gap = int(round(cell * (1 / density - 1) / site)) * site
            while True:
                if row_index >= len(rows):
                    sys.exit(f"u_tap_bank_{lane} does not fit below the top row")
                row = rows[row_index]
                y = row.getBBox().yMin()
                clash = next((span for span in held.get(y, []) if span[0] < x + cell and x < span[1]), None)
                if clash:
                    x = origin + (clash[1] - origin + site - 1) // site * site
                    continue
                if x + cell <= right:
                    break
                row_index += 1
                x = left
            inst.setOrient(row.getOrient())
            inst.setLocation(x, y)
            inst.setPlacementStatus("FIRM")
            held.setdefault(y, []).append((x, x + cell))
            placed.append(inst)
            x += cell + gap
        tops.append(row_index + 1)

    area = sum(inst.getMaster().getWidth() for _, _, inst in items)
    print(f"u_tap_bank_{lane}: {len(members)} cells and {len(buffers)} port buffers, "
          f"x {low / dbu:.2f} to {high / dbu:.2f}, rows {min(tops)} to {max(tops)}, "
          f"density {area / ((high - low) * max(tops)):.2f}")

# every placed cell on a row and a site, clear of the others
spans = {}
for inst in block.getInsts():
    if inst.isPlaced() and not inst.getMaster().isBlock():
        box = inst.getBBox()
        spans.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst.getName()))
row_bottoms = {row.getBBox().yMin(): row for row in rows}
errors = 0
for inst in placed:
    box = inst.getBBox()
    row = row_bottoms.get(box.yMin())
    if row is None or (box.xMin() - origin) % site or box.xMin() < core.xMin() or box.xMax() > core.xMax() \
            or inst.getOrient() != row.getOrient():
        print(f"off the rows: {inst.getName()} at {box.xMin()} {box.yMin()} {inst.getOrient()}")
        errors += 1
for y, row_spans in spans.items():
    row_spans.sort()
    for first, second in zip(row_spans, row_spans[1:]):
        if second[0] < first[1]:
            print(f"overlap at y {y}: {first[2]} and {second[2]}")
            errors += 1
if errors:
    sys.exit(f"{errors} tap bank placement errors")

with open(listing, "w") as handle:
    handle.writelines(inst.getName() + "\n" for inst in placed)
odb.write_db(db, target)
print(f"{len(placed)} cells placed FIRM under the pin slots")
