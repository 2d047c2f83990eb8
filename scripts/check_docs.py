#!/usr/bin/env python3
# ============================================================================
# check_docs.py : reStructuredText documents parse without warnings
# ============================================================================
import argparse
import io
import sys

import docutils.core
import docutils.utils

BROKEN_SAMPLE = """Title
=====

+-----+-----+
| a   | b   |
+-----+
"""


def problems(text, source):
    messages = io.StringIO()
    settings = {"halt_level": 5, "report_level": 2, "warning_stream": messages}
    try:
        docutils.core.publish_doctree(text, source_path=source, settings_overrides=settings)
    except docutils.utils.SystemMessage as error:
        return [str(error)]
    return [line for line in messages.getvalue().splitlines() if line.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="*")
    parser.add_argument("--selftest", action="store_true", help="a broken table must be reported")
    args = parser.parse_args()

    if args.selftest:
        found = problems(BROKEN_SAMPLE, "selftest.rst")
        print(f"selftest: {len(found)} problem(s) reported on a broken table")
        return 0 if found else 1

    if not args.files:
        print("no documents given")
        return 1
    failed = 0
    for path in args.files:
        with open(path, encoding="utf-8") as handle:
            found = problems(handle.read(), path)
        for line in found:
            print(line)
        failed += bool(found)
    print(f"docs: {len(args.files) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
