#!/usr/bin/env python3
import argparse
import csv
import re
import sys

SPARE = re.compile(r"^spare_g(\d+)_(\w+)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
TIES = ("tiehi", "tielo")


def main():
    parser = argparse.ArgumentParser(description="table of the spare cells of a layout")
    parser.add_argument("def_file")
    parser.add_argument("table")
    args = parser.parse_args()

    dbu = None
    spares = {}
    pins = {}
    section = None
    net = None
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components" and SPARE.match(line.split()[1] if line.strip().startswith("-") else ""):
                match = COMPONENT.match(line)
                if not match:
                    sys.exit("spare_table: unparsed component line: " + line.strip())
                name, master, status, x, y, orient = match.groups()
                spares[name] = (master, status, int(x), int(y), orient)
            elif section == "nets":
                if line.lstrip().startswith("- "):
                    net = line.split()[1]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    if inst.startswith("spare_"):
                        pins.setdefault(inst, []).append((pin, net))
    if dbu is None or not spares:
        sys.exit("spare_table: no units or no spare cells in " + args.def_file)

    used = 0
    with open(args.table, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "instance", "cell", "x_um", "y_um", "orient", "status", "use", "pins"])
        for name in sorted(spares, key=lambda item: (int(SPARE.match(item).group(1)), item)):
            master, status, x, y, orient = spares[name]
            group, kind = SPARE.match(name).groups()
            connected = sorted(pins.get(name, []))
            group_ties = ("spare_g%s_hi" % group, "spare_g%s_lo" % group)
            signal = [(pin, net) for pin, net in connected if net not in group_ties and pin != "CLK"]
            if kind in TIES:
                use = "tie"
            elif signal:
                use = "used"
                used += 1
            else:
                use = "free"
            writer.writerow([group, name, master, "%.3f" % (x / dbu), "%.3f" % (y / dbu), orient, status, use,
                             " ".join("%s=%s" % item for item in connected)])
    print("spare_table: %d spare cells, %d used, in %s" % (len(spares), used, args.table))


if __name__ == "__main__":
    main()
