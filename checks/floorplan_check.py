#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from flow_config import config_value
from lef_sizes import def_masters, macro_lefs, read_lef_sizes

ROW_HEIGHT = 0.27
HALO = 2.0
SPARE_PREFIX = "spare_"
BASE_DESIGN = "perham_repl"

# each block's own figures
# outline: "base" holds the core and die to release 1.2's (the flow configuration of the base),
# "own" to the block's own flow configuration, with the die at most die_max_um2. utilization: the
# starting utilization on the plan's basis, a band or a ceiling. aspect: the core's west-to-east
# over south-to-north ratio and its tolerance. west_band, channel_1, channel_2, level2_gap and
# east_strip: least and greatest widths in um (None: not held). Release 1.2's blocks keep the figures
# that they were laid out with. The second footprint of the derivative takes its least widths from
# the band budget of run r34 (the width at which each band holds the cells that it held in release
# 1.5.1's placement at the footprint's placement density of 0.70), rounded up to 0.1 um, and keeps
# the channels' greatest width of 20 um. The derivative's ceiling of 56.5% is the plan's (review row
# R35).
BLOCKS = {
    "perham_repl": {"outline": "base", "utilization": (52.5, 53.5), "aspect": (1.6, 0.02), "west_band": (None, None),
                    "channel_1": (16.0, 20.0), "channel_2": (16.0, 20.0), "level2_gap": (None, None), "east_strip": (26.0, None)},
    "perham_repl_b8": {"outline": "base", "utilization": (None, 56.5), "aspect": (1.6, 0.02), "west_band": (None, None),
                       "channel_1": (16.0, 20.0), "channel_2": (16.0, 20.0), "level2_gap": (None, None), "east_strip": (26.0, None)},
    "perham_repl_b8s": {"outline": "own", "die_max_um2": 26000.0, "utilization": (None, 64.0), "aspect": (1.6, 0.01),
                        "west_band": (15.7, None), "channel_1": (13.7, 20.0), "channel_2": (15.3, 20.0),
                        "level2_gap": (11.6, None), "east_strip": (20.5, None)},
}

# plan orientations in DEF terms: MY is FN, R180 is S, MX is FS
ORIENTATIONS = {
    "u_entry_mem0": "S", "u_entry_mem1": "FN",
    "u_copy_mem0": "FN", "u_copy_mem1": "N",
}

# count banks in facing pairs of columns, four banks to a pair: the upper and lower bank of the
# west column, then of the east column
BANK_ORIENTATIONS = ("S", "FN", "FS", "N")
BANK_CHANNELS = {"fakeram_256x64": (16.0, 20.0), "fakeram7_256x32": (14.0, 16.0)}

SIDES = {"desc_": "west", "copy_": "east", "credit_": "east", "dec_": "north", "free_": "north",
         "apb_": "south", "core_": "south", "scan_": "south"}

failures = []


def fail(message):
    failures.append(message)


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special": []}
    section = None
    statement = ""
    for line in open(path):
        line = line.strip()
        if line.startswith("UNITS DISTANCE MICRONS"):
            design["dbu"] = float(line.split()[3])
        elif line.startswith("DESIGN "):
            design["design"] = line.split()[1]
        elif line.startswith("DIEAREA"):
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            design["die"] = numbers
        elif line.startswith("ROW "):
            words = line.split()
            design["rows"].append((float(words[3]), float(words[4])))
        elif re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) ", line):
            section = line.split()[0]
        elif line.startswith("END ") and line.split()[1] == section:
            section = None
        elif section:
            statement += " " + line
            if line.endswith(";"):
                parse_statement(design, section, statement.strip())
                statement = ""
    return design


def parse_statement(design, section, text):
    if not text.startswith("-"):
        return
    words = text.split()
    name = words[1]
    if section == "COMPONENTS":
        placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
        location = (float(placed.group(2)), float(placed.group(3)), placed.group(4)) if placed else None
        design["components"][name] = (words[2], location)
    elif section == "PINS":
        layer = re.search(r"\+ LAYER (\S+)", text)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        net = re.search(r"\+ NET (\S+)", text)
        design["pins"][name] = (layer.group(1) if layer else None,
                                (float(placed.group(2)), float(placed.group(3))) if placed else None,
                                net.group(1) if net else name)
    elif section == "NETS":
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text)
    elif section == "SPECIALNETS":
        for layer, width, points in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) (?:\+ SHAPE \S+ )?((?:\( [-\d* ]+ \) ?)+)", text):
            design["special"].append((name, layer, points))


def through_buffers(design, pins_of, net, enter, leave):
    """Pin names met on a net and behind buffers and inverters (enter, leave: their pins)."""
    found = set()
    for _ in range(8):
        if net is None:
            break
        following = None
        for inst, pin in design["nets"].get(net, []):
            master = design["components"].get(inst, ("",))[0]
            if master.startswith(("BUF", "INV", "HB")) and pin == enter:
                following = pins_of.get(inst, {}).get(leave)
            else:
                found.add(pin)
        net = following
    return found


def macro_key(name):
    for key in ORIENTATIONS:
        if re.search(r"(^|[./\\])%s([./\\]|$)" % key, name):
            return key
    bank = re.search(r"(^|[./\\])(u_count_bank\d+)([./\\]|$)", name)
    return bank.group(2) if bank else None


def bank_index(key):
    return int(key[len("u_count_bank"):])


def check_config(config):
    low = config_value(config, "MIN_ROUTING_LAYER")
    high = config_value(config, "MAX_ROUTING_LAYER")
    if high != "M7":
        fail("signal routing must end on M7, the flow sets MAX_ROUTING_LAYER = %s" % high)
    if low not in ("M1", "M2"):
        fail("signal routing must start on M1 or M2, the flow sets MIN_ROUTING_LAYER = %s" % low)
    for name in ("IO_PLACER_H", "IO_PLACER_V"):
        layer = config_value(config, name)
        if layer is None or int(layer[1:]) > 7:
            fail("%s = %s puts pins above M7" % (name, layer))
    if config_value(config, "START_UTILIZATION") != "53":
        fail("the starting utilization in the flow is not 53%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--outline", required=True, help="outline report of the floorplan stage")
    parser.add_argument("--chains", required=True, help="scan chain report of placement")
    parser.add_argument("--config", required=True, help="flow configuration")
    parser.add_argument("--base-config", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "config.mk"),
                        help="flow configuration of release 1.2, whose outline every block keeps")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    args = parser.parse_args()

    check_config(args.config)

    # cells, and each macro from the kit's LEF named after its master
    masters = def_masters(args.floorplan) | def_masters(args.placed)
    macro_paths = macro_lefs(args.platform, masters)
    macro_masters = set(read_lef_sizes(macro_paths))
    lefs = glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")) + macro_paths
    sizes = read_lef_sizes(lefs)

    floorplan = read_def(args.floorplan)
    design = floorplan.get("design")
    if design not in BLOCKS:
        fail("block %s has no figures in this check" % design)
        design = BASE_DESIGN
    figures = BLOCKS[design]

    outline = dict(line.split(None, 1) for line in open(args.outline) if line.strip())
    core = [float(v) for v in outline["core_area"].split()]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    aspect = core_width / core_height
    target, tolerance = figures["aspect"]
    if abs(aspect - target) > tolerance * (target if figures["outline"] == "own" else 1.0):
        fail("core aspect is %.4f, not %.1f within %s with the long side west to east" % (
            aspect, target, "%.0f%%" % (100 * tolerance) if figures["outline"] == "own" else "%.2f" % tolerance))
    given_config = args.base_config if figures["outline"] == "base" else args.config
    source = "release 1.2" if figures["outline"] == "base" else "the flow configuration"
    for name in ("CORE_AREA", "DIE_AREA"):
        frozen = [float(v) for v in (config_value(given_config, name) or "").split()]
        given = [float(v) for v in outline[name.lower()].split()]
        if len(frozen) != 4 or any(abs(a - b) > 1e-3 for a, b in zip(frozen, given)):
            fail("%s is %s, %s has %s" % (name.lower(), " ".join("%.3f" % v for v in given), source,
                                         " ".join("%.3f" % v for v in frozen)))
    die_box = [float(v) for v in outline["die_area"].split()]
    die_area = (die_box[2] - die_box[0]) * (die_box[3] - die_box[1])
    if "die_max_um2" in figures and die_area > figures["die_max_um2"] + 1e-6:
        fail("die is %.1f um2, over %.0f um2" % (die_area, figures["die_max_um2"]))

    # utilization on the plan's basis, at the floorplan stage
    # The 53% band is that of the base, whose outline it set. A block built to stand in for the
    # base keeps that outline and is held to a ceiling instead, as is a footprint set by its die.
    used = sum(sizes[master][0] * sizes[master][1] for master, _ in floorplan["components"].values() if master in sizes)
    utilization = 100.0 * used / (core_width * core_height)
    low, high = figures["utilization"]
    if low is not None:
        rule = "the %.0f%% band of %s" % ((low + high) / 2, design)
        if not low <= utilization <= high:
            fail("starting utilization is %.2f%%, not %.0f%%" % (utilization, (low + high) / 2))
    else:
        rule = "at most %g%% for %s, the 53%% band being the base's alone" % (high, design)
        if utilization > high:
            fail("starting utilization is %.2f%%, over %g%%" % (utilization, high))

    placed = read_def(args.placed)
    dbu = placed["dbu"]

    # macros
    macros = {}
    bank_masters = set()
    for name, (master, location) in placed["components"].items():
        if master in macro_masters:
            key = macro_key(name)
            if key is None:
                fail("macro %s has no place in the plan" % name)
                continue
            x, y, orient = location[0] / dbu, location[1] / dbu, location[2]
            w, h = sizes[master]
            macros[key] = (x, y, x + w, y + h, orient)
            if key in ORIENTATIONS:
                planned = ORIENTATIONS[key]
            else:
                planned = BANK_ORIENTATIONS[bank_index(key) % 4]
                bank_masters.add(master)
            if orient != planned:
                fail("%s is placed %s, the plan has %s" % (key, orient, planned))
            if x < core[0] - 1e-3 or y < core[1] - 1e-3 or x + w > core[2] + 1e-3 or y + h > core[3] + 1e-3:
                fail("%s lies outside the core" % key)
    banks = sorted((key for key in macros if key not in ORIENTATIONS), key=bank_index)
    known = False
    if len(banks) not in (4, 8) or [bank_index(key) for key in banks] != list(range(len(banks))):
        fail("count banks found: %s, not 4 or 8 numbered from 0" % ", ".join(banks))
    elif len(bank_masters) != 1 or next(iter(bank_masters)) not in BANK_CHANNELS:
        fail("count banks of %s, which the plan gives no channel" % ", ".join(sorted(bank_masters)))
    elif len(macros) != len(ORIENTATIONS) + len(banks) or set(ORIENTATIONS) - set(macros):
        fail("%d macros were found, the plan has %d" % (len(macros), len(ORIENTATIONS) + len(banks)))
    else:
        known = True
    if known:
        bank_channel = BANK_CHANNELS[next(iter(bank_masters))]
        for key in ("u_entry_mem1", "u_copy_mem0", "u_copy_mem1"):
            if macros[key][1] - core[1] > ROW_HEIGHT:
                fail("%s is not flush with the south edge" % key)
        for key in banks[0::2]:
            if core[3] - macros[key][3] > ROW_HEIGHT:
                fail("%s is not flush with the north edge" % key)
        channels = [("u_entry_mem1", "u_copy_mem0", figures["channel_1"]), ("u_copy_mem0", "u_copy_mem1", figures["channel_2"]),
                    ("u_copy_mem1", banks[0], figures["level2_gap"])]
        for first in range(0, len(banks), 4):
            west_upper, west_lower, east_upper, east_lower = banks[first:first + 4]
            channels += [(west_upper, east_upper, bank_channel), (west_lower, east_lower, bank_channel)]
            for upper, lower in ((west_upper, west_lower), (east_upper, east_lower)):
                if abs(macros[upper][0] - macros[lower][0]) > 1e-3 or abs(macros[upper][1] - macros[lower][3]) > ROW_HEIGHT:
                    fail("%s does not stand on %s in one column" % (upper, lower))
            # the next pair stands back to back with this one, with no row of cells between
            if first + 4 < len(banks):
                gap = macros[banks[first + 4]][0] - macros[east_upper][2]
                if not -1e-3 <= gap <= 2 * HALO + 1e-3:
                    fail("%s and %s are %.2f um apart, not back to back" % (east_upper, banks[first + 4], gap))
        for left, right, (low, high) in channels:
            channel = macros[right][0] - macros[left][2]
            if low is not None and channel < low - 1e-3 or high is not None and channel > high + 1e-3:
                fail("channel between %s and %s is %.2f um, not %s to %s um" % (
                    left, right, channel, "-" if low is None else "%.1f" % low, "-" if high is None else "%.1f" % high))
        widths = {"west_band": macros["u_entry_mem1"][0] - core[0], "east_strip": core[2] - max(m[2] for m in macros.values())}
        for name, width in widths.items():
            low, high = figures[name]
            if low is not None and width < low - 1e-3 or high is not None and width > high + 1e-3:
                fail("the %s is %.2f um wide, not %s to %s um" % (name.replace("_", " "), width,
                     "-" if low is None else "%.1f" % low, "-" if high is None else "%.1f" % high))

    # halos: no standard cell within 2 um of a macro
    for name, (master, location) in placed["components"].items():
        if master in macro_masters or location is None or master not in sizes:
            continue
        x, y = location[0] / dbu, location[1] / dbu
        w, h = sizes[master]
        for key, (mx0, my0, mx1, my1, _) in macros.items():
            if x < mx1 + HALO - 1e-3 and x + w > mx0 - HALO + 1e-3 and y < my1 + HALO - 1e-3 and y + h > my0 - HALO + 1e-3:
                fail("cell %s lies inside the halo of %s" % (name, key))
                break

    # pin sides
    die = [v / dbu for v in placed["die"]]
    for pin, (layer, point, _) in placed["pins"].items():
        prefix = next((p for p in SIDES if pin.startswith(p)), None)
        if prefix is None:
            continue
        if point is None:
            fail("pin %s is not placed" % pin)
            continue
        x, y = point[0] / dbu, point[1] / dbu
        side = min((("west", x - die[0]), ("east", die[2] - x), ("south", y - die[1]), ("north", die[3] - y)), key=lambda item: item[1])[0]
        if side != SIDES[prefix]:
            fail("pin %s is on the %s edge, the plan puts %s* on the %s" % (pin, side, prefix, SIDES[prefix]))
        if layer and int(layer[1:]) > 7:
            fail("pin %s is on %s" % (pin, layer))

    # supply on M8 and M9 only above M5, M9 straps as pins
    for net, layer, points in placed["special"]:
        if layer in ("M6", "M7"):
            corners = [int(v) for v in re.findall(r"-?\d+", points)]
            if len(corners) >= 4:
                length = max(abs(corners[2] - corners[0]), abs(corners[3] - corners[1])) / dbu
                if length > 1.0:
                    fail("supply %s has a %.1f um strap on %s" % (net, length, layer))
                    break
    supply_pins = [layer for pin, (layer, _, net) in placed["pins"].items() if net in ("VDD", "VSS")]
    if not supply_pins or any(layer != "M9" for layer in supply_pins):
        fail("supply pins are on %s, not on M9" % sorted(set(supply_pins)))

    # scan chains
    chains = [line.split() for line in open(args.chains) if line.startswith("chain")]
    domains = [chain[2] for chain in chains]
    if domains.count("core_clk") != 7 or domains.count("apb_clk") != 1 or len(chains) != 8:
        fail("chains by domain are %s, not 7 core_clk and 1 apb_clk" % domains)
    pins_of = {}
    for net, connections in placed["nets"].items():
        for inst, pin in connections:
            pins_of.setdefault(inst, {})[pin] = net
    for index, chain in enumerate(chains):
        if chain[1] != str(index):
            fail("chain %s is out of order" % chain[1])
        scan_in = "scan_in[%d]" % index
        scan_out = "scan_out[%d]" % index
        if "SI" not in through_buffers(placed, pins_of, placed["pins"].get(scan_in, (None, None, None))[2], "A", "Y"):
            fail("%s reaches no scan input" % scan_in)
        if "QN" not in through_buffers(placed, pins_of, placed["pins"].get(scan_out, (None, None, None))[2], "Y", "A"):
            fail("%s is driven by no flop" % scan_out)
    scan_flops = sum(int(chain[3]) for chain in chains)
    # spare flops stay off the chains
    masters = [master for name, (master, _) in placed["components"].items() if not name.startswith(SPARE_PREFIX)]
    spare_flops = sum(1 for name, (master, _) in placed["components"].items()
                      if name.startswith(SPARE_PREFIX) and master.startswith("SDF"))
    swapped = sum(1 for master in masters if master.startswith("SDF"))
    plain = sum(1 for master in masters if re.match(r"^DFF", master))
    if scan_flops != swapped:
        fail("chains hold %d flops, the layout has %d scan flops" % (scan_flops, swapped))
    if plain != 16:
        fail("%d flops are outside the chains, the plan has the 16 reset synchronizer flops" % plain)

    print("utilization %.2f%% on the plan's basis (%s), core %.3f x %.3f um (aspect %.4f), die %.1f um2, %d macros, "
          "%d chains of %d flops, %d spare flops left out" % (utilization, rule, core_width, core_height, aspect, die_area,
                                                              len(macros), len(chains), scan_flops, spare_flops))
    if failures:
        for message in failures[:40]:
            print("FAIL: " + message)
        if len(failures) > 40:
            print("FAIL: %d more" % (len(failures) - 40))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
