#!/usr/bin/env python3
"""Split of the sign-off's power at the workload, from its per-instance table.

Reads the instances table of a sign-off run (build/signoff/NAME/power/instances.tsv, in watts) and
prints, in mW, the power of the macros by their Liberty, the flops, the clock network (clock gates and
the tree's buffers), and the other logic, with each part's leakage, and the leakage of each threshold
flavour. The sign-off adds the specification's power per macro to this sum; that part is not in the
table. A row that cannot be read stops the report.
"""
import argparse
import collections
import csv
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
CLOCK_PREFIXES = ("clkbuf", "clkload", "clkinv")


def part_of(instance, cell):
    if cell.startswith("fakeram"):
        return "macros (Liberty)"
    if cell.startswith(("DFF", "SDF", "ASYNC")):
        return "flops"
    if cell.startswith("ICG") or instance.startswith(CLOCK_PREFIXES) or "sram_clk" in instance:
        return "clock network"
    return "other logic"


def flavour_of(cell):
    if cell.startswith("fakeram"):
        return "macros"
    for suffix, name in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if cell.endswith(suffix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table", help="the sign-off's power/instances.tsv")
    args = parser.parse_args()
    total = collections.Counter()
    leakage = collections.Counter()
    flavour_leakage = collections.Counter()
    flavour_count = collections.Counter()
    with open(args.table) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if tuple(reader.fieldnames or ()) != COLUMNS:
            sys.exit("power_split: %s has columns %s, not %s" % (args.table, reader.fieldnames, COLUMNS))
        rows = 0
        for row in reader:
            try:
                power = float(row["total_w"])
                leak = float(row["leakage_w"])
            except (TypeError, ValueError):
                sys.exit("power_split: unreadable row %d of %s: %r" % (rows + 2, args.table, row))
            flavour = flavour_of(row["cell"])
            if flavour is None:
                sys.exit("power_split: cell %s of %s has no known flavour" % (row["cell"], row["instance"]))
            part = part_of(row["instance"], row["cell"])
            total[part] += power
            leakage[part] += leak
            flavour_leakage[flavour] += leak
            if not row["cell"].startswith(("TAP", "FILLER", "DECAP")):
                flavour_count[flavour] += 1
            rows += 1
    if rows == 0:
        sys.exit("power_split: %s has no rows" % args.table)
    print("%-20s %10s %10s" % ("part", "power_mW", "leakage_mW"))
    for part in ("macros (Liberty)", "flops", "clock network", "other logic"):
        print("%-20s %10.3f %10.4f" % (part, total[part] * 1e3, leakage[part] * 1e3))
    print("%-20s %10.3f %10.4f" % ("in all", sum(total.values()) * 1e3, sum(leakage.values()) * 1e3))
    for flavour in ("LVT", "SLVT", "RVT", "macros"):
        print("leakage %-12s %10.4f mW over %d instances" % (flavour, flavour_leakage[flavour] * 1e3,
                                                            flavour_count[flavour]))


if __name__ == "__main__":
    main()
