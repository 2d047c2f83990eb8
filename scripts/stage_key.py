#!/usr/bin/env python3
# ============================================================================
# stage_key.py : content key of one flow stage
# ============================================================================
# A stage's key is rewritten only when its content changes, so that make,
# which compares dates, runs a stage again only when some input changed.

import argparse
import hashlib
import os
import re
import sys

RULE = re.compile(r"^# -{20,}$")


def settings_sections(path, names):
    """Return the text of the named sections of a settings file."""
    lines = open(path, encoding="utf-8").read().splitlines()
    sections = {}
    current = None
    index = 0
    while index < len(lines):
        if (RULE.match(lines[index]) and index + 2 < len(lines)
                and RULE.match(lines[index + 2])):
            current = lines[index + 1].lstrip("# ").strip().lower()
            sections[current] = []
            index += 3
            continue
        if current is not None:
            sections[current].append(lines[index])
        index += 1
    return "\n".join("\n".join(sections.get(name, [])) for name in names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("key")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--settings")
    parser.add_argument("--sections", nargs="*", default=[])
    parser.add_argument("--text", default="")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for path in args.files:
        if not os.path.isfile(path):
            # No key then, so that the stage fails in place of passing as done
            if os.path.isfile(args.key):
                os.remove(args.key)
            sys.exit(f"stage_key: missing input {path}")
        digest.update(path.encode())
        digest.update(open(path, "rb").read())
    if args.settings:
        digest.update(settings_sections(args.settings, args.sections).encode())
    digest.update(args.text.encode())
    key = digest.hexdigest() + "\n"

    old = open(args.key).read() if os.path.isfile(args.key) else ""
    # Written whole by a rename, since two makes may start side by side
    if key != old:
        os.makedirs(os.path.dirname(args.key) or ".", exist_ok=True)
        temporary = f"{args.key}.{os.getpid()}"
        with open(temporary, "w") as handle:
            handle.write(key)
        os.replace(temporary, args.key)


if __name__ == "__main__":
    main()
