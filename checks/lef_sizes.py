# shared by the layout checks: cell and macro sizes from LEF files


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
