#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

from flow_config import config_value

PORTS = ["desc_data[0]", "desc_valid", "desc_ready", "copy_data[0]", "copy_valid", "copy_ready",
         "credit_queue[0]", "dec_ptr[0]", "dec_ready", "free_ptr[0]", "free_ready", "apb_pwdata[0]",
         "apb_prdata[0]"]
SIDES = {"left": "west", "right": "east", "top": "north", "bottom": "south"}
RESERVED_EVERY = 4

failures = []


def fail(message):
    failures.append(message)
    print(f"VIEWS {message} FAIL")


def dbu(value):
    return int(round(float(value) * 1000))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def read_abstract(path):
    abstract = {"pins": {}, "obstructions": {}}
    pin = None
    layer = None
    in_obs = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            abstract["size"] = (dbu(words[1]), dbu(words[3]))
        elif words[0] == "PIN":
            pin = {"layers": [], "use": "SIGNAL", "direction": None}
            abstract["pins"][words[1]] = pin
        elif words[0] == "END" and pin is not None and len(words) > 1 and not in_obs:
            pin = None
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and in_obs:
            in_obs = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(dbu(value) for value in words[1:5])
            if in_obs:
                abstract["obstructions"].setdefault(layer, []).append(box)
            elif pin is not None:
                pin["layers"].append((layer, box))
    return abstract


def read_layers(path):
    layers = {}
    name = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if len(words) == 2 and words[0] == "LAYER" and ";" not in line:
            name = words[1]
            layers[name] = {}
        elif name and len(words) >= 2 and words[0] in ("WIDTH", "SPACING", "DIRECTION") and words[0] not in layers[name]:
            layers[name][words[0]] = words[1] if words[0] == "DIRECTION" else dbu(words[1])
        elif len(words) >= 2 and words[0] == "END" and words[1] == name:
            name = None
    return layers


def read_def(path):
    design = {"tracks": {}, "pins": {}}
    statement = ""
    in_pins = False
    for line in open(path):
        line = line.strip()
        if line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            design["die"] = tuple(numbers[:4])
        elif line.startswith("TRACKS"):
            words = line.split()
            design["tracks"][(words[-2], words[1])] = (int(words[2]), int(words[4]), int(words[6]))
        elif line.startswith("PINS"):
            in_pins = True
        elif line.startswith("END PINS"):
            break
        elif in_pins:
            statement += " " + line
            if line.endswith(";"):
                read_def_pin(design, statement)
                statement = ""
    return design


def read_def_pin(design, text):
    name = text.split()[1]
    use = re.search(r"\+ USE (\S+)", text)
    place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
    shapes = []
    for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        x, y = int(place.group(2)), int(place.group(3))
        if place.group(4) != "N":
            sys.exit(f"views_check: pin {name} is placed {place.group(4)}, which the check does not turn")
        shapes.append((layer, (x + int(x0), y + int(y0), x + int(x1), y + int(y1))))
    design["pins"][name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}


def planned_sides(path):
    patterns = []
    for side, names in re.findall(r"-region\s+(left|right|top|bottom):\S*\s+-pin_names\s+\[ports_like\s+\$block\s+\{([^}]*)\}\]",
                                  open(path).read()):
        patterns += [(re.compile(re.escape(name).replace(r"\*", ".*") + "$"), SIDES[side]) for name in names.split()]
    return patterns


def edge_of(box, die):
    edges = []
    if box[0] == die[0]:
        edges.append("west")
    if box[2] == die[2]:
        edges.append("east")
    if box[1] == die[1]:
        edges.append("south")
    if box[3] == die[3]:
        edges.append("north")
    return edges


def check_abstract(args):
    abstract = read_abstract(args.lef)
    layers = read_layers(args.tech_lef)
    design = read_def(args.def_file)
    die = design["die"]
    if abstract.get("size") != (die[2] - die[0], die[3] - die[1]):
        fail(f"abstract size {abstract.get('size')} is not the die {die}")

    # reserved tracks, each a wire with the layer's spacing on both sides
    for name in ("M6", "M7"):
        horizontal = layers[name]["DIRECTION"] == "HORIZONTAL"
        start, count, step = design["tracks"][(name, "Y" if horizontal else "X")]
        clear = layers[name]["WIDTH"] // 2 + layers[name]["SPACING"]
        shapes = list(abstract["obstructions"].get(name, []))
        shapes += [box for pin in abstract["pins"].values() for layer, box in pin["layers"] if layer == name]
        blocked = []
        for index in range(0, count, RESERVED_EVERY):
            at = start + index * step
            band = (die[0], at - clear, die[2], at + clear) if horizontal else (at - clear, die[1], at + clear, die[3])
            if any(overlaps(band, box) for box in shapes):
                blocked.append((index, at))
        tracks = (count + RESERVED_EVERY - 1) // RESERVED_EVERY
        for index, at in blocked:
            fail(f"track {name} index {index} at {at / 1000:.3f} um is covered")
        print(f"VIEWS tracks {name}: {tracks - len(blocked)} of {tracks} reserved tracks open "
              f"({len(abstract['obstructions'].get(name, []))} obstruction strips)")

    # signal pins on their planned edge and layer
    patterns = planned_sides(args.pins)
    side_layer = {"west": config_value(args.config, "IO_PLACER_H"), "east": config_value(args.config, "IO_PLACER_H"),
                  "north": config_value(args.config, "IO_PLACER_V"), "south": config_value(args.config, "IO_PLACER_V")}
    by_side = {}
    for name, placed in sorted(design["pins"].items()):
        if placed["use"] in ("POWER", "GROUND"):
            continue
        side = next((side for pattern, side in patterns if pattern.match(name)), None)
        pin = abstract["pins"].get(name)
        if side is None:
            fail(f"pin {name} has no planned edge")
            continue
        if pin is None:
            fail(f"pin {name} is missing from the abstract")
            continue
        faults = []
        if sorted(pin["layers"]) != sorted(placed["shapes"]):
            faults.append("not as placed in the layout")
        for layer, box in pin["layers"]:
            if layer != side_layer[side]:
                faults.append(f"on {layer}, not {side_layer[side]}")
            if side not in edge_of(box, die):
                faults.append(f"on the {'/'.join(edge_of(box, die)) or 'inside'} edge, not {side}")
            if any(overlaps(box, other) for other in abstract["obstructions"].get(layer, [])):
                faults.append(f"under an obstruction on {layer}")
        if faults:
            fail(f"pin {name} " + ", ".join(faults))
        by_side.setdefault(side, []).append(name)
    extra = sorted(set(abstract["pins"]) - set(design["pins"]))
    for name in extra:
        fail(f"pin {name} of the abstract is not in the layout")
    for side in ("west", "east", "north", "south"):
        print(f"VIEWS pins {side}: {len(by_side.get(side, []))} on {side_layer[side]}")

    # supply pins on the M9 straps
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = abstract["pins"].get(name)
        straps = sorted(box for layer, box in design["pins"].get(name, {"shapes": []})["shapes"] if layer == "M9")
        if pin is None or pin["use"] != use or sorted(box for _, box in pin["layers"]) != straps \
                or any(layer != "M9" for layer, _ in pin["layers"]):
            fail(f"supply pin {name} is not USE {use} on the {len(straps)} M9 straps")
        else:
            print(f"VIEWS supply {name}: USE {use} on {len(straps)} M9 straps")


def write_wrapper(netlist, top, cell, path):
    text = open(netlist).read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not match:
        sys.exit(f"views_check: no module {top} in {netlist}")
    declarations = []
    for statement in match.group(2).split(";"):
        port = re.match(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\S+)\s*$", statement)
        if port:
            declarations.append((statement.strip(), port.group(3)))
    names = [name for _, name in declarations]
    with open(path, "w") as handle:
        handle.write(f"module {top}_model ({', '.join(names)});\n")
        for statement, _ in declarations:
            handle.write(f"  {statement};\n")
        handle.write(f"  {cell} u_model ({', '.join(f'.{name}({name})' for name in names)});\n")
        handle.write("endmodule\n")


def interface(port):
    return port.split("_")[0]


def check_models(args):
    os.makedirs(args.work, exist_ok=True)
    wrapper = os.path.join(args.work, "model_wrapper.v")
    write_wrapper(args.netlist, args.top, args.top, wrapper)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "model_check.tcl")

    # four timer sessions side by side, one design and one corner each
    runs = []
    for corner, spef, liberty, libraries in args.corner:
        for design in ("block", "model"):
            environment = dict(os.environ, MODEL_DESIGN=design, MODEL_CORNER=corner, MODEL_LIBS=libraries,
                               MODEL_SDC=args.model_sdc, MODEL_PORTS=" ".join(args.ports),
                               MODEL_NETLIST=args.netlist if design == "block" else wrapper,
                               MODEL_TOP=args.top if design == "block" else f"{args.top}_model",
                               MODEL_SPEF=spef, MODEL_LIBERTY=liberty)
            log = os.path.join(args.work, f"{design}_{corner}.log")
            handle = open(log, "w")
            process = subprocess.Popen(["sh", "-c", f"{args.timer} {script}"], env=environment,
                                       stdout=handle, stderr=subprocess.STDOUT)
            runs.append((corner, design, log, process, handle))
    slacks = {}
    for corner, design, log, process, handle in runs:
        process.wait()
        handle.close()
        for line in open(log):
            words = line.split()
            if len(words) == 5 and words[0] == "SLACK":
                slacks[(design, words[1], words[2], words[3])] = words[4]
        if process.returncode:
            fail(f"timer {design} {corner} stopped with {process.returncode} (log {log})")

    # slack of each port and path type, model against block
    for corner, _, liberty, _ in args.corner:
        worst = {}
        for port in args.ports:
            kinds = sorted({key[3] for key in slacks if key[1] == corner and key[2] == port}) or ["any"]
            for kind in kinds:
                block = slacks.get(("block", corner, port, kind), "missing")
                model = slacks.get(("model", corner, port, kind), "missing")
                item = f"model {corner} {port} {kind}"
                try:
                    difference = float(model) - float(block)
                except ValueError:
                    fail(f"{item} block {block} model {model}: not compared")
                    continue
                line = f"{item} block {float(block):.2f} model {float(model):.2f} difference {difference:+.2f} ps"
                if abs(difference) > args.limit_ps:
                    fail(line)
                else:
                    print(f"VIEWS {line}")
                group = interface(port)
                worst[group] = max(worst.get(group, 0.0), abs(difference))
        summary = ", ".join(f"{group} {value:.2f}" for group, value in worst.items())
        print(f"VIEWS model {corner} largest difference by interface (ps, limit {args.limit_ps:g}): {summary} "
              f"({os.path.basename(liberty)})")


def main():
    parser = argparse.ArgumentParser(description="abstract and timing models of the block against its layout")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--def", dest="def_file", required=True, help="final layout")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--pins", required=True, help="pin constraints of the floorplan")
    parser.add_argument("--config", required=True, help="flow configuration, for the pin layers")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--top", default="perham_repl")
    parser.add_argument("--model-sdc", required=True, help="constraints that wrote the models")
    parser.add_argument("--corner", nargs=4, action="append", required=True,
                        metavar=("NAME", "SPEF", "LIBERTY", "LIBRARIES"),
                        help="corner name, its parasitics, its model and its cell libraries")
    parser.add_argument("--timer", required=True, help="timer command that takes a script")
    parser.add_argument("--work", required=True, help="build folder for the timer runs")
    parser.add_argument("--ports", nargs="*", default=PORTS)
    parser.add_argument("--limit-ps", type=float, default=5.0)
    args = parser.parse_args()

    check_abstract(args)
    check_models(args)
    print(f"VIEWS {len(failures)} faults {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
