#!/usr/bin/env python3
# ============================================================================
# budget_table.py : worst slack of each port group
# ============================================================================

import argparse
import os
import re
import sys

RUNS = ["fec_slice_SS", "fec_slice_FF", "fec_top_SS", "fec_top_FF"]
SIDES = {"SS": ["setup"], "TT": ["setup", "hold"], "FF": ["hold"]}
HEADER_KEYS = ["level", "corner", "mode", "netlist", "spef", "sdc"]

GROUP_LINE = re.compile(r"^group (\S+) (in|out) (\d+)$")
SLACK_LINE = re.compile(r"^(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)$")
EXTERNAL_LINE = re.compile(r"^(-?\d+(?:\.\d+)?)\s+-?\d+(?:\.\d+)?\s+(?:[\^v]\s+)?"
                           r"(input|output) external delay$")
PATH_TYPE_LINE = re.compile(r"^Path Type: (max|min)$")


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def parse_paths(lines):
    """Slack and external delay of every path written in full."""
    paths, path = [], None
    for line in lines:
        text = line.strip()
        if text.startswith("Startpoint:"):
            if path is not None:
                paths.append(path)
            path = {"slack": None, "external": None, "type": None, "start": text.split()[1]}
            continue
        if path is None:
            if text and text != "No paths found.":
                raise ValueError(f"cannot read line '{text}' before the first path")
            continue
        match = PATH_TYPE_LINE.match(text)
        if match:
            path["type"] = match.group(1)
        # An output's external delay enters the required time with its sign
        # turned, so the budget is the negated figure.
        match = EXTERNAL_LINE.match(text)
        if match:
            value = float(match.group(1))
            path["external"] = value if match.group(2) == "input" else 0.0 - value
        match = SLACK_LINE.match(text)
        if match:
            path["slack"] = float(match.group(1))
    if path is not None:
        paths.append(path)
    for path in paths:
        if path["slack"] is None:
            raise ValueError(f"path from {path['start']} has no slack line")
        if path["type"] is None:
            raise ValueError(f"path from {path['start']} has no path type")
    return paths


def parse(text):
    """Header values and {group: {direction, ports, checks}} of one session."""
    lines = text.splitlines()
    if not lines or lines[-1].strip() != "end":
        raise ValueError("report does not end with its closing line")
    values, groups = {}, {}
    group, check, body = None, None, []
    for line in lines[:-1]:
        text = line.strip()
        if check is not None:
            if text == "end check":
                groups[group]["checks"][check] = parse_paths(body)
                check, body = None, []
            elif GROUP_LINE.match(text) or text.startswith("check ") or text == "end":
                raise ValueError(f"check {check} of group {group} is not closed")
            else:
                body.append(line)
            continue
        match = GROUP_LINE.match(text)
        if match:
            group = match.group(1)
            groups[group] = {"direction": match.group(2), "ports": int(match.group(3)),
                             "checks": {}}
        elif text.startswith("check "):
            if group is None:
                raise ValueError(f"check '{text}' outside a group")
            check = text.split()[1]
        elif group is None and len(text.split(None, 1)) == 2:
            key, value = text.split(None, 1)
            values[key] = value
        elif text:
            raise ValueError(f"cannot read line '{text}'")
    if check is not None:
        raise ValueError(f"check {check} of group {group} is not closed")
    for key in HEADER_KEYS:
        if key not in values:
            raise ValueError(f"no {key} line")
    if not groups:
        raise ValueError("no port group")
    return values, groups


# ----------------------------------------------------------------------------
# Judging
# ----------------------------------------------------------------------------
def judge(run, text):
    """Rows {group: {direction, side: (slack, budget)}} and the failures of one session."""
    rows, failures = {}, []
    level, corner = run.rsplit("_", 1)
    try:
        values, groups = parse(text)
    except ValueError as error:
        return rows, [f"{run} report: {error}"]
    if [values["level"], values["corner"]] != [level, corner]:
        return rows, [f"{run} report: holds {values['level']} {values['corner']}"]

    for name, group in groups.items():
        row = rows.setdefault(name, {"direction": group["direction"]})
        if group["ports"] == 0:
            failures.append(f"{run} {name}: no port matched")
        for side in SIDES[corner]:
            paths = group["checks"].get(side)
            if paths is None:
                failures.append(f"{run} {name}: no {side} check")
                continue
            if not paths:
                failures.append(f"{run} {name}: no {side} path")
                continue
            worst = min(paths, key=lambda path: path["slack"])
            expected = "max" if side == "setup" else "min"
            if worst["type"] != expected:
                failures.append(f"{run} {name}: {side} path of type {worst['type']}")
            if worst["external"] is None:
                failures.append(f"{run} {name}: {side} path without external delay")
            row[side] = (worst["slack"], worst["external"])
            if worst["slack"] < 0:
                failures.append(f"{run} {name}: {side} slack {worst['slack']:.2f} ps")
    return rows, failures


def check(texts):
    """Rows by level and group, and every failure."""
    table, failures = {}, []
    for run, text in texts.items():
        if text is None:
            failures.append(f"{run} report: missing")
            continue
        rows, run_failures = judge(run, text)
        failures += run_failures
        level = run.rsplit("_", 1)[0]
        for name, row in rows.items():
            table.setdefault(level, {}).setdefault(name, {}).update(row)
    return table, failures


def render(table):
    def figure(row, side, index):
        value = row.get(side, (None, None))[index]
        return "-" if value is None else f"{value:.1f}"

    header = (f"{'Level':<10} {'Ports':<16} {'Dir':<4} {'Max':>8} {'Min':>8} "
              f"{'Setup SS':>9} {'Hold FF':>9}")
    lines = [header, "-" * len(header)]
    for level, rows in table.items():
        for name, row in rows.items():
            lines.append(f"{level:<10} {name:<16} {row['direction']:<4} "
                         f"{figure(row, 'setup', 1):>8} {figure(row, 'hold', 1):>8} "
                         f"{figure(row, 'setup', 0):>9} {figure(row, 'hold', 0):>9}")
    return lines


def load(folder, runs):
    texts = {}
    for run in runs:
        path = os.path.join(folder, f"budget_{run}.rpt")
        texts[run] = open(path, encoding="utf-8").read() if os.path.exists(path) else None
    return texts


# ----------------------------------------------------------------------------
# Self test
# ----------------------------------------------------------------------------
SLACK_FIGURE = re.compile(r"-?\d+(?:\.\d+)?\s+slack \((?:MET|VIOLATED)\)")


def passing_copy(text):
    """The same report with every slack moved to a passing value."""
    return SLACK_FIGURE.sub("10.00   slack (MET)", text)


def first_group(text):
    match = re.search(r"^group (\S+) ", text, flags=re.M)
    return match.group(1) if match else None


def selftest(texts):
    run = next((run for run, text in texts.items() if text is not None), None)
    if run is None:
        print("selftest: no budget report to break")
        return 1
    good = passing_copy(texts[run])
    if check({run: good})[1]:
        print("selftest: the passing copy fails, so the breaks prove nothing")
        return 1
    group = first_group(good)

    breaks = {
        "slack miss in one group": lambda t: SLACK_FIGURE.sub("-2.50   slack (VIOLATED)", t, count=1),
        "path without slack": lambda t: SLACK_FIGURE.sub("", t, count=1),
        "path without external delay": lambda t: re.sub(r"(input|output) external delay",
                                                        "external", t, count=1),
        "group with no path": lambda t: re.sub(r"(check \w+\n)Startpoint:(?:.|\n)*?(end check)",
                                               r"\1No paths found.\n\2", t, count=1),
        "group with no port": lambda t: re.sub(rf"^group {re.escape(group)} (\w+) \d+$",
                                               rf"group {group} \1 0", t, count=1, flags=re.M),
        "check left open": lambda t: t.replace("end check", "", 1),
        "unreadable line": lambda t: t.replace("check ", "chekc ", 1),
        "missing header": lambda t: re.sub(r"^sdc .*\n", "", t, count=1, flags=re.M),
        "cut short": lambda t: t.rsplit("end", 1)[0],
        "other corner": lambda t: re.sub(r"^corner\s+\S+", "corner       TT", t, count=1, flags=re.M),
    }
    missed = 0
    for label, doctor in breaks.items():
        failures = check({run: doctor(good)})[1]
        print(f"selftest: {label}: " + (f"caught ({failures[0]})" if failures else "MISSED"))
        missed += not failures
    failures = check({run: good, "fec_top_XX": None})[1]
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

    table, failures = check(texts)
    print("\n".join(render(table)))
    for failure in failures:
        print(f"FAIL budgets {failure}")
    if failures:
        print(f"FAIL budgets: {len(failures)} missed")
    else:
        print(f"PASS budgets: every port group meets its budget in {', '.join(args.runs)}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
