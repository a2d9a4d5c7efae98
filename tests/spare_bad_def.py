#!/usr/bin/env python3
import argparse
import re
import sys


def section_bounds(lines, name):
    start = next((i for i, line in enumerate(lines) if line.startswith(name + " ")), None)
    if start is None:
        sys.exit(f"spare_bad_def: no {name} section")
    end = lines.index("END " + name, start)
    return start, end


def drop_statements(lines, start, end, prefix):
    """Lines of a section without the statements whose name starts with prefix, and their count."""
    kept, dropped, skipping = [], 0, False
    for line in lines[start + 1:end]:
        text = line.strip()
        if not skipping and text.startswith("- " + prefix):
            skipping = True
            dropped += 1
        if not skipping:
            kept.append(line)
        elif text.endswith(";"):
            skipping = False
    return kept, dropped


def main():
    parser = argparse.ArgumentParser(description="DEF without one spare group")
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--group", help="group number as named, for example 00; by default the lowest in the layout")
    args = parser.parse_args()

    lines = open(args.source).read().split("\n")
    start, end = section_bounds(lines, "COMPONENTS")
    found = sorted({match.group(1) for line in lines[start + 1:end]
                    for match in [re.match(r"\s*- spare_g(\d+)_", line)] if match}, key=int)
    if args.group is None:
        if not found:
            sys.exit("spare_bad_def: the layout has no spare groups")
        args.group = found[0]
    if args.group not in found:
        sys.exit(f"spare_bad_def: no group {args.group} in {args.source}")
    prefix = f"spare_g{args.group}_"

    # components
    kept, components = drop_statements(lines, start, end, prefix)
    declared = int(lines[start].split()[1])
    lines[start:end] = [f"COMPONENTS {declared - components} ;"] + kept

    # the group's own nets, then its pins on other nets
    start, end = section_bounds(lines, "NETS")
    kept, nets = drop_statements(lines, start, end, prefix)
    reference = re.compile(r"\( " + re.escape(prefix) + r"\S+ \S+ \) ?")
    references = 0
    for index, line in enumerate(kept):
        if prefix in line:
            kept[index], count = reference.subn("", line)
            references += count
    declared = int(lines[start].split()[1])
    lines[start:end] = [f"NETS {declared - nets} ;"] + kept

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"spare_bad_def: group {args.group} removed, {components} components, {nets} nets, "
          f"{references} pins on other nets")


if __name__ == "__main__":
    main()
