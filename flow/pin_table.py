#!/usr/bin/env python3
import csv
import re
import sys

definition, output = sys.argv[1], sys.argv[2]
text = open(definition).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
pins_section = text[text.index("\nPINS "):text.index("END PINS")]

rows = []
for block in pins_section.split("\n    - ")[1:]:
    name = block.split()[0]
    if re.search(r"\+ USE (POWER|GROUND)", block):
        continue
    layer = re.search(r"LAYER (\S+)", block).group(1)
    x, y = (int(v) for v in re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block).groups())
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(distances, key=distances.get)
    along = y if edge in ("west", "east") else x
    rows.append((["west", "east", "south", "north"].index(edge), along, name, edge, layer, x, y))

if not rows:
    sys.exit("pin table: no signal pins in " + definition)

# west and east from south to north, south and north from west to east
rows.sort()
with open(output, "w", newline="") as handle:
    table = csv.writer(handle)
    table.writerow(["pin", "edge", "layer", "x_um", "y_um"])
    for _, _, name, edge, layer, x, y in rows:
        table.writerow([name, edge, layer, f"{x / units:.3f}", f"{y / units:.3f}"])
print(f"pin table: {len(rows)} pins")
