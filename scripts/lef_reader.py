# ============================================================================
# lef_reader.py : macro sizes and pin positions from LEF
# ============================================================================

import os

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                            "platforms", "asap7", "lef")


def read_sizes(paths):
    """Width and height in um of every MACRO in the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        for line in open(path, encoding="utf-8", errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_pins(path):
    """Centre x of each pin of the first MACRO of a LEF file, in um."""
    pins = {}
    name = None
    for line in open(path, encoding="utf-8", errors="replace"):
        words = line.split()
        if len(words) >= 2 and words[0] == "PIN":
            name = words[1]
        elif name and words and words[0] == "RECT" and name not in pins:
            pins[name] = (float(words[1]) + float(words[3])) / 2
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == name:
            name = None
    return pins
