#!/usr/bin/env python3
# ============================================================================
# hold_census.py : delay cells for hold by pin kind and cause
# ============================================================================

import argparse
import json
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_mix import CELL_LEFS, HOLD_MASTER, HOLD_NAME, read_netlist, tally  # noqa: E402
from census_readers import read_liberty, read_verilog  # noqa: E402
from lef_reader import read_sizes  # noqa: E402
from power_groups import MACRO  # noqa: E402

KINDS = ["scan input", "data input", "macro input", "output port"]
CAUSES = ["port budget", "clock skew", "short data path", "met without delay cells",
          "unconstrained"]

# Scan inputs are timed in shift mode, where scan_en is 1. Every other kind is
# timed in functional mode, where the scan path is switched off.
MODE_OF_KIND = {"scan input": "shift"}

RULE = """Cause of each delay cell, from the worst FF hold path through it:
  port budget      the path starts at an input port or ends at an output port
  clock skew       otherwise, when skew >= -(slack - delay), so that the path
                   would meet hold without its delay cells at zero skew
  short data path  otherwise, when the path misses hold without its delay cells
                   even at zero skew
  met without delay cells  slack - delay >= 0 (more delay than FF hold needs)
  unconstrained    no timed hold path passes the cell in its mode
where slack is the path's hold slack, delay the sum of the input-to-output
delays of the delay cells on it, and skew the capture clock arrival minus the
launch clock arrival plus the reconvergence adjustment of the check."""


def is_hold(master, instance):
    return bool(HOLD_MASTER.match(master) or HOLD_NAME.match(instance))


# ----------------------------------------------------------------------------
# Pins fed
# ----------------------------------------------------------------------------
def output_pins(netlist, cells, instance):
    """Connected outputs of one cell; logic such as a full adder has two."""
    cell = cells.get(netlist.instances[instance])
    if cell is None:
        raise ValueError(f"no view for {netlist.instances[instance]} ({instance})")
    outputs = [pin for pin, kind in cell.directions.items()
               if kind == "output" and (instance, pin) in netlist.pins]
    if not outputs:
        raise ValueError(f"{instance} has no connected output")
    return outputs


def output_pin(netlist, cells, instance):
    """The one connected output of a delay cell."""
    outputs = output_pins(netlist, cells, instance)
    if len(outputs) != 1:
        raise ValueError(f"{instance} has {len(outputs)} connected outputs")
    return outputs[0]


def kind_of(netlist, cells, instance, pin):
    """Kind of one load pin, or None for combinational logic."""
    if not instance:
        return "output port"
    master = netlist.instances[instance]
    if MACRO.match(master):
        return "macro input"
    cell = cells.get(master)
    if cell is None:
        raise ValueError(f"no view for {master} ({instance})")
    if cell.sequential or cell.clock_gate:
        if pin in cell.clock_pins:
            raise ValueError(f"delay cell reaches the clock pin {instance}/{pin}")
        return "scan input" if pin == "SI" else "data input"
    return None


def pins_fed(netlist, cells, start):
    """Kinds of the pins that a delay cell feeds, through further delay cells
    and, where it feeds logic, through that logic to the next register."""
    kinds, through_logic = set(), False
    front, seen = [start], {start}
    while front:
        instance = front.pop()
        loads = []
        for out in output_pins(netlist, cells, instance):
            loads += netlist.nets.get(netlist.pins[(instance, out)], [])
        for load, pin in loads:
            if load == instance or (load and cells.get(netlist.instances[load]) is not None
                                    and cells[netlist.instances[load]].direction(pin) != "input"):
                continue
            if load and is_hold(netlist.instances[load], load):
                if load not in seen:
                    seen.add(load)
                    front.append(load)
                continue
            kind = kind_of(netlist, cells, load, pin)
            if kind:
                kinds.add(kind)
            elif load not in seen:
                through_logic = True
                seen.add(load)
                front.append(load)
    return kinds, through_logic


def list_cells(args):
    netlist = read_verilog(args.netlist)
    cells = read_liberty(args.liberty)
    rows = []
    for instance, master in sorted(netlist.instances.items()):
        if not is_hold(master, instance):
            continue
        kinds, through_logic = pins_fed(netlist, cells, instance)
        if not kinds:
            raise ValueError(f"delay cell {instance} feeds no register, macro or port")
        kind = kinds.pop() if len(kinds) == 1 else "mixed: " + " + ".join(sorted(kinds))
        mode = MODE_OF_KIND.get(kind, "func")
        rows.append({"instance": instance, "master": master,
                     "pin": output_pin(netlist, cells, instance),
                     "kind": kind, "mode": mode, "logic": through_logic})
    return rows


# ----------------------------------------------------------------------------
# Causes
# ----------------------------------------------------------------------------
def read_paths(paths):
    found = {}
    for path in paths:
        ended = False
        for number, line in enumerate(open(path, encoding="utf-8"), 1):
            words = line.rstrip("\n").split("\t")
            if words[0] == "path" and len(words) == 12:
                slack, delay, capture, crpr = (float(words[index]) for index in (2, 10, 8, 9))
                launch = None if words[7] == "none" else float(words[7])
                found[words[1]] = {"slack": slack, "delay": delay, "capture": capture,
                                   "crpr": crpr, "launch": launch, "start": words[3],
                                   "start_port": words[4] == "1", "end": words[5],
                                   "end_port": words[6] == "1", "count": int(words[11])}
            elif words[0] == "unconstrained" and len(words) == 2:
                found[words[1]] = None
            elif words[0] == "end" and len(words) == 1:
                ended = True
            elif not (len(line.split()) >= 2 and line.split()[0] in
                      ("level", "mode", "netlist", "spef", "sdc", "cells")):
                raise ValueError(f"{path}:{number}: unparsed line {line[:60].rstrip()}")
        if not ended:
            raise ValueError(f"{path}: no end line, the session stopped early")
    return found


def end_kind(path, masters):
    """Kind of the pin at which a timed path ends."""
    if path["end_port"]:
        return "output port"
    instance, _, pin = path["end"].rpartition("/")
    if MACRO.match(masters.get(instance, "")):
        return "macro input"
    return "scan input" if pin == "SI" else "data input"


def cause_of(path):
    if path is None:
        return "unconstrained", None, None
    if path["start_port"] or path["end_port"]:
        return "port budget", None, None
    bare = path["slack"] - path["delay"]
    skew = path["capture"] - path["launch"] + path["crpr"] if path["launch"] is not None else None
    if bare >= 0:
        return "met without delay cells", bare, skew
    if skew is not None and bare + skew >= 0:
        return "clock skew", bare, skew
    return "short data path", bare, skew


def summarize(args):
    rows = json.load(open(args.cells_json, encoding="utf-8"))
    paths = read_paths(args.paths)
    sizes = read_sizes(args.lef)
    areas = {name: width * height for name, (width, height) in sizes.items()}
    missing = [row["instance"] for row in rows if row["instance"] not in paths]
    if missing:
        raise ValueError(f"{len(missing)} delay cells without a timing line, e.g. {missing[0]}")

    modules = read_netlist(args.netlist)
    if args.level not in modules:
        raise ValueError(f"{args.netlist}: no module {args.level}")
    figures = tally(modules[args.level], areas)

    masters = {name: master for master, name in modules[args.level]}
    table = defaultdict(lambda: [0, 0.0])
    for row in rows:
        if row["master"] not in areas:
            raise ValueError(f"no LEF size for {row['master']}")
        path = paths[row["instance"]]
        if row["kind"].startswith("mixed") and path is not None:
            row["fanout"] = row["kind"]
            row["kind"] = end_kind(path, masters)
        cause, bare, skew = cause_of(path)
        row.update(cause=cause, area=areas[row["master"]], bare=bare, skew=skew)
        for key in ((row["kind"], cause), (row["kind"], "all"), ("all", cause), ("all", "all")):
            table[key][0] += 1
            table[key][1] += row["area"]
    return rows, dict(table), figures


def write(args, rows, table, figures):
    kinds = KINDS + sorted({row["kind"] for row in rows} - set(KINDS))
    total_count, total_area = table[("all", "all")]
    lines = [f"{'level':<14} {args.level}", f"{'netlist':<14} {args.netlist}",
             f"{'timing':<14} {' '.join(args.paths)}", "", RULE, "",
             "Scan inputs are judged in shift mode, every other kind in functional mode.", "",
             f"{'kind':<40} {'cells':>7} {'um2':>9}"]
    for kind in kinds:
        count, area = table.get((kind, "all"), (0, 0.0))
        lines.append(f"{kind:<40} {count:>7} {area:>9.2f}")
    lines += [f"{'all':<40} {total_count:>7} {total_area:>9.2f}", "",
              f"{'cause':<40} {'cells':>7} {'um2':>9}"]
    for cause in CAUSES:
        count, area = table.get(("all", cause), (0, 0.0))
        lines.append(f"{cause:<40} {count:>7} {area:>9.2f}")
    lines += ["", "cells by kind and cause",
              f"{'kind':<24}" + "".join(f" {cause[:15]:>15}" for cause in CAUSES)]
    for kind in kinds:
        lines.append(f"{kind[:24]:<24}" + "".join(
            f" {table.get((kind, cause), (0, 0))[0]:>15}" for cause in CAUSES))
    logic = sum(1 for row in rows if row["logic"])
    mixed = sum(1 for row in rows if "fanout" in row)
    lines += ["", f"delay cells feeding more than one kind: {mixed}, counted by the pin at "
              "which their worst path ends"]
    share = 100.0 * total_area / figures["area"]
    mix = 100.0 * figures["hold_area"] / figures["area"]
    lines += ["", f"delay cells reaching their pins through logic: {logic}",
              f"standard cell area {figures['area']:.2f} um2, delay cells {total_area:.2f} um2, "
              f"{share:.2f}% (cell mix: {figures['hold']} cells, {mix:.2f}%)"]
    verdict = "PASS" if figures["hold"] == total_count and abs(share - mix) < 0.005 else "FAIL"
    lines += [f"{verdict} census: delay cells agree with the cell mix", "end"]
    summary = {"level": args.level, "cells": total_count, "area": total_area,
               "cell_area": figures["area"],
               "table": {f"{kind}|{cause}": value for (kind, cause), value in table.items()}}
    return verdict, lines, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", help="views for pin directions (--list)")
    parser.add_argument("--list", help="write the delay cells to this file and stop")
    parser.add_argument("--cells-json", help="cells written by --list")
    parser.add_argument("--paths", nargs="+", help="timing session outputs")
    parser.add_argument("--lef", nargs="+", default=CELL_LEFS)
    parser.add_argument("--out", help="report")
    args = parser.parse_args()

    try:
        for path in [args.netlist] + (args.liberty or []) + (args.paths or []):
            if not os.path.isfile(path):
                raise ValueError(f"{path} is missing")
        if args.list:
            if not args.liberty:
                raise ValueError("--list needs --liberty")
            rows = list_cells(args)
            with open(args.list, "w", encoding="utf-8") as handle:
                for row in rows:
                    handle.write(f"{{{row['instance']}}} {row['pin']} {row['mode']}\n")
            with open(args.list + ".json", "w", encoding="utf-8") as handle:
                json.dump(rows, handle)
            print(f"census {args.level}: {len(rows)} delay cells listed")
            return
        if not (args.cells_json and args.paths and args.out):
            raise ValueError("a report needs --cells-json, --paths and --out")
        verdict, lines, summary = write(args, *summarize(args))
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL hold census {args.level}: {error}")
        sys.exit(1)
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.splitext(args.out)[0] + ".json", "w", encoding="utf-8") as handle:
        json.dump(summary, handle, indent=1)
    print("\n".join(lines))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
