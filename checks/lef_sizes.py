# shared by the layout checks: cell and macro sizes from LEF files
import os
import re
import sys


def read_lef_sizes(paths):
    """width and height in um of every MACRO of the LEF files"""
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def def_masters(path):
    """the masters of the components of a DEF"""
    masters = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                break
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if words[:1] == ["-"] and len(words) > 2:
                masters.add(words[2])
    return masters


def macro_lefs(platform, masters):
    """the kit's LEF of each master that has one named after it, which the kit gives its macros"""
    paths = [os.path.join(platform, "lef", master + ".lef") for master in sorted(masters)]
    return [path for path in paths if os.path.isfile(path)]


def design_masters(path):
    """the masters of a DEF's components, or of a Verilog netlist's instances"""
    if path.endswith(".def"):
        return def_masters(path)
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    return set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w\[\].]*)\s*\(", text, re.M))


if __name__ == "__main__":
    # macros of a layout or netlist for make, each master that has a kit LEF named after it
    platform, design = sys.argv[1], sys.argv[2]
    print(" ".join(os.path.basename(path)[:-len(".lef")] for path in macro_lefs(platform, design_masters(design))))
