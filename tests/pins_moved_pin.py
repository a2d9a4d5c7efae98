#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="DEF with one signal pin moved along its edge")
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--by", type=int, default=48, help="distance in database units, one M5 track by default")
    args = parser.parse_args()

    text = open(args.source).read()
    start = text.index("\nPINS ")
    end = text.index("END PINS", start)
    statement = re.search(r"\n\s*- %s \+ NET .*?;" % re.escape(args.pin), text[start:end], re.S)
    if not statement:
        sys.exit(f"pins_moved_pin: no pin {args.pin} in {args.source}")
    place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement.group(0))
    edge_is_vertical = "LAYER M4" in statement.group(0)
    x, y = int(place.group(2)), int(place.group(3))
    if edge_is_vertical:
        y += args.by
    else:
        x += args.by
    moved = statement.group(0).replace(place.group(0), f"+ {place.group(1)} ( {x} {y} ) {place.group(4)}")
    begin = start + statement.start()
    text = text[:begin] + moved + text[begin + len(statement.group(0)):]
    open(args.output, "w").write(text)
    print(f"pins_moved_pin: {args.pin} moved to ({x} {y}) in {args.output}")


if __name__ == "__main__":
    main()
