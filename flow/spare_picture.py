# writes doc/spares.png, the final block with its spare groups marked
import re
import sys
import klayout.db as db
from picture import LEFT_OUT, cell_kind, design_name, master_sizes, placed_components, ring, save_picture

def_file, png_file = sys.argv[1], sys.argv[2]
marker_size = 6.0
marker_line = 1.0
sizes = master_sizes(def_file)
units, die, components = placed_components(def_file)

# cells, registers, macros and spares on layers of their own; fill, decap and taps left out
picture = db.Layout()
picture.dbu = 1.0 / units
canvas = picture.create_cell(design_name(def_file))
numbers = {"die": 1, "cell": 2, "register": 3, "macro": 4, "spare": 5, "group": 6}
layers = {name: picture.layer(db.LayerInfo(number, 0)) for name, number in numbers.items()}
canvas.shapes(layers["die"]).insert(die)
groups = {}
for name, master, x, y in components:
    if master.startswith(LEFT_OUT) or master not in sizes:
        continue
    width, height = sizes[master]
    box = db.Box(x, y, x + round(width * units), y + round(height * units))
    group = re.match(r"spare_g(\d+)_", name)
    if group:
        kind = "spare"
        groups[group.group(1)] = groups.get(group.group(1), db.Box()) + box
    else:
        kind = cell_kind(master)
    canvas.shapes(layers[kind]).insert(box)

# a square ring around each group, wide enough to read at the picture's scale
for bounds in groups.values():
    canvas.shapes(layers["group"]).insert(
        ring(bounds.center(), round(marker_size * units), round(marker_line * units)))

colours = {"die": 0xf4f4f0, "cell": 0xc5cfdc, "register": 0x8fa3bf, "macro": 0x39404d, "spare": 0xff3d00, "group": 0xff3d00}
save_picture(picture, numbers, colours, png_file, die, framed=("die", "macro"), dithered=("die",), fit=True)
print(f"spare_picture: {len(groups)} groups marked in {png_file}")
