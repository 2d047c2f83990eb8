#!/usr/bin/env python3
# ============================================================================
# condense.py : short counterexample table from a Murphi log
# ============================================================================

import re
import sys

STEP = re.compile(r'^(Startstate|Rule) "([^"]+)"(?:, (.*))? fired\.$')


def read_log(path):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    try:
        start = lines.index("The following is the error trace for the error:")
    except ValueError:
        sys.exit(f"{path}: no error trace")

    problem = next(line.strip() for line in lines[start + 1:] if line.strip())
    problem = re.sub(r"^Assertion failed: \S+: ", "assertion ", problem)
    steps = []
    for line in lines[start + 1:]:
        match = STEP.match(line)
        if match:
            params = {}
            if match.group(3):
                for item in match.group(3).split(", "):
                    key, value = item.split(": ")
                    params[key] = value
            steps.append((match.group(2), params, {}))
        elif steps and ":" in line and not line.startswith("\t"):
            key, value = line.split(":", 1)
            steps[-1][2][key] = value
    return problem, steps


def request_text(kind, word):
    if kind == "IDLE":
        return "-"
    return f"{kind.replace('WANT_', '').replace('_', ' ').lower()} w{word}"


def pipeline_table(steps):
    rows = ["cycle  arrival request  peel request    command issued"]
    state = {}
    cycle = 0
    for name, params, changes in steps:
        state.update(changes)
        if name == "requests stop":
            rows.append(f"{cycle:5d}  requests stop")
            continue
        if name != "cycle":
            continue
        arrival = request_text(params["arrival_kind"], params["arrival_word"])
        peel = request_text(params["peel_kind"], params["peel_word"])
        command = "-"
        if state.get("slice_in.valid") == "true":
            command = f"{state['slice_in.op'].lower()} w{state['slice_in.word']}"
        rows.append(f"{cycle:5d}  {arrival:<15}  {peel:<14}  {command}")
        cycle += 1
    return rows


def tracker_table(steps):
    rows = ["step  event"]
    number = 0
    for name, params, changes in steps:
        if name == "reset":
            continue
        number += 1
        words = []
        for key, value in params.items():
            if key == "damaged":
                if value == "true":
                    words.append("framing error")
            else:
                words.append(f"{key} {value}")
        rows.append(f"{number:4d}  {name}" + (f" ({', '.join(words)})" if words else ""))
    return rows


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: condense.py LOG")
    problem, steps = read_log(sys.argv[1])
    pipeline = any("slice_in.valid" in changes for _, _, changes in steps)
    rows = pipeline_table(steps) if pipeline else tracker_table(steps)
    print(f"Violation: {problem}")
    print()
    print("\n".join(rows))


if __name__ == "__main__":
    main()
