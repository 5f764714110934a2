"""Cell counts and areas by master, and the core area, of an OpenDB database."""

import os
import sys

import odb

database, out = sys.argv[1:3]
if not os.path.isfile(database):
    sys.exit(f"{database} does not exist")
os.makedirs(out, exist_ok=True)
for name in ("cells.tsv", "core.tsv"):
    if os.path.exists(os.path.join(out, name)):
        os.remove(os.path.join(out, name))

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

masters = {}
for inst in block.getInsts():
    master = inst.getMaster()
    count, area = masters.get(master.getName(), (0, 0.0))
    masters[master.getName()] = (count + 1, area + master.getWidth() * master.getHeight() / dbu / dbu)
types = {master.getName(): master.getType() for library in db.getLibs() for master in library.getMasters()}

with open(os.path.join(out, "cells.tsv"), "w") as table:
    print("master\ttype\tcells\tarea_um2", file=table)
    for name, (count, area) in sorted(masters.items()):
        print(f"{name}\t{types[name]}\t{count}\t{area:.4f}", file=table)

core = block.getCoreArea()
with open(os.path.join(out, "core.tsv"), "w") as table:
    print(f"database\t{database}", file=table)
    print(f"core_um2\t{core.dx() * core.dy() / dbu / dbu:.4f}", file=table)
print(f"cell tables of {database} written to {out}")
