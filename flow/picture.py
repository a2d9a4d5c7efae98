# shared by the layout pictures: cell sizes from the kit's LEFs, placed cells from a DEF, and a PNG
# of a picture layout drawn with one colour for each layer
import os
import sys
import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from lef_sizes import def_masters  # noqa: E402

CELL_LEFS = (
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef")
LEFT_OUT = ("FILLER", "DECAP", "TAPCELL")


def design_name(def_file):
    """the design that a DEF holds"""
    with open(def_file) as design:
        for line in design:
            if line.startswith("DESIGN "):
                return line.split()[1]
    raise SystemExit(f"picture: no design name in {def_file}")


def master_sizes(*def_files):
    """width and height in um of every cell of the kit's LEFs and of every macro that the layouts
    use, each macro from the kit's LEF named after it"""
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    masters = set().union(*(def_masters(def_file) for def_file in def_files))
    paths = [os.path.join(folder, name) for name in CELL_LEFS]
    paths += [os.path.join(folder, master + ".lef") for master in sorted(masters)
              if os.path.isfile(os.path.join(folder, master + ".lef"))]
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def placed_components(def_file):
    """the DEF's units, die box and placed components as (name, master, x, y)"""
    units, die, components = 1000, None, []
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
    return units, die, components


def cell_kind(master):
    """macro, register or cell, for the layer that a component is drawn on"""
    if master.startswith("fakeram"):
        return "macro"
    if master.startswith(("SDF", "DFF")):
        return "register"
    return "cell"


def ring(centre, size, line):
    """a square ring around a point, in database units"""
    outer, inner = size // 2, size // 2 - line
    region = db.Region(db.Box(centre.x - outer, centre.y - outer, centre.x + outer, centre.y + outer))
    region -= db.Region(db.Box(centre.x - inner, centre.y - inner, centre.x + inner, centre.y + inner))
    return region


def save_picture(picture, numbers, colours, png_file, box, framed=(), dithered=(), fit=False):
    """draws the layers of numbers in the colours given, over box in database units (or over all that
    is drawn, with fit), 800 pixels wide"""
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()
    for name, colour in colours.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{numbers[name]}/0@1"
        node.fill_color = colour
        node.frame_color = 0x000000 if name in framed else colour
        node.dither_pattern = 1 if name in dithered else 0
        view.insert_layer(view.end_layers(), node)
    dbu = picture.dbu
    if fit:
        view.zoom_fit()
    else:
        view.zoom_box(db.DBox(box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
    view.save_image(png_file, 800, round(800 * box.height() / box.width()))
