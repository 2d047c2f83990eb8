#!/usr/bin/env python3
# ============================================================================
# census_tables.py : power and delay cell census as RST tables
# ============================================================================

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_census import CAUSES, KINDS  # noqa: E402

LEVELS = ("fec_slice", "fec_top")
BLOCK_ROW = "fec_slice instances"


def grid(header, rows):
    """A reStructuredText simple table."""
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        text.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    text.append(rule)
    return "\n".join(text)


def power_tables(power, slices):
    slice_rows = {label: (count, value) for label, count, value in power["fec_slice"]["rows"]}
    top_rows = {label: (count, value) for label, count, value in power["fec_top"]["rows"]}
    labels = list(slice_rows) + [label for label in top_rows if label not in slice_rows
                                 and label != BLOCK_ROW]
    rows = []
    totals = [0.0, 0.0, 0.0]
    for label in labels:
        slice_mw = slice_rows.get(label, (0, 0.0))[1]
        top_mw = top_rows.get(label, (0, 0.0))[1]
        block_mw = slices * slice_mw + top_mw
        totals = [totals[0] + slice_mw, totals[1] + top_mw, totals[2] + block_mw]
        rows.append([label, f"{slice_mw:.3f}", f"{top_mw:.3f}", f"{block_mw:.3f}"])
    # The top's own figure leaves out the slices, which the block column adds.
    top_own = power["fec_top"]["power_mw"] - top_rows.get(BLOCK_ROW, (0, 0.0))[1]
    block_total = slices * power["fec_slice"]["power_mw"] + top_own
    rows.append(["total", f"{totals[0]:.3f}", f"{totals[1]:.3f}", f"{totals[2]:.3f}"])
    rows.append(["sign-off power_mw", f"{power['fec_slice']['power_mw']:.3f}",
                 f"{top_own:.3f}", f"{block_total:.3f}"])
    return grid(["Group (mW)", "Slice", "Top", "Block"], rows)


def hold_tables(hold, slices):
    def pick(level, kind, cause):
        return hold[level]["table"].get(f"{kind}|{cause}", [0, 0.0])

    def section(keys, axis):
        rows = []
        for key in keys:
            values = []
            for level in LEVELS:
                count, area = pick(level, *((key, "all") if axis == "kind" else ("all", key)))
                values += [count, f"{area:.1f}"]
            block_count = slices * values[0] + values[2]
            block_area = slices * float(values[1]) + float(values[3])
            rows.append([key] + values + [block_count, f"{block_area:.1f}"])
        return rows

    def ordered(position, first):
        found = {key.split("|")[position] for level in LEVELS for key in hold[level]["table"]}
        found.discard("all")
        return [key for key in first if key in found] + sorted(found - set(first))

    kinds = ordered(0, KINDS)
    causes = ordered(1, CAUSES)
    header = ["{}", "Slice cells", "Slice um2", "Top cells", "Top um2", "Block cells", "Block um2"]
    shares = []
    for level in LEVELS:
        shares.append(100 * hold[level]["area"] / hold[level]["cell_area"])
    block_area = slices * hold["fec_slice"]["area"] + hold["fec_top"]["area"]
    block_cells = slices * hold["fec_slice"]["cell_area"] + hold["fec_top"]["cell_area"]
    share_row = ["share of cell area", "", f"{shares[0]:.2f}%", "", f"{shares[1]:.2f}%", "",
                 f"{100 * block_area / block_cells:.2f}%"]
    return (grid([header[0].format("Pin kind")] + header[1:], section(kinds, "kind")),
            grid([header[0].format("Cause")] + header[1:],
                 section(causes, "cause") + [share_row]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--slices", type=int, default=4)
    args = parser.parse_args()
    try:
        power = {level: json.load(open(os.path.join(args.dir, f"power_{level}.json")))
                 for level in LEVELS}
        hold = {level: json.load(open(os.path.join(args.dir, f"hold_{level}.json")))
                for level in LEVELS}
    except (OSError, ValueError) as error:
        print(f"FAIL census tables: {error}", file=sys.stderr)
        sys.exit(1)
    kinds, causes = hold_tables(hold, args.slices)
    print("Power by group at the sign-off power corner (TT) on the bench's sustained workload."
          " The top column leaves out the slices, and the block is"
          f" {args.slices} slices and the top.\n")
    print(power_tables(power, args.slices))
    print("\nDelay cells for hold by the pin that they feed.\n")
    print(kinds)
    print("\nDelay cells for hold by the cause of the hold need, at FF on the final parasitics.\n")
    print(causes)


if __name__ == "__main__":
    main()
