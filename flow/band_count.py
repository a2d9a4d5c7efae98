#!/usr/bin/env python3
"""Band budget of a floorplan: the standard-cell area that each band of a placed layout holds,
against the area of the same band in another floorplan at the placer's density.

The bands follow from the macros of each DEF, so that the placed layout and the new floorplan are
cut alike: the west band, the two level channels and the gap beside level 2 (up to the top of the
level stacks), the band north of the levels (west of the banks), the band under the banks, the
channels between facing bank columns, and the east strip. A cell counts in the band that holds its
centre, with its placement padding (one site each side for six or more signal pins). A band's free
area leaves out the macros and their halos, on a grid of one row by one site.
"""
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from lef_sizes import macro_lefs, read_lef_sizes  # noqa: E402

ROW = 0.27
SITE = 0.054
HALO = 2.0
PADDED_PINS = 6
BANDS = ("west", "channel_1", "channel_2", "level2_gap", "north", "under_banks", "bank_channels", "east_strip")


def read_lef_signal_pins(paths):
    """signal and clock pins of every MACRO of the LEF files"""
    pins = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                pins[name] = 0
            elif name and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif name and pin and len(words) >= 2 and words[0] == "USE" and words[1].rstrip(";") in ("SIGNAL", "CLOCK"):
                pins[name] += 1
                pin = None
            elif name and pin and words[:1] == ["END"] and words[1:2] == [pin]:
                # a pin without USE counts as a signal
                pins[name] += 1
                pin = None
    return pins


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(int(x), int(y)) for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)]
    components = []
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if placed:
            components.append((words[1], words[2], int(placed.group(1)) / units, int(placed.group(2)) / units, placed.group(3)))
    core = None
    if rows:
        xs = [x for x, _ in rows]
        ys = [y for _, y in rows]
        core = (min(xs) / units, min(ys) / units)
    return units, core, components


def macro_boxes(components, sizes, macro_masters):
    boxes = {}
    for name, master, x, y, orient in components:
        if master not in macro_masters:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        key = None
        for role in ("u_entry_mem0", "u_entry_mem1", "u_copy_mem0", "u_copy_mem1"):
            if re.search(r"(^|[./\\])%s([./\\]|$)" % role, name):
                key = role
        bank = re.search(r"u_count_bank(\d+)", name)
        if bank:
            key = "bank%d" % int(bank.group(1))
        boxes[key] = (x, y, x + w, y + h)
    return boxes


def band_rectangles(boxes, core):
    """each band as a list of rectangles, from the macro boxes and the core box"""
    cx0, cy0, cx1, cy1 = core
    level1 = boxes["u_entry_mem1"]
    level2a = boxes["u_copy_mem0"]
    level2b = boxes["u_copy_mem1"]
    banks = [box for key, box in boxes.items() if key.startswith("bank")]
    level_top = max(boxes[key][3] for key in ("u_entry_mem0", "u_entry_mem1", "u_copy_mem0", "u_copy_mem1"))
    bank_x0 = min(b[0] for b in banks)
    bank_x1 = max(b[2] for b in banks)
    bank_y0 = min(b[1] for b in banks)
    columns = sorted(set((round(b[0], 3), round(b[2], 3)) for b in banks))
    # facing columns: a channel wider than two halos between neighbours
    bank_channels = [(left[1], right[0]) for left, right in zip(columns, columns[1:]) if right[0] - left[1] > 2 * HALO + 1e-3]
    return {
        "west": [(cx0, cy0, level1[0], cy1)],
        "channel_1": [(level1[2], cy0, level2a[0], level_top)],
        "channel_2": [(level2a[2], cy0, level2b[0], level_top)],
        "level2_gap": [(level2b[2], cy0, bank_x0, level_top)],
        "north": [(level1[0], level_top, bank_x0, cy1)],
        "under_banks": [(bank_x0, cy0, bank_x1, bank_y0)],
        "bank_channels": [(x0, bank_y0, x1, cy1) for x0, x1 in bank_channels],
        "east_strip": [(bank_x1, cy0, cx1, cy1)],
    }


def inside(rects, x, y):
    return any(x0 <= x < x1 and y0 <= y < y1 for x0, y0, x1, y1 in rects)


def free_areas(bands, boxes, core):
    """free standard-cell area of each band, macros and halos left out, on a row by site grid"""
    areas = {band: 0.0 for band in bands}
    halos = [(x0 - HALO, y0 - HALO, x1 + HALO, y1 + HALO) for x0, y0, x1, y1 in boxes.values()]
    cx0, cy0, cx1, cy1 = core
    step_x = 4 * SITE
    y = cy0 + ROW / 2
    while y < cy1:
        x = cx0 + step_x / 2
        while x < cx1:
            if not inside(halos, x, y):
                for band, rects in bands.items():
                    if inside(rects, x, y):
                        areas[band] += step_x * ROW
                        break
            x += step_x
        y += ROW
    return areas


def core_box(path, units):
    text = open(path).read()
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) ", text, re.M)
    x0 = min(int(r[0]) for r in rows) / units
    y0 = min(int(r[1]) for r in rows) / units
    x1 = max(int(r[0]) + int(r[2]) * int(r[3]) for r in rows) / units
    y1 = max(int(r[1]) for r in rows) / units + ROW
    return die, (x0, y0, x1, y1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--placed", required=True, help="DEF of the placed layout whose cells are counted")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan whose bands receive them")
    parser.add_argument("--density", type=float, required=True, help="the placer's target density")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    args = parser.parse_args()

    cell_lefs = glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    units, _, placed = read_def(args.placed)
    new_units, _, planned = read_def(args.floorplan)
    masters = {c[1] for c in placed} | {c[1] for c in planned}
    macro_paths = macro_lefs(args.platform, masters)
    macro_masters = set(read_lef_sizes(macro_paths))
    sizes = read_lef_sizes(cell_lefs + macro_paths)
    signal_pins = read_lef_signal_pins(cell_lefs)
    missing = sorted(m for m in masters if m not in sizes)
    if missing:
        sys.exit("band_count: no LEF size for " + ", ".join(missing[:5]))

    old_die, old_core = core_box(args.placed, units)
    new_die, new_core = core_box(args.floorplan, new_units)
    old_boxes = macro_boxes(placed, sizes, macro_masters)
    new_boxes = macro_boxes(planned, sizes, macro_masters)
    old_bands = band_rectangles(old_boxes, old_core)
    new_bands = band_rectangles(new_boxes, new_core)

    held = {band: 0.0 for band in BANDS}
    padded = {band: 0.0 for band in BANDS}
    unplaced = 0.0
    for name, master, x, y, orient in placed:
        if master in macro_masters:
            continue
        w, h = sizes[master]
        pad = 2 * SITE * h if signal_pins.get(master, 0) >= PADDED_PINS else 0.0
        for band in BANDS:
            if inside(old_bands[band], x + w / 2, y + h / 2):
                held[band] += w * h
                padded[band] += w * h + pad
                break
        else:
            unplaced += w * h
    old_free = free_areas(old_bands, old_boxes, old_core)
    new_free = free_areas(new_bands, new_boxes, new_core)

    print("# band budget, made by flow/band_count.py")
    print("# cells counted in %s, bands of %s, placer density %.2f" % (os.path.basename(args.placed),
                                                                       os.path.basename(args.floorplan), args.density))
    print("# old die %.3f x %.3f um, core %.3f x %.3f um; new die %.3f x %.3f um (%.1f um2), core %.3f x %.3f um" % (
        old_die[2] - old_die[0], old_die[3] - old_die[1], old_core[2] - old_core[0], old_core[3] - old_core[1],
        new_die[2] - new_die[0], new_die[3] - new_die[1], (new_die[2] - new_die[0]) * (new_die[3] - new_die[1]),
        new_core[2] - new_core[0], new_core[3] - new_core[1]))
    print("band,cells_um2,padded_um2,needed_um2,old_free_um2,old_density,new_free_um2,new_density,new_fill,width_um,least_width_um")
    worst = 0.0
    for band in BANDS:
        needed = padded[band] / args.density
        old_density = padded[band] / old_free[band] if old_free[band] else 0.0
        new_density = padded[band] / new_free[band] if new_free[band] else float("inf")
        fill = needed / new_free[band] if new_free[band] else float("inf")
        worst = max(worst, fill)
        # a band set by one width (west to east): the width at which it would hold its cells at the
        # density, a strip of the band's full height taken off or added
        width = least = ""
        if len(new_bands[band]) == 1 and band not in ("north", "under_banks"):
            x0, y0, x1, y1 = new_bands[band][0]
            width = "%.3f" % (x1 - x0)
            least = "%.3f" % (x1 - x0 - (new_free[band] - needed) / (y1 - y0))
        print("%s,%.1f,%.1f,%.1f,%.1f,%.3f,%.1f,%.3f,%.3f,%s,%s" % (band, held[band], padded[band], needed, old_free[band],
                                                                   old_density, new_free[band], new_density, fill, width, least))
    total_padded = sum(padded.values())
    print("total,%.1f,%.1f,%.1f,%.1f,%.3f,%.1f,%.3f,%.3f,," % (
        sum(held.values()), total_padded, total_padded / args.density, sum(old_free.values()),
        total_padded / sum(old_free.values()), sum(new_free.values()), total_padded / sum(new_free.values()),
        total_padded / args.density / sum(new_free.values())))
    if unplaced:
        print("# %.1f um2 of cells lie in no band" % unplaced)
    # new_fill is the band's padded cell area at the placer's density over its free area: above 1
    # the band cannot hold what it held in the placed layout
    print("# worst fill %.3f" % worst)
    return 0


if __name__ == "__main__":
    sys.exit(main())
