#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat setup and hold against the block targets
# ============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import report_checks  # noqa: E402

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
    target = report_checks.target_writer("flat", run, lines, failures)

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
    return report_checks.check(texts, judge, "flat")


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
    return report_checks.selftest(texts, check, passing_copy, breaks,
                                  ("missing report", "func_TT"), "flat timing")


if __name__ == "__main__":
    report_checks.main("flat timing", "runs", RUNS, "timing_{}.rpt",
                       check, selftest, "setup and hold met in")
