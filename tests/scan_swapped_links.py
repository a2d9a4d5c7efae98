#!/usr/bin/env python3
"""Swap the scan inputs of two scan flops of a block netlist, far apart in the netlist's order.

The bad input of the scan shift check on a real netlist: both chains through the two flops then
shift each other's bits, which the flush must see.
"""
import argparse
import re
import sys

FLOP = re.compile(r"^(\s*SDF\w+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\()(.*)$", re.S)
SI = re.compile(r"\.SI\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    statements = open(args.netlist).read().split(";")
    flops = []
    for index, statement in enumerate(statements):
        match = FLOP.match(statement)
        if not match or match.group(2).lstrip("\\").startswith("spare_"):
            continue
        si = SI.search(statement)
        if si and not re.match(r"^\d+'b[01]$", si.group(1)):
            flops.append((index, match.group(2), si.group(1)))
    if len(flops) < 4:
        sys.exit(f"scan_swapped_links: {len(flops)} scan flops with a scan input in {args.netlist}")
    first = flops[len(flops) // 4]
    second = flops[3 * len(flops) // 4]
    if first[2] == second[2]:
        sys.exit("scan_swapped_links: the two flops share their scan input")
    for index, net in ((first[0], second[2]), (second[0], first[2])):
        statements[index] = SI.sub(lambda m: f".SI({net})", statements[index], count=1)
    open(args.output, "w").write(";".join(statements))
    print(f"scan_swapped_links: {first[1]} takes {second[2]}, {second[1]} takes {first[2]}")


if __name__ == "__main__":
    main()
