#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

import numpy
from lef_sizes import def_masters, macro_lefs, read_lef_sizes

GROUP_REACH = 20.0
BOX_TOLERANCE = 0.001
SPARE_PREFIX = "spare_"
SPARE_FLAVOUR = "_ASAP7_75t_L"
SPARE_TYPES = {
    "inv1": "INVx1", "inv2": "INVx2", "nand2": "NAND2x1", "nor2": "NOR2x1", "aoi22": "AOI22x1",
    "oai21": "OAI21x1", "xor2": "XOR2x2", "buf": "BUFx2", "flop": "SDFHx1", "tiehi": "TIEHIx1",
    "tielo": "TIELOx1",
}
SPARE_NAME = re.compile(r"^spare_g(\d{2,})_(\w+)$")
UNCOUNTED = ("TAPCELL", "FILLER", "DECAP")
TIES = ("TIEHI", "TIELO")
SHOWN_FAILURES = 60

failures = []


def fail(message):
    failures.append(message)


PLACEMENT = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def parse_component(text, components):
    words = text.split()
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        return False
    placed = PLACEMENT.search(text)
    if placed:
        components.append((words[1], words[2], placed.group(1),
                           int(placed.group(2)), int(placed.group(3)), placed.group(4)))
    elif re.search(r"\+ (PLACED|FIXED|FIRM|COVER)\b", text):
        return False
    else:
        components.append((words[1], words[2], "UNPLACED", None, None, None))
    return True


# the layout is read up to the end of its components, which come ahead of the nets
def read_def(path):
    design = {"dbu": None, "components": [], "declared": None}
    unparsed = []
    section_seen = False
    closed = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section_seen = True
                words = line.split()
                design["declared"] = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
                break
        statement = ""
        for line in handle:
            text = line.strip()
            if text.startswith("END COMPONENTS"):
                closed = True
                break
            if not text or text.startswith("#"):
                continue
            statement = statement + " " + text if statement else text
            if text.endswith(";"):
                if not parse_component(statement, design["components"]):
                    unparsed.append(statement)
                statement = ""
    # spares whose output drives a net
    design["used"] = set()
    net_pins = re.compile(r"\(\s*(spare_g\d+_\w+)\s+(Y|QN)\s*\)")
    with open(path) as handle:
        in_nets = False
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets and "spare_g" in line:
                design["used"].update(name for name, _ in net_pins.findall(line))
    if design["dbu"] is None:
        fail("%s gives no database units" % path)
    if not section_seen:
        fail("%s has no COMPONENTS section" % path)
    elif not closed:
        fail("the COMPONENTS section of %s does not end" % path)
    if statement:
        unparsed.append(statement)
    for text in unparsed[:10]:
        fail("unparsed line in COMPONENTS: %s" % text[:120])
    if len(unparsed) > 10:
        fail("%d more unparsed lines in COMPONENTS" % (len(unparsed) - 10))
    if section_seen and not design["components"]:
        fail("the component list of %s is empty" % path)
    elif design["declared"] is not None and design["declared"] != len(design["components"]) + len(unparsed):
        fail("COMPONENTS declares %d components, %d were found" %
             (design["declared"], len(design["components"]) + len(unparsed)))
    return design


def read_plan(path):
    targets = {}
    lines = [line.split() for line in open(path) if line.strip()]
    if not lines or len(lines[0]) != 2 or lines[0][0] != "groups" or not lines[0][1].isdigit():
        fail("the plan %s does not begin with its group count" % path)
        return targets
    for words in lines[1:]:
        try:
            if len(words) != 8 or words[0] != "group" or not words[1].isdigit():
                raise ValueError
            point = tuple(float(word) for word in words[2:])
        except ValueError:
            fail("unparsed line in the plan: %s" % " ".join(words))
            continue
        if int(words[1]) in targets:
            fail("the plan names group %s twice" % words[1])
        targets[int(words[1])] = point
    if int(lines[0][1]) != len(targets):
        fail("the plan counts %s groups and lists %d" % (lines[0][1], len(targets)))
    return targets


def footprint(component, sizes, dbu):
    _, master, _, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / dbu, y / dbu, x / dbu + width, y / dbu + height


def farthest(points, targets):
    """Largest distance from points to their nearest target: (distance, point index, target index)."""
    worst = (-1.0, None, None)
    for start in range(0, len(points), 8192):
        chunk = points[start:start + 8192]
        distance = numpy.abs(chunk[:, None, 0] - targets[None, :, 0]) + numpy.abs(chunk[:, None, 1] - targets[None, :, 1])
        nearest = distance.argmin(axis=1)
        reach = distance[numpy.arange(len(chunk)), nearest]
        index = int(reach.argmax())
        if reach[index] > worst[0]:
            worst = (float(reach[index]), start + index, int(nearest[index]))
    return worst


def report(args, lines):
    for path in [args.def_file, args.plan] + args.lefs:
        if not os.path.isfile(path):
            fail("cannot read %s" % path)
    if failures:
        return None

    sizes = read_lef_sizes(args.lefs)
    macros = set(read_lef_sizes(args.macro_lefs))
    targets = read_plan(args.plan)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    if dbu is None or not design["components"]:
        return None

    # classify the components
    areas = {"cell": 0.0, "spare": 0.0, "tie": 0.0, "logic": 0.0}
    logic_names, logic_points = [], []
    groups = {}
    spares = {}
    unsized = {}
    unplaced = 0
    names = set()
    repeated = []
    for component in design["components"]:
        name, master, status = component[:3]
        if name in names:
            repeated.append(name)
        names.add(name)
        if master not in sizes:
            unsized[master] = unsized.get(master, 0) + 1
            continue
        if master in macros:
            continue
        if name.startswith(SPARE_PREFIX):
            kind = "spare"
        elif master.startswith(UNCOUNTED):
            continue
        elif master.startswith(TIES):
            kind = "tie"
        else:
            kind = "logic"
        width, height = sizes[master]
        areas["cell"] += width * height
        areas[kind] += width * height
        if kind == "spare":
            spares[name] = component
        elif kind == "logic":
            if status == "UNPLACED":
                unplaced += 1
                continue
            x0, y0, x1, y1 = footprint(component, sizes, dbu)
            logic_names.append(name)
            logic_points.append(((x0 + x1) / 2, (y0 + y1) / 2))
    for name in repeated[:10]:
        fail("component %s appears more than once" % name)
    if len(repeated) > 10:
        fail("%d more repeated component names" % (len(repeated) - 10))
    for master, count in sorted(unsized.items()):
        fail("%d components of %s, a master the kit's LEFs do not size" % (count, master))
    if unplaced:
        fail("%d logic cells are not placed" % unplaced)
    if not logic_points:
        fail("the layout holds no placed logic cells")

    # spares by group and type
    counts = {kind: [0, 0.0] for kind in list(SPARE_TYPES) + ["other"]}
    astray = {}
    unplanned = {}
    farthest_spare = (0.0, None)
    centres_by_type = {kind: [] for kind in SPARE_TYPES}
    unused_by_type = {kind: [] for kind in SPARE_TYPES}
    used_by_type = {kind: 0 for kind in SPARE_TYPES}
    used_groups = set()
    for name, component in sorted(spares.items()):
        _, master, status, x, y, _ = component
        match = SPARE_NAME.match(name)
        kind = match.group(2) if match else None
        counts[kind if kind in SPARE_TYPES else "other"][0] += 1
        counts[kind if kind in SPARE_TYPES else "other"][1] += sizes[master][0] * sizes[master][1]
        if status != "FIXED":
            fail("%s is %s, not FIXED" % (name, status))
        if match is None:
            fail("%s is in no planned group" % name)
            continue
        group = int(match.group(1))
        if group not in targets:
            unplanned.setdefault(match.group(1), []).append(kind)
        if kind not in SPARE_TYPES:
            fail("group %02d holds %s (%s), which is no spare type" % (group, name, master))
        elif master != SPARE_TYPES[kind] + SPARE_FLAVOUR:
            fail("group %02d holds %s as %s, not %s" % (group, name, master, SPARE_TYPES[kind] + SPARE_FLAVOUR))
        if status == "UNPLACED":
            groups.setdefault(group, {})[kind] = None
            continue
        box = footprint(component, sizes, dbu)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        groups.setdefault(group, {})[kind] = box
        if kind in SPARE_TYPES:
            centres_by_type[kind].append((centre, group))
            if name in design["used"]:
                used_by_type[kind] += 1
                used_groups.add(group)
            elif kind not in ("tiehi", "tielo"):
                unused_by_type[kind].append((centre, group))
        if group not in targets:
            continue
        target = targets[group]
        offset = abs(centre[0] - target[0]) + abs(centre[1] - target[1])
        farthest_spare = max(farthest_spare, (offset, name))
        x0, y0, x1, y1 = target[2:]
        if (box[0] < x0 - BOX_TOLERANCE or box[1] < y0 - BOX_TOLERANCE or
                box[2] > x1 + BOX_TOLERANCE or box[3] > y1 + BOX_TOLERANCE):
            astray.setdefault(group, []).append("%s at (%.3f, %.3f)" % (name, box[0], box[1]))
    for group, kinds in sorted(unplanned.items()):
        fail("group %s is not planned, it holds %d spares (%s)" % (group, len(kinds), ", ".join(kinds)))
    for group in sorted(targets):
        held = groups.get(group)
        if not held:
            fail("group %02d is missing" % group)
            continue
        lacking = [kind for kind in SPARE_TYPES if kind not in held]
        if lacking:
            fail("group %02d is incomplete, it lacks %s" % (group, ", ".join(lacking)))
        if group in astray:
            fail("group %02d has spares outside its planned place (%.3f, %.3f) to (%.3f, %.3f): %s" %
                 ((group,) + targets[group][2:] + (", ".join(astray[group]),)))

    # group centres on the bounding box of their placed cells
    centres = []
    for group in sorted(groups):
        boxes = [box for box in groups[group].values() if box]
        if boxes:
            centres.append((group, ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                                    (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)))

    # counts and areas
    lines.append("spare cells of %s, planned in %s" % (args.def_file, args.plan))
    lines.append("")
    lines.append("%-8s %-22s %7s %12s" % ("type", "master", "count", "area (um2)"))
    for kind, (count, area) in counts.items():
        if kind == "other" and count == 0:
            continue
        master = SPARE_TYPES[kind] + SPARE_FLAVOUR if kind in SPARE_TYPES else "-"
        lines.append("%-8s %-22s %7d %12.3f" % (kind, master, count, area))
    lines.append("%-8s %-22s %7d %12.3f" % ("total", "", len(spares), areas["spare"]))
    lines.append("")
    share = 100.0 * areas["spare"] / areas["cell"] if areas["cell"] else 0.0
    lines.append("%-34s %12s" % ("area", "um2"))
    lines.append("%-34s %12.3f" % ("cells (without taps, fill, decaps)", areas["cell"]))
    lines.append("%-34s %12.3f  %.2f%% of the cell area" % ("spare cells", areas["spare"], share))
    lines.append("%-34s %12.3f" % ("tie cells outside the spares", areas["tie"]))
    lines.append("%-34s %12.3f" % ("logic cells", areas["logic"]))
    lines.append("")
    lines.append("distances in um are Manhattan, between the centres of cells and groups")
    lines.append("groups: %d in the layout, %d planned, %d logic cells" % (len(groups), len(targets), len(logic_points)))
    offsets = [(abs(x - targets[group][0]) + abs(y - targets[group][1]), group) for group, (x, y) in centres if group in targets]
    if offsets:
        offset, group = max(offsets)
        lines.append("largest offset of a group centre from its target: %.2f um (g%02d)" % (offset, group))
    if farthest_spare[1]:
        lines.append("largest offset of a spare from its group's grid point: %.2f um (%s)" %
                     (farthest_spare[0], farthest_spare[1]))
    lines.append("")

    # largest distances from the logic cells
    worst_group = None
    if logic_points:
        points = numpy.array(logic_points)
        lines.append("largest distance from a logic cell")
        lines.append("%-8s %10s  %-20s %-8s %s" % ("to", "um", "logic cell at", "nearest", "logic cell"))
        rows = [("group", [centre for _, centre in centres], ["g%02d" % group for group, _ in centres])]
        for kind, found in centres_by_type.items():
            rows.append((kind, [centre for centre, _ in found], ["g%02d" % group for _, group in found]))
        for kind, found, labels in rows:
            if not found:
                lines.append("%-8s %10s" % (kind, "none"))
                continue
            distance, index, nearest = farthest(points, numpy.array(found))
            x, y = logic_points[index]
            lines.append("%-8s %10.2f  %-20s %-8s %s" % (kind, distance, "(%.3f, %.3f)" % (x, y), labels[nearest], logic_names[index]))
            if kind == "group":
                worst_group = distance
        if worst_group is None:
            fail("no spare group stands in the layout")
        elif worst_group > GROUP_REACH:
            fail("a logic cell lies %.2f um from the nearest group, more than %.0f um" % (worst_group, GROUP_REACH))
        lines.append("")

        # what a later change can still use
        lines.append("spares used: %d, in %d groups (%s)" % (sum(used_by_type.values()), len(used_groups),
                     " ".join("g%02d" % group for group in sorted(used_groups)) or "none"))
        lines.append("largest distance from a logic cell to a group with the type unused")
        lines.append("%-8s %5s %5s %10s  %-20s %-8s %s" % ("type", "used", "left", "um", "logic cell at", "nearest", "logic cell"))
        for kind in SPARE_TYPES:
            if kind in ("tiehi", "tielo"):
                continue
            found = unused_by_type[kind]
            if not found:
                lines.append("%-8s %5d %5d %10s" % (kind, used_by_type[kind], 0, "none"))
                continue
            distance, index, nearest = farthest(points, numpy.array([centre for centre, _ in found]))
            x, y = logic_points[index]
            lines.append("%-8s %5d %5d %10.2f  %-20s %-8s %s" % (kind, used_by_type[kind], len(found), distance,
                         "(%.3f, %.3f)" % (x, y), "g%02d" % found[nearest][1], logic_names[index]))
        lines.append("")
    return {"groups": len(groups), "planned": len(targets), "spares": len(spares), "reach": worst_group}


def main():
    parser = argparse.ArgumentParser(description="spare cell report of a layout")
    parser.add_argument("def_file", metavar="def", help="final layout")
    parser.add_argument("--plan", required=True, help="spare group plan of the flow")
    parser.add_argument("--out", help="copy of the report")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    args = parser.parse_args()

    cells = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    if not cells:
        fail("no cell LEFs under %s" % args.platform)
    # each macro from the kit's LEF named after its master
    args.macro_lefs = macro_lefs(args.platform, def_masters(args.def_file)) if os.path.isfile(args.def_file) else []
    args.lefs = cells + args.macro_lefs

    lines = []
    summary = report(args, lines)
    for message in failures[:SHOWN_FAILURES]:
        lines.append("FAIL: " + message)
    if len(failures) > SHOWN_FAILURES:
        lines.append("FAIL: %d more" % (len(failures) - SHOWN_FAILURES))
    verdict = "FAIL" if failures else "PASS"
    if summary is None:
        lines.append("SPARES layout not read: FAIL")
    else:
        reach = "none" if summary["reach"] is None else "%.2f um" % summary["reach"]
        lines.append("SPARES %d groups of %d planned, %d cells, farthest logic cell from a group %s (limit %.0f um): %s" %
                     (summary["groups"], summary["planned"], summary["spares"], reach, GROUP_REACH, verdict))

    print("\n".join(lines))
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
