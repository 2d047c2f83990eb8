#!/usr/bin/env python3
# ============================================================================
# power_groups.py : sign-off power of one level by cell group
# ============================================================================

import argparse
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_mix import HOLD_MASTER, HOLD_NAME, PHYSICAL  # noqa: E402
from census_readers import interpolate, read_activity, read_liberty, read_verilog  # noqa: E402

# Power may differ from the sign-off total by rounding alone.
TOLERANCE_MW = 0.01

CLOCK_PORT = re.compile(r"create_clock\b.*\[get_ports\s+\{?\s*(\w+)")
MACRO = re.compile(r"^(fakeram|fec_slice$)")
BLOCK = "fec_slice"


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_instances(path):
    """[(instance, master, internal, switching, leakage, total)] in W."""
    rows = []
    with open(path, encoding="utf-8") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            try:
                if len(words) != 6:
                    raise ValueError
                rows.append((words[0], words[1], *(float(value) for value in words[2:])))
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed line {line[:60].rstrip()}")
    if not rows:
        raise ValueError(f"{path}: no instances")
    return rows


def clock_ports(paths):
    ports = []
    for path in paths:
        for line in open(path, encoding="utf-8"):
            match = CLOCK_PORT.search(line)
            if match and match.group(1) not in ports:
                ports.append(match.group(1))
    if not ports:
        raise ValueError(f"no create_clock on a port in {' '.join(paths)}")
    return ports


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
def trace_clocks(netlist, cells, ports):
    """Cells of the clock network by role, and the gate above each sink."""
    roles, gate_of, seen = {}, {}, set()
    front = [(netlist.pins.get(("", port), port), None) for port in ports]
    for port in ports:
        if ("", port) not in netlist.pins and port not in netlist.nets:
            raise ValueError(f"clock port {port} is not in the netlist")
    while front:
        net, gate = front.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.nets.get(net, []):
            if not instance:
                continue
            master = netlist.instances[instance]
            cell = cells.get(master)
            if MACRO.match(master) or (cell and cell.sequential):
                roles.setdefault(instance, "sink")
                gate_of[(instance, pin)] = gate
                continue
            if cell is None:
                raise ValueError(f"clock net {net} reaches {instance} ({master}) without a view")
            if cell.direction(pin) != "input":
                continue
            if cell.clock_gate:
                roles[instance] = "gate"
                next_gate = instance
            else:
                inputs = [name for name, kind in cell.directions.items() if kind == "input"]
                roles[instance] = "tree" if len(inputs) == 1 else "logic"
                next_gate = gate
            for name, kind in cell.directions.items():
                if kind == "output" and (instance, name) in netlist.pins:
                    front.append((netlist.pins[(instance, name)], next_gate))
    return roles, gate_of


# ----------------------------------------------------------------------------
# Clock-pin energy
# ----------------------------------------------------------------------------
def condition_probability(when, duty):
    """Probability of a Liberty when-condition from the duties of its pins."""
    if not when:
        return 1.0
    total = 0.0
    for term in when.replace("(", "").replace(")", "").split("+"):
        probability = 1.0
        for literal in term.replace("&", "*").split("*"):
            literal = literal.strip()
            if not literal:
                continue
            negated = literal.startswith("!")
            high = duty.get(literal.lstrip("!"), 0.5)
            probability *= (1.0 - high) if negated else high
        total += probability
    return min(total, 1.0)


def clock_pin_power(cell, pin, rate, duty, slew_ps):
    """Internal power of a clock pin in W at a toggle rate in 1/s.

    Each group's energy is the mean of its rise and fall tables, weighted by
    the probability of its when-condition, over every supply pin listed."""
    groups = cell.pin_power.get(pin, [])
    if not groups:
        return 0.0
    slew = slew_ps * 1e-12 / cell.time_unit
    energy = 0.0
    for group in groups:
        weight = condition_probability(group["when"], duty)
        energy += weight * (interpolate(group["rise"], slew) + interpolate(group["fall"], slew)) / 2
    return energy * cell.energy_unit * rate


def pin_duties(activity, instance, cell):
    duties = {}
    for name in cell.directions:
        key = f"{instance}.{name}"
        if key in activity:
            duties[name] = activity[key][1]
    return duties


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
def register_group(instance):
    """Register name with its bit and generate indices folded."""
    name = re.sub(r"\$_\w+$", "", instance)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def census(args):
    netlist = read_verilog(args.netlist)
    cells = read_liberty(args.liberty)
    activity = read_activity(args.activity)
    rows = read_instances(args.instances)
    report = json.load(open(args.report, encoding="utf-8"))["figures"]
    limits = tomllib.load(open(args.limits, "rb"))
    adders = limits.get("power", {}).get("macro_mw", {})
    ports = clock_ports(args.sdc)
    roles, gate_of = trace_clocks(netlist, cells, ports)

    clock_rate = max(activity[port][0] for port in ports if port in activity)
    missing = [row[0] for row in rows if row[0] not in netlist.instances]
    if missing:
        raise ValueError(f"{len(missing)} power instances not in the netlist, e.g. {missing[0]}")

    groups = defaultdict(float)
    counts = defaultdict(int)
    registers = defaultdict(lambda: {"count": 0, "power": 0.0, "clock": 0.0, "rate": 0.0,
                                      "gated": 0})
    srams = []
    blocks = []
    for instance, master, internal, switching, leakage, total in rows:
        cell = cells.get(master)
        if master == BLOCK:
            blocks.append(instance)
            continue
        if MACRO.match(master):
            if cell is None or not cell.clock_pins:
                raise ValueError(f"no typical view with a clock pin for {master}")
            pin = sorted(cell.clock_pins)[0]
            rate = activity.get(f"{instance}.{pin}", (0.0, 0.0))[0]
            share = clock_pin_power(cell, pin, rate, pin_duties(activity, instance, cell),
                                    args.clock_slew)
            enable = activity.get(f"{instance}.ce_in")
            srams.append((instance, master, total, share, rate, enable))
            groups["sram"] += total
            counts["sram"] += 1
            continue
        if PHYSICAL.match(master):
            groups["physical"] += total
            counts["physical"] += 1
            continue
        if cell is None:
            raise ValueError(f"no typical view for {master} ({instance})")
        if HOLD_MASTER.match(master) or HOLD_NAME.match(instance):
            key = "hold"
        elif cell.clock_gate:
            key = "gate"
        elif cell.sequential:
            pin = sorted(cell.clock_pins)[0]
            rate = activity.get(f"{instance}.{pin}", (0.0, 0.0))[0]
            share = clock_pin_power(cell, pin, rate, pin_duties(activity, instance, cell),
                                    args.clock_slew)
            groups["flop_clock"] += share
            groups["register"] += total - share
            counts["flop_clock"] += 1
            counts["register"] += 1
            group = registers[register_group(instance)]
            group["count"] += 1
            group["power"] += total
            group["clock"] += share
            group["rate"] += rate
            group["gated"] += gate_of.get((instance, pin)) is not None
            continue
        elif roles.get(instance) in ("tree", "logic"):
            key = "tree"
        else:
            key = "combinational"
        groups[key] += total
        counts[key] += 1

    adder_count = defaultdict(int)
    for _, master, *_ in srams:
        adder_count[master] += 1
    adder_mw = sum(adders.get(master, 0.0) * count for master, count in adder_count.items())
    unknown = [master for master in adder_count if master not in adders]
    if unknown:
        raise ValueError(f"no [power] macro_mw for {', '.join(unknown)} in {args.limits}")

    slice_mw = 0.0
    if blocks:
        if not args.block_report:
            raise ValueError(f"{len(blocks)} {BLOCK} instances but no --block-report")
        slice_mw = json.load(open(args.block_report, encoding="utf-8"))["figures"]["power_mw"]

    return {"groups": groups, "counts": counts, "registers": registers, "srams": srams,
            "blocks": blocks, "slice_mw": slice_mw, "adder_mw": adder_mw,
            "adder_count": dict(adder_count), "adders": adders, "report": report,
            "ports": ports, "clock_rate": clock_rate,
            "logic": sum(1 for role in roles.values() if role == "logic")}


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def write(result, args):
    groups, counts, report = result["groups"], result["counts"], result["report"]
    mw = {key: value * 1e3 for key, value in groups.items()}
    rows = [
        ("clock tree buffers and inverters", "tree"),
        ("clock gates", "gate"),
        ("flop clock pins", "flop_clock"),
        ("registers", "register"),
        ("combinational logic", "combinational"),
        ("delay cells for hold", "hold"),
        ("SRAM instances", "sram"),
    ]
    lines = [f"{'level':<22} {args.level}",
             f"{'instances':<22} {args.instances}",
             f"{'activity':<22} {args.activity}",
             f"{'netlist':<22} {args.netlist}",
             f"{'clock ports':<22} {' '.join(result['ports'])}",
             f"{'clock-pin slew':<22} {args.clock_slew:g} ps",
             "",
             f"{'group':<36} {'cells':>8} {'mW':>10} {'share':>7}"]
    total = report["power_mw"]
    summed = 0.0

    table = []

    def row(label, count, value):
        nonlocal summed
        summed += value
        table.append((label, count, value))
        lines.append(f"{label:<36} {count:>8} {value:>10.3f} {100 * value / total:>6.2f}%")

    for label, key in rows:
        row(label, counts.get(key, 0), mw.get(key, 0.0))
    for master, count in sorted(result["adder_count"].items()):
        row(f"macro adder {master}", count, count * result["adders"][master])
    if result["blocks"]:
        row(f"{BLOCK} instances", len(result["blocks"]), len(result["blocks"]) * result["slice_mw"])
    if counts.get("physical") or mw.get("physical"):
        row("fill, decap and tap cells", counts["physical"], mw.get("physical", 0.0))
    difference = summed - total
    verdict = "PASS" if abs(difference) <= TOLERANCE_MW else "FAIL"
    lines += ["",
              f"{'sum of groups':<36} {'':>8} {summed:>10.3f}",
              f"{'sign-off power_mw':<36} {'':>8} {total:>10.3f}",
              f"{verdict} total: groups sum to sign-off's power_mw within {TOLERANCE_MW} mW "
              f"(difference {difference:+.4f} mW)"]

    lines += ["", "Sign-off's own groups (mW)"]
    for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "macro_power_mw"):
        lines.append(f"  {key:<34} {report.get(key, float('nan')):>10.3f}")
    if result["logic"]:
        lines.append(f"  clock network cells with more than one input: {result['logic']}")

    rate = result["clock_rate"]
    srams = result["srams"]
    if srams:
        share = sum(item[3] for item in srams) * 1e3
        power = sum(item[2] for item in srams) * 1e3
        lines += ["", "SRAM clock pins and enables",
                  f"  {'instances':<34} {len(srams):>10}",
                  f"  {'instance power mW':<34} {power:>10.3f}",
                  f"  {'clock-pin share mW':<34} {share:>10.3f}",
                  f"  {'clock-pin share of SRAM power':<34} {100 * share / power:>9.1f}%"]
        enables = [item[5][1] for item in srams if item[5]]
        clocks = [item[4] / rate for item in srams]
        if enables:
            lines.append(f"  {'ce_in duty mean, min, max':<34} {sum(enables) / len(enables):>10.3f} "
                         f"{min(enables):.3f} {max(enables):.3f}")
        else:
            lines.append("  ce_in duty: no ce_in activity")
        lines.append(f"  {'clock toggle rate / port rate':<34} {min(clocks):>10.3f} to {max(clocks):.3f}")

    registers = sorted(result["registers"].items(), key=lambda item: -item[1]["power"])
    lines += ["", "Largest register groups (clock-pin toggle rate against the clock port's)",
              f"  {'group':<48} {'flops':>6} {'mW':>8} {'pin mW':>8} {'rate':>6} {'gated':>6}"]
    for name, group in registers[:10]:
        lines.append(f"  {name:<48} {group['count']:>6} {group['power'] * 1e3:>8.3f} "
                     f"{group['clock'] * 1e3:>8.3f} {group['rate'] / group['count'] / rate:>6.3f} "
                     f"{group['gated'] / group['count']:>6.2f}")
    lines.append("end")
    summary = {"level": args.level, "power_mw": total, "rows": table,
               "sram_clock_mw": sum(item[3] for item in srams) * 1e3,
               "sram_enable_duty": [item[5][1] for item in srams if item[5]]}
    return verdict, lines, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instances", required=True, help="sign-off's instances.tsv")
    parser.add_argument("--activity", required=True, help="sign-off's activity.tcl")
    parser.add_argument("--report", required=True, help="sign-off's report.json of the level")
    parser.add_argument("--block-report", help="sign-off's report.json of the slice")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="typical views")
    parser.add_argument("--clock-slew", type=float, default=20.0, help="ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.netlist, args.instances, args.activity, args.report, args.limits,
                 *args.sdc, *args.liberty] + ([args.block_report] if args.block_report else []):
        if not os.path.isfile(path):
            print(f"FAIL power groups {args.level}: {path} is missing")
            sys.exit(1)
    try:
        verdict, lines, summary = write(census(args), args)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL power groups {args.level}: {error}")
        sys.exit(1)
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.splitext(args.out)[0] + ".json", "w", encoding="utf-8") as handle:
        json.dump(summary, handle, indent=1)
    print("\n".join(lines))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
