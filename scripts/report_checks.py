# ============================================================================
# report_checks.py : shared loop and verdict of report checks
# ============================================================================

import argparse
import os
import sys


# ----------------------------------------------------------------------------
# Reading and judging
# ----------------------------------------------------------------------------
def load(folder, names, pattern):
    """Text of each named report, None where the file is missing."""
    texts = {}
    for name in names:
        path = os.path.join(folder, pattern.format(name))
        texts[name] = open(path, encoding="utf-8").read() if os.path.exists(path) else None
    return texts


def target_writer(prefix, name, lines, failures):
    """A function that writes the PASS or FAIL line of one target of a report."""
    def target(label, passed, detail):
        lines.append(f"{'PASS' if passed else 'FAIL'} {prefix} {name} {label}: {detail}")
        if not passed:
            failures.append(f"{name} {label}")
    return target


def check(texts, judge, prefix):
    """Printed lines and failed targets of every report, a missing one failing."""
    lines, failures = [], []
    for name, text in texts.items():
        if text is None:
            lines.append(f"FAIL {prefix} {name} report: missing")
            failures.append(f"{name} report")
            continue
        report_lines, report_failures = judge(name, text)
        lines += report_lines
        failures += report_failures
    return lines, failures


# ----------------------------------------------------------------------------
# Self test
# ----------------------------------------------------------------------------
def selftest(texts, check, passing_copy, breaks, missing, subject):
    """A passing copy of the first report, then each break of it and a missing report."""
    name = next((name for name, text in texts.items() if text is not None), None)
    if name is None:
        print(f"selftest: no {subject} report to break")
        return 1
    good = passing_copy(texts[name])
    if check({name: good})[1]:
        print("selftest: the passing copy fails, so the breaks prove nothing")
        return 1

    missed = 0
    for label, doctor in breaks.items():
        failures = check({name: doctor(good)})[1]
        print(f"selftest: {label}: " + (f"caught ({failures[0]})" if failures else "MISSED"))
        missed += not failures

    label, absent = missing
    failures = check({name: good, absent: None})[1]
    print(f"selftest: {label}: " + (f"caught ({failures[0]})" if failures else "MISSED"))
    missed += not failures
    return 1 if missed else 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main(title, option, names, pattern, check, selftest, met):
    """Read the reports named by --OPTION from --dir and print one verdict."""
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument(f"--{option}", nargs="+", default=names)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    names = getattr(args, option)

    texts = load(args.dir, names, pattern)
    if args.selftest:
        sys.exit(selftest(texts))

    lines, failures = check(texts)
    print("\n".join(lines))
    if failures:
        print(f"FAIL {title}: {len(failures)} missed ({', '.join(failures)})")
    else:
        print(f"PASS {title}: {met} {', '.join(names)}")
    sys.exit(1 if failures else 0)
