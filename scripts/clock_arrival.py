#!/usr/bin/env python3
# ============================================================================
# clock_arrival.py : clock insertion and skew by sink class
# ============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import report_checks  # noqa: E402

# ----------------------------------------------------------------------------
# Targets (ps)
# ----------------------------------------------------------------------------
MAX_INSERTION = 650.0
MAX_BLOCK_SKEW = 120.0
MAX_SLICE_SKEW = 60.0

CORNERS = ["SS", "TT", "FF"]
CORE_CLOCK = "core_clk"
SLICES = [f"u_slice{index}" for index in range(4)]
REGIONS = SLICES + ["top"]
JUDGED = ("flop", "sram")
COLUMNS = ["clock", "region", "class", "sinks", "mean", "min", "max", "early", "late"]


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def parse(text):
    """Header values, table rows and slice pin arrivals of one corner."""
    lines = text.splitlines()
    if not lines or lines[-1].strip() != "end":
        raise ValueError("report does not end with its closing line")
    values, rows, pins = {}, [], {}
    table = False
    for line in lines[:-1]:
        words = line.split()
        if not words:
            continue
        if words == COLUMNS:
            table = True
        elif words[0].startswith("slice_pin_"):
            pins[words[0][len("slice_pin_"):]] = [float(word) for word in words[1:4]]
            table = False
        elif table:
            if len(words) != len(COLUMNS):
                raise ValueError(f"cannot read table line '{line}'")
            row = dict(zip(COLUMNS, words))
            try:
                row["sinks"] = int(row["sinks"])
                for column in COLUMNS[4:]:
                    row[column] = float(row[column])
            except ValueError:
                raise ValueError(f"cannot read table line '{line}'") from None
            rows.append(row)
        else:
            values[words[0]] = " ".join(words[1:])
    if not rows:
        raise ValueError("no arrival table")
    for key in ("corner", "top_spef", "unclocked"):
        if key not in values:
            raise ValueError(f"no {key} line")
    return values, rows, pins


# ----------------------------------------------------------------------------
# Judging
# ----------------------------------------------------------------------------
def judge(corner, text):
    lines, failures = [], []
    target = report_checks.target_writer("clock", corner, lines, failures)

    try:
        values, rows, pins = parse(text)
        unclocked = int(values["unclocked"])
    except ValueError as error:
        target("report", False, str(error))
        return lines, failures
    if values["corner"] != corner:
        target("report", False, f"holds corner {values['corner']}")
        return lines, failures

    core = {(row["region"], row["class"]): row for row in rows if row["clock"] == CORE_CLOCK}
    missing = [f"{region} {kind}" for region in REGIONS for kind in JUDGED
               if (region, kind) not in core]
    target("sinks", not missing and unclocked == 0 and values["top_spef"] != "none",
           f"{sum(row['sinks'] for row in rows)} sinks, {unclocked} unclocked, "
           f"top parasitics {values['top_spef']}"
           + (f", no {', '.join(missing)} sinks" if missing else ""))

    for row in rows:
        lines.append(f"     clock {corner} {row['clock']:<9} {row['region']:<9} {row['class']:<5} "
                     f"{row['sinks']:6d} sinks  min {row['min']:7.1f}  mean {row['mean']:7.1f}  "
                     f"max {row['max']:7.1f}  late {row['late']:7.1f} ps")
    for slice, (mid, early, late) in sorted(pins.items()):
        lines.append(f"     clock {corner} {slice} clock pin {mid:7.1f} ps ({early:.1f} to {late:.1f})")

    judged = [row for row in rows if row["class"] in JUDGED]
    if judged:
        worst = max(judged, key=lambda row: row["late"])
        target("insertion", worst["late"] <= MAX_INSERTION,
               f"latest {worst['late']:.1f} ps at {worst['clock']} {worst['region']} "
               f"{worst['class']} (at most {MAX_INSERTION:.0f})")

    block = [row for key, row in core.items() if key[1] in JUDGED]
    if block:
        low = min(row["min"] for row in block)
        high = max(row["max"] for row in block)
        target("block skew", high - low <= MAX_BLOCK_SKEW,
               f"{high - low:.1f} ps, {low:.1f} to {high:.1f} (at most {MAX_BLOCK_SKEW:.0f})")

    for slice in SLICES:
        inside = [core[(slice, kind)] for kind in JUDGED if (slice, kind) in core]
        if not inside:
            continue
        low = min(row["min"] for row in inside)
        high = max(row["max"] for row in inside)
        target(f"{slice} skew", high - low <= MAX_SLICE_SKEW,
               f"{high - low:.1f} ps, {low:.1f} to {high:.1f} (at most {MAX_SLICE_SKEW:.0f})")
    return lines, failures


def check(texts):
    return report_checks.check(texts, judge, "clock")


# ----------------------------------------------------------------------------
# Self test
# ----------------------------------------------------------------------------
def set_row(text, clock, region, kind, **changes):
    """The report with one table row changed."""
    out = []
    for line in text.splitlines(keepends=True):
        words = line.split()
        if words[:3] == [clock, region, kind] and len(words) == len(COLUMNS):
            row = dict(zip(COLUMNS, words))
            row.update({key: f"{value:.2f}" for key, value in changes.items()})
            line = (f"{row['clock']:<10} {row['region']:<9} {row['class']:<5} {row['sinks']:>7} "
                    + " ".join(f"{row[c]:>8}" for c in COLUMNS[4:]) + "\n")
        out.append(line)
    return "".join(out)


def passing_copy(text):
    """The same report with every arrival moved to 500 ps and every sink clocked."""
    text = re.sub(r"^top_spef\s+none$", f"{'top_spef':<24} /selftest/final.spef", text, flags=re.M)
    text = re.sub(r"^unclocked\s+\d+$", f"{'unclocked':<24} 0", text, flags=re.M)
    for line in text.splitlines():
        words = line.split()
        if len(words) == len(COLUMNS) and words[0] != "clock":
            text = set_row(text, *words[:3], mean=500, min=490, max=510, early=470, late=530)
    return text


def selftest(texts):
    breaks = {
        "late SRAM pin": lambda t: set_row(t, CORE_CLOCK, "u_slice3", "sram", late=651),
        "slow top flop": lambda t: set_row(t, CORE_CLOCK, "top", "flop", min=380, late=530),
        "slice skew": lambda t: set_row(t, CORE_CLOCK, "u_slice1", "flop", min=449),
        "unclocked sink": lambda t: re.sub(r"^unclocked\s+0$", "unclocked 3", t, flags=re.M),
        "no SRAM row": lambda t: "".join(line for line in t.splitlines(keepends=True)
                                         if not line.startswith(f"{CORE_CLOCK:<10} u_slice2  sram")),
        "top without parasitics": lambda t: re.sub(r"^top_spef\s+.*$", "top_spef none", t, flags=re.M),
        "unreadable figure": lambda t: t.replace("530.00", "n/a", 1),
        "cut short": lambda t: t.rsplit("end", 1)[0],
    }
    return report_checks.selftest(texts, check, passing_copy, breaks,
                                  ("missing corner", "XX"), "clock arrival")


if __name__ == "__main__":
    report_checks.main("clock arrival", "corners", CORNERS, "clock_arrival_{}.rpt",
                       check, selftest, "insertion and skew met at")
