#!/usr/bin/env python3
# ============================================================================
# check_route.py : router DRC report of a routed level is clean
# ============================================================================
import argparse
import re
import sys

BAD_SAMPLE = "violation type: Short\n  srcs: net1 net2\n  bbox = ( 1, 2 ) - ( 3, 4 ) on Layer M2\n"


def violations(text):
    return len(re.findall(r"^\s*violation type:", text, re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", nargs="?")
    parser.add_argument("--selftest", action="store_true", help="a report with one marker must fail")
    args = parser.parse_args()

    if args.selftest:
        found = violations(BAD_SAMPLE)
        print(f"selftest: {found} violation(s) found in a report with one marker")
        return 0 if found == 1 else 1

    if not args.report:
        print("no report given")
        return 1
    try:
        with open(args.report, encoding="utf-8") as handle:
            found = violations(handle.read())
    except OSError as error:
        print(f"cannot read the router report: {error}")
        return 1
    print(f"{args.report}: {found} router DRC violation(s)")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
