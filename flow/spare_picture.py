# writes doc/spares.png, the final block with its spare groups marked
import os
import re
import sys
import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram_256x128.lef")]
marker_size = 6.0
marker_line = 1.0

# master sizes
sizes = {}
for lef in lefs:
    master = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))

# placed components of the DEF
units = 1000
die = None
components = []
with open(def_file) as design:
    for line in design:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(word) for word in line.replace("(", " ").replace(")", " ").split()[1:-1]]
            die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            break
    for line in design:
        if line.startswith("END COMPONENTS"):
            break
        words = line.replace("(", " ").replace(")", " ").split()
        if words[:1] != ["-"] or "PLACED" not in words and "FIXED" not in words:
            continue
        at = words.index("FIXED") if "FIXED" in words else words.index("PLACED")
        components.append((words[1], words[2], int(words[at + 1]), int(words[at + 2])))

# cells, registers, macros and spares on layers of their own; fill, decap and taps left out
picture = db.Layout()
picture.dbu = 1.0 / units
canvas = picture.create_cell("perham_repl")
numbers = {"die": 1, "cell": 2, "register": 3, "macro": 4, "spare": 5, "group": 6}
layers = {name: picture.layer(db.LayerInfo(number, 0)) for name, number in numbers.items()}
canvas.shapes(layers["die"]).insert(die)
groups = {}
for name, master, x, y in components:
    if master.startswith(("FILLER", "DECAP", "TAPCELL")) or master not in sizes:
        continue
    width, height = sizes[master]
    box = db.Box(x, y, x + round(width * units), y + round(height * units))
    group = re.match(r"spare_g(\d+)_", name)
    if group:
        kind = "spare"
        groups[group.group(1)] = groups.get(group.group(1), db.Box()) + box
    elif master.startswith("fakeram"):
        kind = "macro"
    elif master.startswith(("SDF", "DFF")):
        kind = "register"
    else:
        kind = "cell"
    canvas.shapes(layers[kind]).insert(box)

# a square ring around each group, wide enough to read at the picture's scale
outer = round(marker_size * units / 2)
inner = outer - round(marker_line * units)
for bounds in groups.values():
    centre = bounds.center()
    ring = db.Region(db.Box(centre.x - outer, centre.y - outer, centre.x + outer, centre.y + outer))
    ring -= db.Region(db.Box(centre.x - inner, centre.y - inner, centre.x + inner, centre.y + inner))
    canvas.shapes(layers["group"]).insert(ring)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
colours = {"die": 0xf4f4f0, "cell": 0xc5cfdc, "register": 0x8fa3bf, "macro": 0x39404d, "spare": 0xff3d00, "group": 0xff3d00}
for name, colour in colours.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{numbers[name]}/0@1"
    node.fill_color = colour
    node.frame_color = 0x000000 if name in ("die", "macro") else colour
    node.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(png_file, 800, round(800 * die.height() / die.width()))
print(f"spare_picture: {len(groups)} groups marked in {png_file}")
