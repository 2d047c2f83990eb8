#!/usr/bin/env python3
# ============================================================================
# cell_mix.py : hold buffer area and SLVT share of the netlists
# ============================================================================

import argparse
import copy
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef_reader import PLATFORM_LEF, read_sizes  # noqa: E402

CELL_LEFS = [os.path.join(PLATFORM_LEF, name) for name in
             ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]

# ----------------------------------------------------------------------------
# Targets (percent)
# ----------------------------------------------------------------------------
MAX_HOLD_AREA = 7.0               # of standard cell area, strictly below
MAX_SLVT_CELLS = 35.0             # of standard cells

SLICE_COUNT = 4

# Fill, decap and tap cells carry no logic and are left out of both shares.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACROS = re.compile(r"^(fakeram|fec_slice$)")

# Hold repair alone may use the delay cells. The buffers that it adds are
# named holdN by the repair itself or hold_grt_N by the flow. Cells that the
# repair on detailed routes added are named repair_route_* for setup and
# hold alike, so those other than delay cells are shown apart as a bound.
HOLD_MASTER = re.compile(r"^HB\d")
HOLD_NAME = re.compile(r"^hold(_grt_)?\d+$")
MIXED_NAME = re.compile(r"^repair_route_")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")


def read_netlist(path):
    """{module: [(master, instance)]} of a structural Verilog netlist."""
    modules = {}
    current = None
    for line in open(path, encoding="utf-8"):
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            current = re.match(r"module\s+(\w+)", line.strip()).group(1)
            modules[current] = []
        elif words[0] == "endmodule":
            current = None
        elif current and words[0] not in ("input", "output", "inout", "wire", "assign"):
            match = INSTANCE.match(line)
            if match:
                modules[current].append((match.group(1), match.group(2).lstrip("\\")))
    if current is not None:
        raise ValueError(f"{path}: module {current} has no endmodule")
    return modules


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
def tally(instances, areas):
    """Counts and areas of the standard cells of one module."""
    figures = {"cells": 0, "area": 0.0, "slvt": 0, "hold": 0, "hold_area": 0.0,
               "mixed": 0, "mixed_area": 0.0, "unknown": set()}
    for master, name in instances:
        if PHYSICAL.match(master) or MACROS.match(master):
            continue
        if master not in areas:
            figures["unknown"].add(master)
            continue
        area = areas[master]
        figures["cells"] += 1
        figures["area"] += area
        if master.endswith("_SL"):
            figures["slvt"] += 1
        if HOLD_MASTER.match(master) or HOLD_NAME.match(name):
            figures["hold"] += 1
            figures["hold_area"] += area
        elif MIXED_NAME.match(name):
            figures["mixed"] += 1
            figures["mixed_area"] += area
    return figures


def combine(top, slice, copies):
    block = {}
    for key in ("cells", "area", "slvt", "hold", "hold_area", "mixed", "mixed_area"):
        block[key] = top[key] + copies * slice[key]
    block["unknown"] = top["unknown"] | slice["unknown"]
    return block


def check(top_modules, slice_modules, areas):
    lines, failures = [], []

    def target(name, passed, detail):
        lines.append(f"{'PASS' if passed else 'FAIL'} cells {name}: {detail}")
        if not passed:
            failures.append(name)

    if "fec_top" not in top_modules or "fec_slice" not in slice_modules:
        target("netlists", False, "no fec_top module in the top netlist or no fec_slice "
                                  "module in the slice netlist")
        return lines, failures
    copies = sum(1 for master, _ in top_modules["fec_top"] if master == "fec_slice")
    top = tally(top_modules["fec_top"], areas)
    slice = tally(slice_modules["fec_slice"], areas)
    unknown = top["unknown"] | slice["unknown"]
    target("netlists", copies == SLICE_COUNT and not unknown and top["cells"] and slice["cells"],
           f"{copies} slice instances in the top, {top['cells']} top and {slice['cells']} "
           f"slice cells" + (f", no size for {', '.join(sorted(unknown)[:5])}" if unknown else ""))
    if failures:
        return lines, failures

    levels = {"fec_slice": slice, "fec_top": top, "block": combine(top, slice, copies)}
    for level, figures in levels.items():
        hold_share = 100.0 * figures["hold_area"] / figures["area"]
        bound = 100.0 * (figures["hold_area"] + figures["mixed_area"]) / figures["area"]
        target(f"{level} hold buffers", hold_share < MAX_HOLD_AREA,
               f"{figures['hold']} cells, {figures['hold_area']:.1f} of {figures['area']:.1f} um2, "
               f"{hold_share:.2f}% (under {MAX_HOLD_AREA:.0f}%; {bound:.2f}% with the "
               f"{figures['mixed']} other route repair cells)")
        slvt_share = 100.0 * figures["slvt"] / figures["cells"]
        target(f"{level} slvt", slvt_share <= MAX_SLVT_CELLS,
               f"{figures['slvt']} of {figures['cells']} cells, {slvt_share:.2f}% "
               f"(at most {MAX_SLVT_CELLS:.0f}%)")
    return lines, failures


# ----------------------------------------------------------------------------
# Self test
# ----------------------------------------------------------------------------
def passing_copy(modules, module):
    """A copy whose hold cells and SLVT cells are held to half the limits."""
    broken = copy.deepcopy(modules)
    instances = broken[module]
    cells = [i for i, (master, _) in enumerate(instances)
             if not PHYSICAL.match(master) and not MACROS.match(master)]
    slvt_room = int(len(cells) * MAX_SLVT_CELLS / 200)
    hold_room = int(len(cells) * MAX_HOLD_AREA / 200)
    for index in cells:
        master, name = instances[index]
        if master.endswith("_SL"):
            if slvt_room > 0:
                slvt_room -= 1
            else:
                master = master[:-3] + "_L"
        if HOLD_MASTER.match(master) or HOLD_NAME.match(name):
            if hold_room > 0:
                hold_room -= 1
            else:
                master, name = "BUFx2_ASAP7_75t_L", f"selftest_{index}"
        instances[index] = (master, name)
    return broken


def selftest(top_modules, slice_modules, areas):
    if "fec_top" not in top_modules or "fec_slice" not in slice_modules:
        print("selftest: the netlists hold no fec_top or fec_slice module")
        return 1
    top = passing_copy(top_modules, "fec_top")
    slice = passing_copy(slice_modules, "fec_slice")
    if check(top, slice, areas)[1]:
        print("selftest: the passing copy fails, so the breaks prove nothing")
        return 1

    def more_hold(top, slice):
        count = len(slice["fec_slice"]) // 8
        slice["fec_slice"] += [("HB4xp67_ASAP7_75t_L", f"hold_selftest_{i}") for i in range(count)]

    def hold_by_name(top, slice):
        count = len(top["fec_top"]) // 4
        top["fec_top"] += [("BUFx4_ASAP7_75t_L", f"hold{900000 + i}") for i in range(count)]

    def more_slvt(top, slice):
        slice["fec_slice"] = [(m[:-2] + "_SL" if m.endswith("_L") else m, n)
                              for m, n in slice["fec_slice"]]

    def lost_slice(top, slice):
        index = next(i for i, (m, _) in enumerate(top["fec_top"]) if m == "fec_slice")
        del top["fec_top"][index]

    def unknown_cell(top, slice):
        top["fec_top"].append(("NOSUCHCELLx1_ASAP7_75t_L", "selftest"))

    def no_module(top, slice):
        slice.pop("fec_slice")

    breaks = {"slice hold cells over 7%": more_hold, "top hold cells by name": hold_by_name,
              "all slice cells SLVT": more_slvt, "three slices": lost_slice,
              "cell without a size": unknown_cell, "slice netlist without its module": no_module}
    missed = 0
    for label, doctor in breaks.items():
        broken_top, broken_slice = copy.deepcopy(top), copy.deepcopy(slice)
        doctor(broken_top, broken_slice)
        failures = check(broken_top, broken_slice, areas)[1]
        print(f"selftest: {label}: " + (f"caught ({failures[0]})" if failures else "MISSED"))
        missed += not failures
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="final top netlist")
    parser.add_argument("--slice", required=True, help="final slice netlist")
    parser.add_argument("--lef", nargs="+", default=CELL_LEFS)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lef)
        areas = {name: width * height for name, (width, height) in sizes.items()}
        top_modules = read_netlist(args.top)
        slice_modules = read_netlist(args.slice)
    except (OSError, ValueError) as error:
        print(f"FAIL cells: {error}")
        sys.exit(1)

    if args.selftest:
        sys.exit(selftest(top_modules, slice_modules, areas))

    lines, failures = check(top_modules, slice_modules, areas)
    print("\n".join(lines))
    if failures:
        print(f"FAIL cell mix: {len(failures)} missed ({', '.join(failures)})")
    else:
        print("PASS cell mix: hold buffers and SLVT share met at both levels and the block")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
