#!/usr/bin/env python3
import argparse
import os
import re


def main():
    parser = argparse.ArgumentParser(description="faulty copies of the abstract and the fast model")
    parser.add_argument("lef", help="abstract as built")
    parser.add_argument("slow_liberty", help="slow model as built")
    parser.add_argument("out", help="folder for the faulty copies")
    parser.add_argument("--top", default="perham_repl", help="the block's name, which names the views")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # an M7 strip that runs over the reserved track beside it, and desc_valid on M5 in place of M4
    lines = open(args.lef).read().splitlines()
    layer = None
    strips = 0
    pin = None
    faulty = []
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["OBS"]:
            pin = None
        if words[:1] == ["LAYER"]:
            layer = words[1]
            if pin == "desc_valid":
                line = line.replace("M4", "M5")
        elif words[:1] == ["RECT"] and pin is None and layer == "M7":
            strips += 1
            if strips == 100:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                line = f"      RECT {x0:.3f} {y0:.3f} {x1 + 0.064:.3f} {y1:.3f} ;"
        faulty.append(line)
    with open(os.path.join(args.out, f"{args.top}.lef"), "w") as handle:
        handle.write("\n".join(faulty) + "\n")

    # the slow model under the fast model's name, so that the fast view carries slow delays
    text = open(args.slow_liberty).read()
    with open(os.path.join(args.out, f"{args.top}_FF.lib"), "w") as handle:
        handle.write(re.sub(rf"library \({args.top}_SS\)", f"library ({args.top}_FF)", text, count=1))


if __name__ == "__main__":
    main()
