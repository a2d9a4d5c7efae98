# writes doc/layout.png, the picture of the routed block in the README
import sys
import klayout.db as db
from picture import LEFT_OUT, cell_kind, design_name, master_sizes, placed_components, save_picture

def_file, png_file = sys.argv[1], sys.argv[2]
sizes = master_sizes(def_file)
units, die, components = placed_components(def_file)

# cell, register and macro boxes on layers of their own; fill, decap and taps left out
picture = db.Layout()
picture.dbu = 1.0 / units
canvas = picture.create_cell(design_name(def_file))
numbers = {"die": 1, "cell": 2, "register": 3, "macro": 4}
layers = {name: picture.layer(db.LayerInfo(number, 0)) for name, number in numbers.items()}
canvas.shapes(layers["die"]).insert(die)
for _, master, x, y in components:
    if master.startswith(LEFT_OUT) or master not in sizes:
        continue
    width, height = sizes[master]
    box = db.Box(x, y, x + round(width * units), y + round(height * units))
    canvas.shapes(layers[cell_kind(master)]).insert(box)

colours = {"die": 0xf4f4f0, "cell": 0x8fa3bf, "register": 0x3d6b99, "macro": 0x39404d}
save_picture(picture, numbers, colours, png_file, die, framed=("die", "macro"), dithered=("die",), fit=True)
