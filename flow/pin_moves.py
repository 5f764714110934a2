"""Pin moves from one release's pin list to the next, as an RST table.

    python3 flow/pin_moves.py OLD NEW OLD_NAME NEW_NAME > TABLE

OLD and NEW are pin lists written by flow/pin_list.py. The table gives each
bus's first and last pin, every single pin (the clocks, resets, valids and
scan controls), and the largest move on each edge over all pins. A pin
missing from either list, or on another edge or layer, fails.
"""
import re
import sys


def read(path):
    pins, die = {}, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if words[0] == "die":
                die = (float(words[1]), float(words[2]))
                continue
            if len(words) != 5:
                sys.exit(f"{path}: line not understood: {line.strip()}")
            pins[words[0]] = (words[1], words[2], float(words[3]), float(words[4]))
    if die is None or not pins:
        sys.exit(f"{path}: no die line or no pins")
    return die, pins


old_path, new_path, old_name, new_name = sys.argv[1:5]
old_die, old = read(old_path)
new_die, new = read(new_path)
if set(old) != set(new):
    sys.exit(f"pins differ: only in {old_name}: {sorted(set(old) - set(new))[:5]}, "
             f"only in {new_name}: {sorted(set(new) - set(old))[:5]}")
for name in old:
    if old[name][:2] != new[name][:2]:
        sys.exit(f"{name} moves from {old[name][:2]} to {new[name][:2]}")

groups = {}
for name in old:
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    base, index = (match.group(1), int(match.group(2))) if match else (name, None)
    groups.setdefault(base, []).append((index, name))
shown = []
for base in sorted(groups, key=lambda base: (old[groups[base][0][1]][0], base)):
    members = sorted(groups[base], key=lambda member: -1 if member[0] is None else member[0])
    shown += [members[0][1]] + ([members[-1][1]] if len(members) > 1 else [])

print(".. list-table::")
print("   :header-rows: 1")
print()
for cell in ("Pin", "Edge", f"{old_name} x, y (um)", f"{new_name} x, y (um)", "Move x, y (um)"):
    print(f"   {'*' if cell == 'Pin' else ' '} - {cell}")
for name in shown:
    edge, layer, x0, y0 = old[name]
    _, _, x1, y1 = new[name]
    print(f"   * - ``{name}``")
    print(f"     - {edge}, {layer}")
    print(f"     - {x0:.3f}, {y0:.3f}")
    print(f"     - {x1:.3f}, {y1:.3f}")
    print(f"     - {x1 - x0:+.3f}, {y1 - y0:+.3f}")
print()
print(f"Die: {old_name} {old_die[0]:.3f} x {old_die[1]:.3f} um, {new_name} {new_die[0]:.3f} x {new_die[1]:.3f} um.")
for edge in ("south", "west", "east", "north"):
    names = [name for name in old if old[name][0] == edge]
    if not names:
        continue
    worst = max(names, key=lambda name: abs(new[name][2] - old[name][2]) + abs(new[name][3] - old[name][3]))
    moved = sum(1 for name in names if (new[name][2], new[name][3]) != (old[name][2], old[name][3]))
    span0 = (min(old[n][3 if edge in ("west", "east") else 2] for n in names),
             max(old[n][3 if edge in ("west", "east") else 2] for n in names))
    span1 = (min(new[n][3 if edge in ("west", "east") else 2] for n in names),
             max(new[n][3 if edge in ("west", "east") else 2] for n in names))
    axis = "y" if edge in ("west", "east") else "x"
    print(f"{edge.capitalize()} edge: {moved} of {len(names)} pins move; {axis} spans {span0[0]:.3f} to "
          f"{span0[1]:.3f} um in {old_name} and {span1[0]:.3f} to {span1[1]:.3f} um in {new_name}; the largest move is "
          f"``{worst}``, {new[worst][2] - old[worst][2]:+.3f}, {new[worst][3] - old[worst][3]:+.3f} um.")
