#!/usr/bin/env python3
import argparse
import csv
import re
import sys

SHOWN_FAILURES = 40


def read_pins(path):
    """units and the signal pins of a DEF in their order, each as name, layer, box, location and orientation"""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        sys.exit(f"pins_check: no units or no PINS section in {path}")
    pins = []
    for statement in re.split(r"\n\s*- ", "\n" + section.group(2))[1:]:
        name = statement.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        pins.append({
            "name": name,
            "shapes": [(layer, tuple(int(v) for v in box)) for layer, *box in shapes],
            "location": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        })
    return int(units.group(1)), pins


def read_table(path, units):
    """the signal pins of a pin table (flow/pin_table.py --shapes, flow/pin_spans.py), in DEF terms"""
    lines = [line for line in open(path) if not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    if not rows or not {"pin", "edge", "layer", "x_um", "y_um", "x0_um", "y0_um", "x1_um", "y1_um"} <= set(rows[0]):
        sys.exit(f"pins_check: {path} is no pin table with shapes")
    to_units = lambda value: int(round(float(value) * units))
    return [{
        "name": row["pin"],
        "edge": row["edge"],
        "shapes": [(row["layer"], tuple(to_units(row[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um")))],
        "location": (to_units(row["x_um"]), to_units(row["y_um"])),
        "orient": "N",
    } for row in rows]


def main():
    parser = argparse.ArgumentParser(description="signal pins of a layout against those of a reference layout or pin table")
    parser.add_argument("def_file", metavar="def", help="layout whose pins are checked")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--reference", help="layout that gives the pins")
    source.add_argument("--table", help="pin table that gives the pins")
    args = parser.parse_args()

    units, pins = read_pins(args.def_file)
    failures = []
    if args.reference:
        reference_units, reference = read_pins(args.reference)
        if units != reference_units:
            failures.append(f"units are {units} per um, the reference has {reference_units}")
    else:
        reference = read_table(args.table, units)

    names = [pin["name"] for pin in pins]
    reference_names = [pin["name"] for pin in reference]
    for name in sorted(set(reference_names) - set(names)):
        failures.append(f"pin {name} is missing")
    for name in sorted(set(names) - set(reference_names)):
        failures.append(f"pin {name} is not in the reference")
    common = [name for name in names if name in set(reference_names)]
    if args.reference and common != [name for name in reference_names if name in set(names)]:
        failures.append("the pins are listed in another order than in the reference")

    by_name = {pin["name"]: pin for pin in pins}
    for expected in reference:
        pin = by_name.get(expected["name"])
        if pin is None:
            continue
        name = expected["name"]
        if pin["location"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        if pin["location"] != expected["location"]:
            failures.append("pin %s is at (%.3f, %.3f), the reference at (%.3f, %.3f)" % (
                name, *(v / units for v in pin["location"]), *(v / units for v in expected["location"])))
        if pin["orient"] != expected["orient"]:
            failures.append(f"pin {name} is oriented {pin['orient']}, the reference {expected['orient']}")
        if pin["shapes"] != expected["shapes"]:
            failures.append(f"pin {name} has shapes {pin['shapes']}, the reference {expected['shapes']}")

    for message in failures[:SHOWN_FAILURES]:
        print("FAIL: " + message)
    if len(failures) > SHOWN_FAILURES:
        print("FAIL: %d more" % (len(failures) - SHOWN_FAILURES))
    verdict = "FAIL" if failures else "PASS"
    print(f"PINS {len(pins)} signal pins against {len(reference)} of {args.reference or args.table}: {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
