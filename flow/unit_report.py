import collections
import glob
import os
import re
import sys

netlist, modules, lib_dir = sys.argv[1:4]
lef_dir = os.path.join(os.path.dirname(lib_dir.rstrip("/")), "..", "lef")

sizes = {}
for path in glob.glob(os.path.join(lef_dir, "*.lef")):
    master = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = float(words[1]) * float(words[3])

# instance path to module type, from names such as mac_column$lto.u_convolution_array.g_column[3].u_column
types = {}
for line in open(modules):
    name = line.strip()
    if "$lto." in name:
        kind, path = name.split("$lto.", 1)
        types[path] = kind
units = [path for path in types if not any(path.startswith(other + ".") for other in types)]
units.sort(key=len, reverse=True)

cells = collections.Counter()
flops = collections.Counter()
area = collections.Counter()
macros = collections.Counter()
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
for line in open(netlist):
    match = instance.match(line)
    if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
        continue
    master, name = match.group(1), match.group(2).lstrip("\\")
    unit = next((path for path in units if name.startswith(path + ".")), "(top)")
    if master.startswith("fakeram"):
        macros[unit] += 1
        area["macro"] += sizes[master]
        continue
    cells[unit] += 1
    area[unit] += sizes[master]
    if master.startswith(("DFF", "SDF")):
        flops[unit] += 1

by_type = collections.defaultdict(lambda: [0, 0, 0, 0.0])
print(f"{'unit':44} {'type':20} {'cells':>7} {'flops':>6} {'area um2':>9}")
for unit in sorted(cells, key=lambda path: (types.get(path, ""), path)):
    kind = types.get(unit, "lto")
    print(f"{unit:44} {kind:20} {cells[unit]:7d} {flops[unit]:6d} {area[unit]:9.1f}")
    entry = by_type[kind]
    entry[0] += 1
    entry[1] += cells[unit]
    entry[2] += flops[unit]
    entry[3] += area[unit]

print()
print(f"{'type':20} {'instances':>9} {'cells':>7} {'flops':>6} {'area um2':>9}")
for kind, (count, total, registers, size) in sorted(by_type.items()):
    print(f"{kind:20} {count:9d} {total:7d} {registers:6d} {size:9.1f}")
standard = sum(value for key, value in area.items() if key != "macro")
print()
print(f"total standard cells {sum(cells.values())}, flops {sum(flops.values())}, area {standard:.1f} um2")
print(f"macros {sum(macros.values())}, area {area['macro']:.1f} um2")
