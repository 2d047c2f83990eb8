#!/usr/bin/env python3
# ============================================================================
# compare_arrival.py : clock arrival of every sink before and after the ECO
# ============================================================================
# Every sink of the release 1.1 block must still be clocked after the ECO,
# by the same clock, with its early and late arrival unchanged. A sink on a
# leaf that took a new register may move by the leaf's added load, up to
# --leaf-tolerance ps. Sinks that only the ECO has are listed.

import argparse
import os
import shutil
import sys
import tempfile


def read_arrivals(path):
    """Return {pin: (clock, early_ps, late_ps)} from a sink arrival file."""
    arrivals = {}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: expected 4 fields, read {line.strip()!r}")
            pin, clock, early, late = fields
            if clock == "-":
                arrivals[pin] = None
                continue
            arrivals[pin] = (clock, float(early), float(late))
    if not arrivals:
        raise ValueError(f"{path}: no sinks")
    return arrivals


def read_leaf_sinks(path):
    """Return the set of sink pins that share a leaf with a new register."""
    # The layout stage writes database names, with brackets escaped
    with open(path, encoding="utf-8") as handle:
        return {line.strip().replace("\\", "") for line in handle if line.strip()}


def compare(before, after, leaf_sinks, tolerance, leaf_tolerance):
    problems = []
    largest = 0.0
    largest_leaf = 0.0
    moved = 0
    for pin, old in before.items():
        if pin not in after:
            problems.append(f"{pin}: clocked before the ECO, missing after it")
            continue
        new = after[pin]
        if old is None or new is None:
            if old != new:
                problems.append(f"{pin}: clocked {old is not None} before, {new is not None} after")
            continue
        if old[0] != new[0]:
            problems.append(f"{pin}: clock {old[0]} before, {new[0]} after")
            continue
        change = max(abs(new[1] - old[1]), abs(new[2] - old[2]))
        limit = leaf_tolerance if pin in leaf_sinks else tolerance
        if pin in leaf_sinks:
            largest_leaf = max(largest_leaf, change)
        else:
            largest = max(largest, change)
        if change > 0.005:
            moved += 1
        if change > limit:
            problems.append(f"{pin}: arrival moved {change:.3f} ps (limit {limit:.3f} ps)")
    added = sorted(pin for pin in after if pin not in before)
    return problems, largest, largest_leaf, moved, added


def run(args):
    before = read_arrivals(args.before)
    after = read_arrivals(args.after)
    leaf_sinks = read_leaf_sinks(args.leaf_sinks)
    problems, largest, largest_leaf, moved, added = compare(
        before, after, leaf_sinks, args.tolerance, args.leaf_tolerance)
    print(f"sinks before {len(before)}, after {len(after)}, added {len(added)}")
    for pin in added:
        print(f"added sink {pin}")
    print(f"sinks on the leaves that took new registers: {len(leaf_sinks)}")
    print(f"largest change elsewhere {largest:.3f} ps (limit {args.tolerance:.3f} ps)")
    print(f"largest change on those leaves {largest_leaf:.3f} ps (limit {args.leaf_tolerance:.3f} ps)")
    print(f"sinks whose arrival moved at all: {moved}")
    for problem in problems[:40]:
        print(f"FAIL {problem}")
    if problems:
        print(f"FAIL {len(problems)} sinks")
        return 1
    print("PASS every release 1.1 sink keeps its clock and arrival")
    return 0


def selftest(args):
    """A copy of the 'after' file with one sink moved by 1 ps must fail."""
    work = tempfile.mkdtemp()
    try:
        doctored = os.path.join(work, "after.txt")
        lines = open(args.after, encoding="utf-8").read().splitlines()
        for index, line in enumerate(lines):
            fields = line.split()
            if fields[0] not in read_leaf_sinks(args.leaf_sinks) and fields[1] != "-":
                fields[3] = f"{float(fields[3]) + 1.0:.5f}"
                lines[index] = " ".join(fields)
                break
        with open(doctored, "w", encoding="utf-8") as handle:
            handle.write("\n".join(lines) + "\n")
        copy = argparse.Namespace(**vars(args))
        copy.after = doctored
        with open(os.devnull, "w") as quiet:
            stdout, sys.stdout = sys.stdout, quiet
            try:
                status = run(copy)
            finally:
                sys.stdout = stdout
        if status == 0:
            print("FAIL selftest: a sink moved by 1 ps passed")
            return 1
        print("PASS selftest: a sink moved by 1 ps fails")
        return 0
    finally:
        shutil.rmtree(work)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--leaf-sinks", required=True, help="sinks that share a leaf with a new register")
    parser.add_argument("--tolerance", type=float, default=0.005, help="ps, rounding of the reports")
    parser.add_argument("--leaf-tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    try:
        return selftest(args) if args.selftest else run(args)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
