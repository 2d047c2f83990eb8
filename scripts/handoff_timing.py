#!/usr/bin/env python3
# ============================================================================
# handoff_timing.py : hand-off slack against sign-off's figures
# ============================================================================

import argparse
import copy
import hashlib
import json
import os
import re
import sys

TOLERANCE_PS = 0.5
RUNS = ["func_SS", "func_FF", "shift_SS", "shift_FF"]
COMPARED = [(run, side) for run in RUNS for side in ("setup", "hold")]
KEYS = ["level", "mode", "corner", "unannotated", "setup_slack_ps", "hold_slack_ps"]


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def parse_report(text):
    """Key and value of every line of one session's report."""
    lines = text.splitlines()
    if not lines or lines[-1].strip() != "end":
        raise ValueError("report does not end with its closing line")
    values = {}
    for line in lines[:-1]:
        words = line.split()
        if len(words) != 2:
            raise ValueError(f"cannot read line '{line}'")
        values[words[0]] = words[1]
    for key in KEYS:
        if key not in values:
            raise ValueError(f"no {key} line")
    for key in ("setup_slack_ps", "hold_slack_ps"):
        try:
            values[key] = float(values[key])
        except ValueError:
            raise ValueError(f"{key} is '{values[key]}', not a number") from None
    if not re.fullmatch(r"\d+", values["unannotated"]):
        raise ValueError(f"unannotated is '{values['unannotated']}', not a count")
    values["unannotated"] = int(values["unannotated"])
    return values


def file_hash(path, cache={}):
    if path not in cache:
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        cache[path] = digest.hexdigest()
    return cache[path]


def current_hash(path):
    return file_hash(path) if os.path.isfile(path) else None


# ----------------------------------------------------------------------------
# Judging
# ----------------------------------------------------------------------------
# Sign-off configuration of each level's layout, where its name differs
RUN_NAMES = {}


def judge(level, reports, signoff, hasher):
    """Printed lines and failed items of one level."""
    lines, failures = [], []
    expected = RUN_NAMES.get(level, level)

    def item(name, passed, detail):
        lines.append(f"{'PASS' if passed else 'FAIL'} handoff {level} {name}: {detail}")
        if not passed:
            failures.append(f"{level} {name}")

    # Sign-off figures, of this level and of the layout now built
    if signoff is None:
        item("sign-off", False, "no report.json in the sign-off folder")
        return lines, failures
    try:
        run = json.loads(signoff)
        figures = run["figures"]
        inputs = run["inputs"]
    except (ValueError, KeyError, TypeError) as error:
        item("sign-off", False, f"cannot read report.json ({error})")
        return lines, failures
    if run.get("name") != expected:
        item("sign-off", False, f"report.json is of {run.get('name')}, not {expected}")
        return lines, failures
    changed = [path for path, digest in sorted(inputs.items()) if hasher(path) != digest]
    item("sign-off inputs", not changed,
         f"{len(inputs)} files as sign-off read them" if not changed
         else "changed since sign-off ran: " + ", ".join(changed))

    # Hand-off sessions
    values = {}
    for name in RUNS:
        text = reports.get(name)
        if text is None:
            item(name, False, "report missing")
            continue
        try:
            values[name] = parse_report(text)
        except ValueError as error:
            item(name, False, str(error))
            continue
        mode, corner = name.split("_")
        found = [values[name]["level"], values[name]["mode"], values[name]["corner"]]
        if found != [level, mode, corner]:
            item(name, False, f"report holds {' '.join(found)}")
            del values[name]
            continue
        item(f"{name} parasitics", values[name]["unannotated"] == 0,
             f"{values[name]['unannotated']} drivers without parasitics")

    # Worst setup and hold slack of each session
    for name, side in COMPARED:
        if name not in values:
            continue
        key = f"{side}_slack_{name}_ns"
        if not isinstance(figures.get(key), (int, float)):
            item(f"{name} {side}", False, f"sign-off gives no figure {key}")
            continue
        reference = 1000.0 * figures[key]
        measured = values[name][f"{side}_slack_ps"]
        apart = abs(measured - reference)
        item(f"{name} {side}", apart <= TOLERANCE_PS,
             f"hand-off {measured:.3f} ps, sign-off {reference:.3f} ps, "
             f"apart {apart:.3f} ps (at most {TOLERANCE_PS:.1f})")
    return lines, failures


def check(levels, hasher=current_hash):
    """levels: {level: (reports, signoff text)}; printed lines and failed items."""
    lines, failures = [], []
    for level, (reports, signoff) in levels.items():
        level_lines, level_failures = judge(level, reports, signoff, hasher)
        lines += level_lines
        failures += level_failures
    return lines, failures


# ----------------------------------------------------------------------------
# Self test
# ----------------------------------------------------------------------------
def replace(text, key, value):
    return re.sub(rf"^{key}\s+.*$", f"{key:<18} {value}", text, count=1, flags=re.M)


def shift(text, key, step):
    value = float(re.search(rf"^{key}\s+(\S+)", text, flags=re.M).group(1))
    return replace(text, key, f"{value + step:.6f}")


def passing_copy(level, reports, signoff):
    """The same reports with every compared figure on sign-off's own."""
    figures = json.loads(signoff)["figures"]
    good = {}
    for name in RUNS:
        text = replace(reports[name], "unannotated", "0")
        for compared, side in COMPARED:
            if compared == name:
                text = replace(text, f"{side}_slack_ps",
                               f"{1000.0 * figures[f'{side}_slack_{name}_ns']:.6f}")
        good[name] = text
    return good


def selftest(levels):
    level = next((name for name, (reports, signoff) in levels.items()
                  if signoff is not None and all(reports.get(run) for run in RUNS)), None)
    if level is None:
        print("selftest: no level with all its reports and sign-off figures to break")
        return 1
    reports, signoff = levels[level]
    try:
        good = passing_copy(level, reports, signoff)
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        print(f"selftest: cannot make a passing copy ({error})")
        return 1
    recorded = json.loads(signoff)["inputs"]
    hasher = recorded.get
    if check({level: (good, signoff)}, hasher)[1]:
        print("selftest: the passing copy fails, so the breaks prove nothing")
        return 1

    def report_break(name, doctor):
        broken = dict(good)
        broken[name] = doctor(good[name])
        return broken, signoff

    def signoff_break(doctor):
        run = copy.deepcopy(json.loads(signoff))
        doctor(run)
        return good, json.dumps(run)

    def drop(name):
        broken = dict(good)
        del broken[name]
        return broken, signoff

    first_input = sorted(recorded)[0]
    breaks = {
        "setup 1.9 ps above sign-off's": report_break(
            "func_SS", lambda t: shift(t, "setup_slack_ps", 1.9)),
        "hold 0.6 ps below sign-off's": report_break(
            "shift_FF", lambda t: shift(t, "hold_slack_ps", -0.6)),
        "hold at SS 0.6 ps above sign-off's": report_break(
            "func_SS", lambda t: shift(t, "hold_slack_ps", 0.6)),
        "setup at FF 0.6 ps above sign-off's": report_break(
            "func_FF", lambda t: shift(t, "setup_slack_ps", 0.6)),
        "setup 0.6 ps below sign-off's in shift mode": report_break(
            "shift_SS", lambda t: shift(t, "setup_slack_ps", -0.6)),
        "drivers without parasitics": report_break(
            "func_FF", lambda t: replace(t, "unannotated", "12")),
        "report of another corner": report_break(
            "func_SS", lambda t: replace(t, "corner", "TT")),
        "report of another level": report_break(
            "func_FF", lambda t: replace(t, "level", "other")),
        "unreadable figure": report_break(
            "shift_SS", lambda t: replace(t, "setup_slack_ps", "n/a")),
        "missing line": report_break(
            "func_FF", lambda t: re.sub(r"^hold_slack_ps .*\n", "", t, flags=re.M)),
        "cut short": report_break("shift_FF", lambda t: t.rsplit("end", 1)[0]),
        "missing report": drop("func_FF"),
        "sign-off without the figure": signoff_break(
            lambda run: run["figures"].pop("hold_slack_func_FF_ns")),
        "sign-off of another level": signoff_break(
            lambda run: run.update(name="other")),
        "sign-off of another layout": signoff_break(
            lambda run: run["inputs"].update({first_input: "0" * 64})),
        "no sign-off figures": (good, None),
        "unreadable sign-off report": (good, signoff[: len(signoff) // 2]),
    }
    missed = 0
    for label, (broken_reports, broken_signoff) in breaks.items():
        failures = check({level: (broken_reports, broken_signoff)}, hasher)[1]
        print(f"selftest: {label}: " + (f"caught ({failures[0]})" if failures else "MISSED"))
        missed += not failures
    return 1 if missed else 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def load(folder, signoff_dirs):
    levels = {}
    for level, signoff_dir in signoff_dirs.items():
        reports = {}
        for name in RUNS:
            path = os.path.join(folder, f"{level}.{name}.rpt")
            reports[name] = open(path, encoding="utf-8").read() if os.path.exists(path) else None
        path = os.path.join(signoff_dir, "report.json")
        signoff = open(path, encoding="utf-8").read() if os.path.exists(path) else None
        levels[level] = (reports, signoff)
    return levels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--signoff", nargs="+", required=True, metavar="LEVEL=FOLDER")
    parser.add_argument("--run-name", nargs="*", default=[], metavar="LEVEL=NAME")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    for entry in args.run_name:
        level, _, name = entry.partition("=")
        if not level or not name:
            parser.error(f"--run-name takes LEVEL=NAME, not '{entry}'")
        RUN_NAMES[level] = name

    signoff_dirs = {}
    for entry in args.signoff:
        level, _, folder = entry.partition("=")
        if not level or not folder:
            parser.error(f"--signoff takes LEVEL=FOLDER, not '{entry}'")
        signoff_dirs[level] = folder
    levels = load(args.dir, signoff_dirs)

    if args.selftest:
        return selftest(levels)

    lines, failures = check(levels)
    print("\n".join(lines))
    if failures:
        print(f"HANDOFF TIMING FAIL: {len(failures)} item(s): " + "; ".join(failures))
        return 1
    print(f"HANDOFF TIMING PASS: {', '.join(levels)} within {TOLERANCE_PS:.1f} ps "
          "of sign-off's worst setup and hold slack at SS and FF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
