#!/usr/bin/env python3
"""Pin table of a block in a new outline, from the pin table of the block that it stands in for.

Each edge keeps its pins and their order. A pin serves logic in the band of the floorplan that
faces it, and each band moves or shrinks with the outline, so the pin follows its band: along the
edge, its place is mapped piecewise linearly between the edges of the macros and of the core, taken
from the layout of the source table and from the new floorplan. A run of pins of one interface
thus keeps its span within its band, and interleaved interfaces keep their order. Each mapped pin
is then put on a track of its own layer, at least the minimum pitch after the pin before it; its
distance from its edge and its box stay those of the source table.

Anchors along the south and north edges: the core edges, both edges of level 1 and of each level 2
macro, the west edge of the west bank column and the east edge of the east one. Along the west
edge: the core edges and the top of the level stacks (the height that the outline takes from the
band north of the levels). Along the east edge: the core edges and the foot of the bank columns
(the height that it takes from the band under the banks).
"""
import argparse
import csv
import os
import re
import sys

TRACK = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}
MIN_PITCH = 0.096
LEVELS = ("u_entry_mem1", "u_copy_mem0", "u_copy_mem1")


def read_layout(path, lef_sizes):
    """die, core and macro boxes of a DEF"""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) ", text, re.M)
    if not rows:
        sys.exit(f"pin_spans: no rows in {path}")
    core = (min(int(r[0]) for r in rows) / units, min(int(r[1]) for r in rows) / units,
            max(int(r[0]) + int(r[2]) * int(r[3]) for r in rows) / units, max(int(r[1]) for r in rows) / units + 0.27)
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    boxes = {}
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or words[2] not in lef_sizes:
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        w, h = lef_sizes[words[2]]
        x, y = int(placed.group(1)) / units, int(placed.group(2)) / units
        key = next((level for level in LEVELS if re.search(r"(^|[./\\])%s([./\\]|$)" % level, words[1])), None)
        if key is None and re.search(r"u_count_bank\d+", words[1]):
            key = re.search(r"u_count_bank\d+", words[1]).group(0)
        if key:
            boxes[key] = (x, y, x + w, y + h)
    return die, core, boxes


def macro_sizes(platform, names):
    sizes = {}
    for name in names:
        path = os.path.join(platform, "lef", name + ".lef")
        for line in open(path):
            words = line.split()
            if words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def anchors(die, core, boxes):
    banks = [box for key, box in boxes.items() if key.startswith("u_count_bank")]
    missing = [level for level in LEVELS if level not in boxes]
    if missing or not banks:
        sys.exit("pin_spans: macros missing from a layout: " + ", ".join(missing or ["count banks"]))
    along_x = [die[0], core[0]]
    for level in LEVELS:
        along_x += [boxes[level][0], boxes[level][2]]
    along_x += [min(b[0] for b in banks), max(b[2] for b in banks), core[2], die[2]]
    level_top = max(boxes[level][3] for level in LEVELS)
    return {
        "south": along_x,
        "north": along_x,
        "west": [die[1], core[1], level_top, core[3], die[3]],
        "east": [die[1], core[1], min(b[1] for b in banks), core[3], die[3]],
    }


def mapped(value, old, new):
    for (a0, a1), (b0, b1) in zip(zip(old, old[1:]), zip(new, new[1:])):
        if a0 <= value <= a1:
            return b0 + (value - a0) * (b1 - b0) / (a1 - a0) if a1 > a0 else b0
    sys.exit(f"pin_spans: {value} lies outside the source outline")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--table", required=True, help="pin table of the source block, with shapes")
    parser.add_argument("--source", required=True, help="DEF of the layout that the source table was laid for")
    parser.add_argument("--floorplan", required=True, help="DEF of the new floorplan (die, rows and macros)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("output")
    args = parser.parse_args()

    lines = [line for line in open(args.table) if not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    sizes = macro_sizes(args.platform, ["fakeram_256x64", "fakeram_256x128", "fakeram7_256x32"])
    old_die, old_core, old_boxes = read_layout(args.source, sizes)
    new_die, new_core, new_boxes = read_layout(args.floorplan, sizes)
    old_anchors = anchors(old_die, old_core, old_boxes)
    new_anchors = anchors(new_die, new_core, new_boxes)
    for edge in old_anchors:
        if old_anchors[edge] != sorted(old_anchors[edge]) or new_anchors[edge] != sorted(new_anchors[edge]):
            sys.exit(f"pin_spans: the anchors of the {edge} edge are not in order")

    out = []
    for edge in ("west", "east", "south", "north"):
        pins = [row for row in rows if row["edge"] == edge]
        vertical = edge in ("west", "east")
        key = "y_um" if vertical else "x_um"
        pins.sort(key=lambda row: float(row[key]))
        previous = None
        for row in pins:
            layer = row["layer"]
            if layer not in TRACK:
                sys.exit(f"pin_spans: pin {row['pin']} is on {layer}, which has no track rule here")
            offset, step = TRACK[layer]
            place = mapped(float(row[key]), old_anchors[edge], new_anchors[edge])
            place = offset + round((place - offset) / step) * step
            if previous is not None and place < previous + MIN_PITCH - 1e-6:
                place = previous + MIN_PITCH
            previous = place
            x, y = float(row["x_um"]), float(row["y_um"])
            if edge == "west":
                x, y = new_die[0] + (x - old_die[0]), place
            elif edge == "east":
                x, y = new_die[2] - (old_die[2] - x), place
            elif edge == "south":
                x, y = place, new_die[1] + (y - old_die[1])
            else:
                x, y = place, new_die[3] - (old_die[3] - y)
            low = new_die[1] if vertical else new_die[0]
            high = new_die[3] if vertical else new_die[2]
            half = (float(row["y1_um"]) if vertical else float(row["x1_um"]))
            if place - half < low - 1e-6 or place + half > high + 1e-6:
                sys.exit(f"pin_spans: pin {row['pin']} at {place:.3f} leaves the {edge} edge")
            out.append([row["pin"], edge, layer, f"{x:.3f}", f"{y:.3f}", row["x0_um"], row["y0_um"], row["x1_um"], row["y1_um"]])

    with open(args.output, "w", newline="") as handle:
        handle.write("# generated by flow/pin_spans.py from %s laid for %s, onto the floorplan %s, do not edit\n" % (
            os.path.basename(args.table), os.path.basename(args.source), os.path.basename(args.floorplan)))
        table = csv.writer(handle)
        table.writerow(["pin", "edge", "layer", "x_um", "y_um", "x0_um", "y0_um", "x1_um", "y1_um"])
        table.writerows(out)
    for edge in ("west", "east", "south", "north"):
        places = [float(r[4] if edge in ("west", "east") else r[3]) for r in out if r[1] == edge]
        print("pin_spans: %-5s %3d pins from %.3f to %.3f um, anchors %s -> %s" % (
            edge, len(places), min(places), max(places), " ".join("%.3f" % v for v in old_anchors[edge]),
            " ".join("%.3f" % v for v in new_anchors[edge])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
