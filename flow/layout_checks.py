import sys

import odb

ORIENTATIONS = ("R0", "MY", "MX", "R180")


def pitch(tech, layer_name):
    return tech.findLayer(layer_name).getPitch()


def macros(block):
    tech = block.getDb().getTech()
    grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1
    die = block.getDieArea()
    core = block.getCoreArea()
    site = block.getRows()[0].getSite()
    problems = []
    placed = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = inst.getName()
        box = inst.getBBox()
        if not inst.isFixed() and inst.getPlacementStatus() != "FIRM":
            problems.append(f"{name}: placement status {inst.getPlacementStatus()}, not fixed")
        if inst.getOrient() not in ORIENTATIONS:
            problems.append(f"{name}: orientation {inst.getOrient()}")
        if box.xMin() < die.xMin() or box.yMin() < die.yMin() or box.xMax() > die.xMax() or box.yMax() > die.yMax():
            problems.append(f"{name}: outside the die")
        if box.xMin() % grid or box.yMin() % grid:
            problems.append(f"{name}: off the manufacturing grid")
        if (box.xMin() - core.xMin()) % site.getWidth() or (box.yMin() - core.yMin()) % site.getHeight():
            problems.append(f"{name}: off the placement grid")
        for other, other_box in placed:
            if (box.xMin() < other_box.xMax() and other_box.xMin() < box.xMax()
                    and box.yMin() < other_box.yMax() and other_box.yMin() < box.yMax()):
                problems.append(f"{name}: overlaps {other}")
        placed.append((name, box))
        problems += off_track_pins(block, inst)
    return problems


def off_track_pins(block, inst):
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        layer = mterm.getMPins()[0].getGeometry()[0].getTechLayer()
        grid = block.findTrackGrid(layer)
        box = iterm.getBBox()
        if layer.getDirection() == "HORIZONTAL":
            centre, tracks = (box.yMin() + box.yMax()) // 2, grid.getGridY()
        else:
            centre, tracks = (box.xMin() + box.xMax()) // 2, grid.getGridX()
        if centre not in tracks:
            return [f"{inst.getName()}/{mterm.getName()}: pin off the {layer.getName()} tracks"]
    return []


def supplies(block):
    problems = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None:
                problems.append(f"{inst.getName()}/{iterm.getMTerm().getName()}: unconnected {kind.lower()} pin")
            elif net.getSigType() != kind:
                problems.append(f"{inst.getName()}/{iterm.getMTerm().getName()}: on {net.getName()} ({net.getSigType()})")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") and not net.getSWires():
            problems.append(f"{net.getName()}: supply net without a grid")
    return problems


if __name__ == "__main__":
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    design = database.getChip().getBlock()
    found = []
    if "--macros" in sys.argv:
        found += macros(design)
    if "--supplies" in sys.argv:
        found += supplies(design)
    for line in found[:50]:
        print(line)
    if found:
        sys.exit(f"{len(found)} layout problems in {sys.argv[1]}")
    print(f"layout checks passed on {sys.argv[1]}")
