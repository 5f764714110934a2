"""Signal pins of a database: name, edge, layer and centre (um), one a line.

    openroad -python flow/pin_list.py DATABASE OUTPUT [SOURCE]

SOURCE, if given, names the database in the list's heading (a run, a
release); otherwise its path does.

The list heads with the die, so that a later release's list can be set
against it (flow/pin_moves.py).
"""
import sys

import odb

database, output = sys.argv[1:3]
source = sys.argv[3] if len(sys.argv) > 3 else database
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = db.getTech().getDbUnitsPerMicron()
die = block.getDieArea()

rows = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if len(boxes) != 1:
        sys.exit(f"{bterm.getName()}: {len(boxes)} pin shapes, expected one")
    box = boxes[0]
    if box.yMin() == die.yMin():
        edge = "south"
    elif box.yMax() == die.yMax():
        edge = "north"
    elif box.xMin() == die.xMin():
        edge = "west"
    elif box.xMax() == die.xMax():
        edge = "east"
    else:
        sys.exit(f"{bterm.getName()}: pin not on an edge of the die")
    rows.append((bterm.getName(), edge, box.getTechLayer().getName(),
                 (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
if not rows:
    sys.exit(f"{database}: no signal pins")

with open(output, "w") as handle:
    handle.write(f"# signal pins of {block.getName()}, written by flow/pin_list.py from {source}\n")
    handle.write(f"die {die.dx() / dbu:.3f} {die.dy() / dbu:.3f}\n")
    for name, edge, layer, x, y in sorted(rows):
        handle.write(f"{name}\t{edge}\t{layer}\t{x:.3f}\t{y:.3f}\n")
print(f"{len(rows)} signal pins of {database} written to {output}")
