# picture of one output bus of a routed block: from each port back through buffers and inverters to
# the register that drives it, the registers, the buffers and every routed wire on the way, over the
# macros and the other cells; it prints the length and the bounding box of the bus's wiring
# usage: bus_picture.py DEF PNG PORT_PREFIX
import re
import sys
import klayout.db as db
from picture import LEFT_OUT, design_name, master_sizes, placed_components, save_picture

def_file, png_file, prefix = sys.argv[1], sys.argv[2], sys.argv[3]
sizes = master_sizes(def_file)
units, die, components = placed_components(def_file)
masters = {name: master for name, master, _, _ in components}
places = {name: (x, y) for name, _, x, y in components}

# nets: connections, and routed segments of the nets that the bus takes
text = open(def_file).read()
nets_text = text[text.index("\nNETS "):text.index("END NETS")]
statements = nets_text.split(";")
connections = {}
pins_of = {}
for statement in statements:
    head = re.match(r"\s*- (\S+)", statement)
    if not head:
        continue
    net = head.group(1)
    ends = re.findall(r"\( (\S+) (\S+) \)", statement.split("+ ROUTED")[0])
    connections[net] = ends
    for inst, pin in ends:
        pins_of.setdefault(inst, {})[pin] = net

bus_nets = []
registers = set()
buffers = set()
for net, ends in connections.items():
    ports = [pin for inst, pin in ends if inst == "PIN" and pin.startswith(prefix)]
    if not ports:
        continue
    for _ in range(16):
        bus_nets.append(net)
        driver = next(((inst, pin) for inst, pin in connections.get(net, []) if inst != "PIN" and pin in ("Y", "Q", "QN")), None)
        if driver is None:
            break
        inst, pin = driver
        master = masters.get(inst, "")
        if master.startswith(("BUF", "INV", "HB")) and "A" in pins_of.get(inst, {}):
            buffers.add(inst)
            net = pins_of[inst]["A"]
        else:
            registers.add(inst)
            break

wanted = set(bus_nets)
segments = []
for statement in statements:
    head = re.match(r"\s*- (\S+)", statement)
    if not head or head.group(1) not in wanted or "ROUTED" not in statement:
        continue
    for piece in re.split(r"\+ ROUTED|NEW", statement)[1:]:
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", piece)
        x = y = None
        for px, py in points:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                segments.append((x, y, nx, ny))
            x, y = nx, ny

picture = db.Layout()
picture.dbu = 1.0 / units
canvas = picture.create_cell(design_name(def_file))
numbers = {"die": 1, "cell": 2, "macro": 3, "wire": 4, "buffer": 5, "register": 6}
layers = {name: picture.layer(db.LayerInfo(number, 0)) for name, number in numbers.items()}
canvas.shapes(layers["die"]).insert(die)
for name, master, x, y in components:
    if master.startswith(LEFT_OUT) or master not in sizes:
        continue
    width, height = sizes[master]
    box = db.Box(x, y, x + round(width * units), y + round(height * units))
    kind = "macro" if master.startswith("fakeram") else "register" if name in registers else "buffer" if name in buffers else "cell"
    canvas.shapes(layers[kind]).insert(box)
half = round(0.15 * units)
length = 0
for x0, y0, x1, y1 in segments:
    length += abs(x1 - x0) + abs(y1 - y0)
    canvas.shapes(layers["wire"]).insert(db.Box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))

colours = {"die": 0xf4f4f0, "cell": 0xd0d6de, "macro": 0x39404d, "wire": 0xd9822b, "buffer": 0x2b8a3e, "register": 0x1c4e80}
save_picture(picture, numbers, colours, png_file, die, framed=("die", "macro"), dithered=("die",), fit=True)
boxes = [places[name] for name in registers]
print("bus %s*: %d nets, %d registers, %d buffers, %.1f um of wire; registers from x %.1f to %.1f, y %.1f to %.1f um" % (
    prefix, len(wanted), len(registers), len(buffers), length / units,
    min(b[0] for b in boxes) / units, max(b[0] for b in boxes) / units, min(b[1] for b in boxes) / units, max(b[1] for b in boxes) / units))
