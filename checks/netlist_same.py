#!/usr/bin/env python3
"""Two synthesized netlists compared statement by statement, with module names mapped.

Comments (the synthesis header names its sources' digest, which a renamed source changes) and
blank lines are left out; every other line must be equal, in order, once each name of --map is
replaced as a whole word in the first netlist.
"""
import argparse
import re
import sys

SHOWN = 20


def statements(path, mapping):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    lines = []
    for number, line in enumerate(text.split("\n"), 1):
        line = re.sub(r"//.*", "", line).rstrip()
        if not line.strip():
            continue
        for old, new in mapping:
            line = re.sub(r"\b%s\b" % re.escape(old), new, line)
        lines.append((number, line))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("reference", help="netlist that the other must equal")
    parser.add_argument("netlist")
    parser.add_argument("--map", action="append", default=[], metavar="OLD=NEW", help="module name of the reference and its name in the netlist")
    args = parser.parse_args()
    mapping = [tuple(item.split("=", 1)) for item in args.map]
    if any(len(pair) != 2 or not all(pair) for pair in mapping):
        sys.exit("netlist_same: --map takes OLD=NEW")

    reference = statements(args.reference, mapping)
    netlist = statements(args.netlist, [])
    if not reference or not netlist:
        print("FAIL: an empty netlist (%d and %d statements)" % (len(reference), len(netlist)))
        return 1
    for old, new in mapping:
        if not any(re.match(r"\s*module %s\b" % re.escape(new), line) for _, line in netlist):
            print("FAIL: the netlist has no module %s" % new)
            return 1
    failures = []
    for (ref_number, ref_line), (number, line) in zip(reference, netlist):
        if ref_line != line:
            failures.append("line %d of %s reads '%s', line %d of %s '%s'" % (
                number, args.netlist, line.strip()[:120], ref_number, args.reference, ref_line.strip()[:120]))
    if len(reference) != len(netlist):
        failures.append("%s has %d statements, %s %d" % (args.netlist, len(netlist), args.reference, len(reference)))
    for message in failures[:SHOWN]:
        print("FAIL: " + message)
    if len(failures) > SHOWN:
        print("FAIL: %d more" % (len(failures) - SHOWN))
    cells = sum(1 for _, line in netlist if re.match(r"\s+[A-Za-z_]\w*\s+\S+\s*\($", line) or re.match(r"\s+[A-Za-z_]\w*\s+\S+\s*\(\.", line))
    verdict = "FAIL" if failures else "PASS"
    print("NETLIST %s against %s with %s mapped, %d lines, %d cell lines: %s" % (
        args.netlist, args.reference, ", ".join("%s=%s" % pair for pair in mapping), len(netlist), cells, verdict))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
