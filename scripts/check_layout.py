#!/usr/bin/env python3
# ============================================================================
# check_layout.py : placed design against floorplan and scan targets
# ============================================================================

import argparse
import copy
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef_reader import PLATFORM_LEF, read_pins, read_sizes  # noqa: E402

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION = (60.0, 66.0)        # slice, percent of the core, target 63
MAX_CHANNEL_UM = 12.0             # plain channels between slices
TOP_LAYER = {"fec_slice": "M6", "fec_top": "M7"}
CHAINS = {"fec_slice": {"core"}, "fec_top": {"core", "apb"}}
SLICE_COLUMNS = {0: "FN", 1: "N", 2: "FN", 3: "N", 4: "FN", 5: "N"}
EDGES = {"rx_in_data": "north", "tx_out_data": "north",
         "rx_out_data": "south", "tx_in_data": "south"}
LANE_HALF = {"rx_in_data": "west", "rx_out_data": "west",
             "tx_in_data": "east", "tx_out_data": "east"}


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_def(path):
    """Die, components and pins of a DEF file, in um."""
    design = {"components": {}, "pins": {}, "die": None}
    section = None
    scale = 1000.0
    pin = None
    for line in open(path, encoding="utf-8"):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(w) / scale for w in words if re.match(r"^-?\d+$", w)]
            design["die"] = tuple(numbers[:4])
        elif words[0] in ("COMPONENTS", "PINS") and len(words) == 3:
            section = words[0]
        elif words[0] == "END" and len(words) == 2 and words[1] == section:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                design["components"][words[1]] = {
                    "master": words[2],
                    "x": float(match.group(2)) / scale,
                    "y": float(match.group(3)) / scale,
                    "orient": match.group(4)}
        elif section == "PINS":
            if words[0] == "-":
                pin = {"layer": None, "x": None, "y": None}
                if not re.search(r"\+ USE (POWER|GROUND)", line):
                    design["pins"][words[1]] = pin
            match = re.search(r"\+ LAYER (\w+)", line)
            if match and pin is not None:
                pin["layer"] = match.group(1)
            match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match and pin is not None:
                pin["x"] = float(match.group(2)) / scale
                pin["y"] = float(match.group(3)) / scale
    return design


def read_settings(path):
    """Scalar settings of a layout settings file."""
    settings = {}
    for line in open(path, encoding="utf-8"):
        match = re.match(r"^set (\w+)\s+(\S.*)$", line.strip())
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_chains(path):
    chains = {}
    for line in open(path, encoding="utf-8"):
        words = line.split()
        if len(words) == 2:
            chains[words[0]] = int(words[1])
    return chains


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def footprint(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"],
            component["x"] + width, component["y"] + height)


def gap(box_a, box_b):
    """Clear distance between two boxes, 0 where they touch or overlap."""
    dx = max(box_b[0] - box_a[2], box_a[0] - box_b[2], 0.0)
    dy = max(box_b[1] - box_a[3], box_a[1] - box_b[3], 0.0)
    return max(dx, dy) if min(dx, dy) == 0.0 else (dx * dx + dy * dy) ** 0.5


def check(level, design, settings, chains, sizes, slice_pins):
    """Return a list of failures."""
    failures = []
    die = design["die"]
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    components = design["components"]
    macros = {name: c for name, c in components.items()
              if c["master"].startswith(("fakeram", "fec_slice"))}
    cells = {name: c for name, c in components.items() if name not in macros}

    unknown = sorted({c["master"] for c in components.values()} - set(sizes))
    if unknown:
        return [f"no LEF size for {', '.join(unknown[:5])}"]

    # Routing layers of the flow's settings
    top_layer = settings.get("max_routing_layer")
    if top_layer != TOP_LAYER[level]:
        failures.append(f"routing layers end on {top_layer}, not {TOP_LAYER[level]}")
    for name, pin in design["pins"].items():
        if pin["layer"] and int(pin["layer"][1:]) > int(TOP_LAYER[level][1:]):
            failures.append(f"pin {name} is on {pin['layer']}, above {TOP_LAYER[level]}")

    # Macro keep-out: no cell inside the halo of a macro
    halo = float(settings["macro_halo"]) - 0.01
    macro_boxes = [footprint(c, sizes) for c in macros.values()]
    intruders = 0
    for cell in cells.values():
        box = footprint(cell, sizes)
        for macro_box in macro_boxes:
            if gap(box, macro_box) < halo:
                intruders += 1
                break
    if intruders:
        failures.append(f"{intruders} cells lie within the {halo + 0.01} um keep-out of a macro")

    # Scan chains
    expected = CHAINS[level]
    if set(chains) != expected:
        failures.append(f"scan chains {sorted(chains)}, expected {sorted(expected)}")
    scan_flops = sum(1 for c in cells.values() if c["master"].startswith("SDFH"))
    if sum(chains.values()) != scan_flops or any(n == 0 for n in chains.values()):
        failures.append(f"chains hold {sum(chains.values())} flops, the layout {scan_flops} scan flops")

    # Pins of the data lanes: edge, half and lane order
    lanes = {}
    for name, pin in design["pins"].items():
        match = re.match(r"^(rx_in_data|tx_out_data|rx_out_data|tx_in_data)\[(\d+)\]$", name)
        if match:
            lanes.setdefault(match.group(1), []).append((int(match.group(2)), pin))
    for port, edge in EDGES.items():
        bits = sorted(lanes.get(port, []), key=lambda item: item[0])
        if not bits:
            failures.append(f"no pins of {port}")
            continue
        wrong_edge = [bit for bit, pin in bits
                      if abs(pin["y"] - (die[3] if edge == "north" else die[1])) > 0.5]
        if wrong_edge:
            failures.append(f"{len(wrong_edge)} pins of {port} are off the {edge} edge")
        xs = [pin["x"] for _, pin in bits]
        if any(b <= a for a, b in zip(xs, xs[1:])):
            failures.append(f"pins of {port} are not in lane order, lowest to the west")
        if level == "fec_slice":
            middle = die[0] + die_width / 2
            west = LANE_HALF[port] == "west"
            if any((x > middle) if west else (x < middle) for x in xs):
                failures.append(f"pins of {port} leave the {LANE_HALF[port]} half")

    if level == "fec_slice":
        # Utilization over the core, macros and taps included
        margin = float(settings["core_margin"])
        core_area = (die_width - 2 * margin) * (die_height - 2 * margin)
        used = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components.values())
        utilization = 100.0 * used / core_area
        if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
            failures.append(f"utilization {utilization:.1f}% is outside {UTILIZATION}")

        # SRAM columns: the first of each pair mirrored, pins facing the channel
        for name, macro in macros.items():
            match = re.search(r"gen_bank\\?\[(\d+)\\?\]", name)
            if not match:
                failures.append(f"SRAM {name} belongs to no bank")
                continue
            bank = int(match.group(1))
            if macro["orient"] != SLICE_COLUMNS[bank]:
                failures.append(f"SRAM {name} is {macro['orient']}, not {SLICE_COLUMNS[bank]}")
        pair_channel = float(settings["pair_channel"])
        columns = {}
        for name, macro in macros.items():
            match = re.search(r"gen_bank\\?\[(\d+)\\?\]", name)
            if match:
                columns.setdefault(int(match.group(1)), footprint(macro, sizes))
        for first in (0, 2, 4):
            if first in columns and first + 1 in columns:
                channel = columns[first + 1][0] - columns[first][2]
                if abs(channel - pair_channel) > 0.1:
                    failures.append(f"channel of banks {first}/{first + 1} is {channel:.2f} um")

        # Control pins on the south edge, tx_out_ready on the north edge
        for name in ("core_clk", "rx_out_ready", "core_rst_n"):
            pin = design["pins"].get(name)
            if pin is None or abs(pin["y"] - die[1]) > 0.5:
                failures.append(f"pin {name} is not on the south edge")
        pin = design["pins"].get("tx_out_ready")
        if pin is None or abs(pin["y"] - die[3]) > 0.5:
            failures.append("pin tx_out_ready is not on the north edge")

    if level == "fec_top":
        slices = sorted((c["x"], name, c) for name, c in macros.items()
                        if c["master"] == "fec_slice")
        names = [name for _, name, _ in slices]
        if names != ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]:
            failures.append(f"slices west to east are {names}")
        for _, name, macro in slices:
            if macro["orient"] != "N":
                failures.append(f"slice {name} is {macro['orient']}, not R0")

        # Record SRAMs mirrored, pins facing east to the top logic
        for name, macro in macros.items():
            if macro["master"].startswith("fakeram") and macro["orient"] != "FN":
                failures.append(f"SRAM {name} is {macro['orient']}, not MY")

        # Plain channels between slices 0 and 1, and 2 and 3
        boxes = [footprint(c, sizes) for _, _, c in slices]
        for left, right in ((0, 1), (2, 3)):
            if len(boxes) == 4:
                channel = boxes[right][0] - boxes[left][2]
                if channel > MAX_CHANNEL_UM:
                    failures.append(f"channel between slices {left} and {right} is {channel:.2f} um")

        # Block data pins straight over or under the slice pins
        misplaced = 0
        for port, bits in lanes.items():
            for bit, pin in bits:
                index, lane = divmod(bit, 256)
                if index >= len(slices):
                    continue
                slice_x = slices[index][2]["x"]
                expected_x = slice_x + slice_pins.get(f"{port}[{lane}]", float("nan"))
                if not abs(pin["x"] - expected_x) <= 0.01:
                    misplaced += 1
        if misplaced:
            failures.append(f"{misplaced} data pins are not in line with their slice pins")

        # Clock at the middle of the north edge, and every sideband, ready,
        # APB, reset and scan pin in the middle fifth of the south edge
        clock = design["pins"].get("core_clk")
        if clock is None or abs(clock["y"] - die[3]) > 0.5 or \
                abs(clock["x"] - die_width / 2) > 0.05 * die_width:
            failures.append("core_clk is not at the middle of the north edge")
        for name, pin in design["pins"].items():
            if re.match(r"^(rx_in|tx_out|rx_out|tx_in)_data\[", name) or name == "core_clk":
                continue
            if abs(pin["y"] - die[1]) > 0.5 or abs(pin["x"] - die_width / 2) > 0.1 * die_width:
                failures.append(f"pin {name} is not in the middle of the south edge")
                break
    return failures


# ----------------------------------------------------------------------------
# Inputs of a level
# ----------------------------------------------------------------------------
def load(level, folder):
    def_path = os.path.join(folder, "7_place.def")
    chains_path = os.path.join(folder, "reports", "scan_chains.txt")
    settings_path = os.path.join("flow", "settings", f"{level}.tcl")
    for path in (def_path, chains_path, settings_path):
        if not os.path.isfile(path):
            sys.exit(f"check_layout: missing {path}")
    lefs = glob.glob(os.path.join(PLATFORM_LEF, "asap7sc7p5t_28_*_1x_*.lef"))
    lefs += glob.glob(os.path.join(PLATFORM_LEF, "fakeram*.lef"))
    slice_lef = os.path.join(os.path.dirname(folder.rstrip("/")), "fec_slice",
                             "views", "fec_slice.lef")
    slice_pins = {}
    if level == "fec_top":
        if not os.path.isfile(slice_lef):
            sys.exit(f"check_layout: missing {slice_lef}")
        lefs.append(slice_lef)
        slice_pins = read_pins(slice_lef)
    return (read_def(def_path), read_settings(settings_path),
            read_chains(chains_path), read_sizes(lefs), slice_pins)


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
def selftest(level, inputs):
    design, settings, chains, sizes, slice_pins = inputs
    if check(level, design, settings, chains, sizes, slice_pins):
        print("selftest: the placed design itself fails, so the breaks prove nothing")
        return 1

    def first_macro(broken):
        return next(name for name, c in sorted(broken["components"].items())
                    if c["master"].startswith(("fakeram", "fec_slice")))

    def turn_macro(broken, _):
        broken["components"][first_macro(broken)]["orient"] = "S"

    def cell_in_halo(broken, _):
        macro = broken["components"][first_macro(broken)]
        cell = next(c for c in broken["components"].values()
                    if not c["master"].startswith(("fakeram", "fec_slice")))
        cell["x"], cell["y"] = macro["x"] - 0.5, macro["y"]

    def pin_to_far_edge(broken, _):
        pin = broken["pins"]["rx_in_data[0]"]
        pin["y"] = broken["die"][1]

    def sideband_to_north(broken, _):
        pin = broken["pins"]["tx_out_ready"]
        pin["y"] = broken["die"][3]

    def swap_lanes(broken, _):
        pins = broken["pins"]
        pins["rx_out_data[0]"]["x"], pins["rx_out_data[1]"]["x"] = \
            pins["rx_out_data[1]"]["x"], pins["rx_out_data[0]"]["x"]

    def drop_chain(broken_chains, _):
        broken_chains.pop(next(iter(broken_chains)))

    def raise_layer(_, broken_settings):
        broken_settings["max_routing_layer"] = "M8"

    def shrink_core(broken, _):
        die = broken["die"]
        broken["die"] = (die[0], die[1], die[2] * 1.2, die[3])

    def widen_channel(broken, _):
        for name in ("u_slice1",):
            broken["components"][name]["x"] += MAX_CHANNEL_UM

    breaks = [("macro turned", turn_macro, "not"),
              ("cell in a keep-out", cell_in_halo, "keep-out"),
              ("pin on the wrong edge", pin_to_far_edge, "edge"),
              ("lanes swapped", swap_lanes, "lane order"),
              ("chain missing", drop_chain, "chain"),
              ("routing layer raised", raise_layer, "routing layers")]
    if level == "fec_slice":
        breaks.append(("core too large", shrink_core, "utilization"))
    else:
        breaks.append(("channel too wide", widen_channel, "channel between"))
        breaks.append(("sideband pin on the north edge", sideband_to_north, "south edge"))

    missed = 0
    for label, mutate, keyword in breaks:
        broken = copy.deepcopy(design)
        broken_settings = dict(settings)
        broken_chains = dict(chains)
        if mutate is drop_chain:
            mutate(broken_chains, None)
        elif mutate is raise_layer:
            mutate(None, broken_settings)
        else:
            mutate(broken, None)
        failures = check(level, broken, broken_settings, broken_chains, sizes, slice_pins)
        caught = [failure for failure in failures if keyword in failure]
        print(f"selftest: {label}: " + (f"caught ({caught[0]})" if caught else "MISSED"))
        missed += not caught
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TOP_LAYER))
    parser.add_argument("--dir", required=True)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    inputs = load(args.level, args.dir)
    if args.selftest:
        sys.exit(selftest(args.level, inputs))

    failures = check(args.level, *inputs)
    for failure in failures:
        print(f"FAIL {args.level}: {failure}")
    if not failures:
        print(f"PASS {args.level}: utilization, keep-outs, pin sides, macro "
              f"orientation, chains, routing layers and channels")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
