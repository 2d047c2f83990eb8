#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat setup and hold against the block targets
# ============================================================================

import argparse
import os
import re
import sys

SLICES = [f"u_slice{index}" for index in range(4)]
GROUPS = ["command", "in", "out"]
RUNS = ["func_SS", "func_FF", "shift_SS", "shift_FF"]

HEADER_KEYS = ["corner", "mode", "top_netlist", "top_spef", "slice_netlist",
               "slice_spef", "sdc"]
COUNT_KEYS = ["unannotated_drivers", "partial_drivers", "setup_failing",
              "hold_failing", "unconstrained_endpoints"]
SLACK_KEYS = ["setup_worst", "setup_tns", "hold_worst", "hold_tns"]
EDGE_KEYS = [f"{slice}_{group}_{side}" for slice in SLICES for group in GROUPS
             for side in ("setup", "hold")]


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def parse(text):
    """Key and value of every summary line; an error if the report is cut short."""
    values = {}
    lines = text.splitlines()
    if not lines or lines[-1].strip() != "end":
        raise ValueError("report does not end with its closing line")
    for line in lines[:-1]:
        words = line.split(None, 1)
        if len(words) != 2:
            raise ValueError(f"cannot read line '{line}'")
        values[words[0]] = words[1].strip()
    return values


def number(values, key, kind=float):
    if key not in values:
        raise ValueError(f"no {key} line")
    try:
        return kind(values[key])
    except ValueError:
        raise ValueError(f"{key} is '{values[key]}', not a number") from None


# ----------------------------------------------------------------------------
# Judging
# ----------------------------------------------------------------------------
def judge(run, text):
    """Printed lines and the failed targets of one corner and mode."""
    lines, failures = [], []

    def target(name, passed, detail):
        lines.append(f"{'PASS' if passed else 'FAIL'} flat {run} {name}: {detail}")
        if not passed:
            failures.append(f"{run} {name}")

    try:
        values = parse(text)
        for key in HEADER_KEYS:
            if key not in values:
                raise ValueError(f"no {key} line")
        counts = {key: number(values, key, int) for key in COUNT_KEYS}
        slacks = {key: number(values, key) for key in SLACK_KEYS}
        edges = {}
        for key in EDGE_KEYS:
            if key not in values:
                raise ValueError(f"no {key} line")
            edges[key] = None if values[key] == "none" else number(values, key)
    except ValueError as error:
        target("report", False, str(error))
        return lines, failures

    expected = run.split("_")
    if [values["mode"], values["corner"]] != expected:
        target("report", False, f"holds {values['mode']} {values['corner']}, "
                                f"not {expected[0]} {expected[1]}")
        return lines, failures

    target("parasitics", values["top_spef"] != "none" and counts["unannotated_drivers"] == 0
           and counts["partial_drivers"] == 0,
           f"top {values['top_spef']}, {counts['unannotated_drivers']} drivers without "
           f"parasitics, {counts['partial_drivers']} with a part missing")

    for side in ("setup", "hold"):
        worst = slacks[f"{side}_worst"]
        target(side, worst >= 0,
               f"worst {worst:.2f} ps, TNS {slacks[f'{side}_tns']:.2f} ps, "
               f"{counts[f'{side}_failing']} failing endpoints")

    for side in ("setup", "hold"):
        figures = [edges[f"{slice}_command_{side}"] for slice in SLICES]
        if None in figures:
            missing = [s for s, f in zip(SLICES, figures) if f is None]
            target(f"command bus {side}", False, f"no path into {', '.join(missing)}")
            continue
        target(f"command bus {side}", min(figures) >= 0,
               "worst " + ", ".join(f"{s} {f:.2f}" for s, f in zip(SLICES, figures))
               + f" ps, spread {max(figures) - min(figures):.2f} ps")

    for group in ("in", "out"):
        for side in ("setup", "hold"):
            figures = [edges[f"{slice}_{group}_{side}"] for slice in SLICES]
            text = ", ".join(f"{s} {'none' if f is None else f'{f:.2f}'}"
                             for s, f in zip(SLICES, figures))
            label = {"in": "inputs", "out": "outputs"}[group]
            lines.append(f"     flat {run} slice {label} {side}: {text} ps")
    lines.append(f"     flat {run} unconstrained endpoints: {counts['unconstrained_endpoints']}")
    return lines, failures


def check(texts):
    lines, failures = [], []
    for run, text in texts.items():
        if text is None:
            lines.append(f"FAIL flat {run} report: missing")
            failures.append(f"{run} report")
            continue
        run_lines, run_failures = judge(run, text)
        lines += run_lines
        failures += run_failures
    return lines, failures


def load(folder, runs):
    texts = {}
    for run in runs:
        path = os.path.join(folder, f"timing_{run}.rpt")
        texts[run] = open(path, encoding="utf-8").read() if os.path.exists(path) else None
    return texts


# ----------------------------------------------------------------------------
# Self test
# ----------------------------------------------------------------------------
def replace(text, key, value):
    return re.sub(rf"^{key}\s+.*$", f"{key:<24} {value}", text, count=1, flags=re.M)


def passing_copy(text):
    """The same report with every figure moved to a passing value."""
    text = replace(text, "top_spef", "/selftest/final.spef")
    text = replace(text, "unannotated_drivers", "0")
    text = replace(text, "partial_drivers", "0")
    for key in SLACK_KEYS + EDGE_KEYS:
        text = replace(text, key, "10.00")
    for key in ("setup_tns", "hold_tns", "setup_failing", "hold_failing"):
        text = replace(text, key, "0")
    return text


def selftest(texts):
    run = next((run for run, text in texts.items() if text is not None), None)
    if run is None:
        print("selftest: no flat timing report to break")
        return 1
    good = passing_copy(texts[run])
    if check({run: good})[1]:
        print("selftest: the passing copy fails, so the breaks prove nothing")
        return 1

    breaks = {
        "hold miss at one endpoint": lambda t: replace(t, "hold_worst", "-0.40"),
        "setup miss": lambda t: replace(t, "setup_worst", "-12.00"),
        "command bus hold miss in one slice": lambda t: replace(t, "u_slice2_command_hold", "-3.10"),
        "no command path into a slice": lambda t: replace(t, "u_slice3_command_setup", "none"),
        "top without parasitics": lambda t: replace(t, "top_spef", "none"),
        "unannotated drivers": lambda t: replace(t, "unannotated_drivers", "17"),
        "slice edge net in part": lambda t: replace(t, "partial_drivers", "4"),
        "unreadable figure": lambda t: replace(t, "setup_worst", "n/a"),
        "missing line": lambda t: re.sub(r"^hold_worst .*\n", "", t, flags=re.M),
        "cut short": lambda t: t.rsplit("end", 1)[0],
        "other corner": lambda t: replace(t, "corner", "TT"),
    }
    missed = 0
    for label, doctor in breaks.items():
        failures = check({run: doctor(good)})[1]
        print(f"selftest: {label}: " + (f"caught ({failures[0]})" if failures else "MISSED"))
        missed += not failures
    failures = check({run: good, "func_TT": None})[1]
    print("selftest: missing report: " + (f"caught ({failures[0]})" if failures else "MISSED"))
    missed += not failures
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--runs", nargs="+", default=RUNS)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    texts = load(args.dir, args.runs)
    if args.selftest:
        sys.exit(selftest(texts))

    lines, failures = check(texts)
    print("\n".join(lines))
    if failures:
        print(f"FAIL flat timing: {len(failures)} missed ({', '.join(failures)})")
    else:
        print(f"PASS flat timing: setup and hold met in {', '.join(args.runs)}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
