# writes doc/eco.png: the part of a changed layout that a change in metal touched, with the spare
# cells it uses and the wires of every net whose connections or routing differ from the frozen layout
# usage: eco_picture.py FROZEN.def CHANGED.def OUT.png
import re
import sys
import klayout.db as db
from picture import LEFT_OUT, cell_kind, design_name, master_sizes, ring, save_picture

frozen_def, changed_def, png_file = sys.argv[1], sys.argv[2], sys.argv[3]
margin_um = 4.0
wire_um = 0.2
marker_size = 3.0
marker_line = 0.6
sizes = master_sizes(frozen_def, changed_def)


def read_def(path):
    """components, and each net's connection text and routing text"""
    units, components, nets = 1000, {}, {}
    section, name, text = None, None, []
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END "):
                if section == "nets" and name:
                    nets[name] = "".join(text)
                section = None
            elif section == "components":
                words = line.replace("(", " ").replace(")", " ").split()
                if words[:1] == ["-"] and ("PLACED" in words or "FIXED" in words):
                    at = words.index("FIXED") if "FIXED" in words else words.index("PLACED")
                    components[words[1]] = (words[2], int(words[at + 1]), int(words[at + 2]))
            elif section == "nets":
                if line.lstrip().startswith("- "):
                    if name:
                        nets[name] = "".join(text)
                    name, text = line.split()[1], []
                text.append(line)
    if not components or not nets:
        sys.exit(f"eco_picture: no components or nets read from {path}")
    return units, components, nets


units, frozen_cells, frozen_nets = read_def(frozen_def)
_, changed_cells, changed_nets = read_def(changed_def)
if frozen_cells != changed_cells:
    sys.exit("eco_picture: the cells or their places differ between the layouts")
touched = sorted(net for net, text in changed_nets.items() if frozen_nets.get(net) != text)
if not touched:
    sys.exit("eco_picture: the layouts have the same nets")

# the spare cells whose pins changed nets
def pin_nets(nets):
    pins = {}
    for net, text in nets.items():
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+ ROUTED")[0]):
            if instance.startswith("spare_"):
                pins.setdefault(instance, {})[pin] = net
    return pins


frozen_pins, changed_pins = pin_nets(frozen_nets), pin_nets(changed_nets)
used = {instance for instance in changed_pins if changed_pins[instance] != frozen_pins.get(instance)}

# wire segments of the touched nets
segments = []
for net in touched:
    routing = changed_nets[net].split("+ ROUTED", 1)
    if len(routing) < 2:
        continue
    for piece in re.split(r"\bNEW\b", routing[1]):
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece)
        if len(points) < 2:
            continue
        path, last = [], None
        for x, y in points:
            px = last[0] if x == "*" else int(x)
            py = last[1] if y == "*" else int(y)
            last = (px, py)
            path.append(db.Point(px, py))
        segments.append(path)

picture = db.Layout()
picture.dbu = 1.0 / units
canvas = picture.create_cell(design_name(changed_def))
numbers = {"cell": 1, "register": 2, "macro": 3, "spare": 4, "wire": 5, "used": 6}
layers = {name: picture.layer(db.LayerInfo(number, 0)) for name, number in numbers.items()}
focus = db.Box()
for name, (master, x, y) in changed_cells.items():
    if master.startswith(LEFT_OUT) or master not in sizes:
        continue
    width, height = sizes[master]
    box = db.Box(x, y, x + round(width * units), y + round(height * units))
    kind = "used" if name in used else "spare" if name.startswith("spare_") else cell_kind(master)
    canvas.shapes(layers[kind]).insert(box)
    if kind == "used":
        focus += box
        # a ring around each spare in use, wide enough to read at the picture's scale
        canvas.shapes(layers[kind]).insert(
            ring(box.center(), round(marker_size * units), round(marker_line * units)))
width = round(wire_um * units)
for path in segments:
    canvas.shapes(layers["wire"]).insert(db.Path(path, width))
    for point in path:
        focus += point
focus = focus.enlarged(round(margin_um * units), round(margin_um * units))

colours = {"cell": 0xdde3ea, "register": 0xb3c1d4, "macro": 0x39404d, "spare": 0xffc2a8,
           "wire": 0x1b5e20, "used": 0xff3d00}
save_picture(picture, numbers, colours, png_file, focus)
print(f"eco_picture: {len(touched)} nets and {len(used)} spare cells drawn in {png_file}, "
      f"{focus.width() / units:.1f} x {focus.height() / units:.1f} um")
