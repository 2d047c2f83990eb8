#!/usr/bin/env python3
# ============================================================================
# fourstate.py : four-state run of fec_top after reset
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import OUTPUT_DELAY_NS, ChainError, write_cell_models  # noqa: E402

BENCH_TOP = "fec_fourstate_tb"

# Flop and latch outputs of the cell models get this delay in place of the
# scan shift's 1 ns, so that the netlist runs at the core clock's own period.
# It only has to outlast the delta cycles of the ungated and gated clocks.
FLOP_DELAY_NS = 0.1

# Broken copies for the self-test. In the RTL the receive output stage loses
# the reset of its beat count, and in the netlist the data input of that
# count's lowest flop is left open, so rx_out_valid never resolves.
BROKEN_FILE   = "fec_rx_out.sv"
BROKEN_LINE   = "      count_q <= '0;\n"
BROKEN_FLOP   = "u_decoder.u_rx_out.count_q[0]"
BROKEN_SIGNAL = "rx_out_valid"


class RunError(Exception):
    pass


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def simulate(simulator, work, tag, files, plusargs):
    file_list = os.path.join(work, f"{tag}.f")
    with open(file_list, "w") as out:
        for path in files:
            if not os.path.isfile(path):
                raise RunError(f"{path}: not found")
            out.write(os.path.abspath(path) + "\n")

    log_path = os.path.join(work, f"{tag}.log")
    command = shlex.split(simulator) + [BENCH_TOP, "-f", file_list] + plusargs
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT)
        except OSError as error:
            raise RunError(f"simulator did not start: {error}")
    elapsed = time.time() - start

    lines = open(log_path, encoding="utf-8", errors="replace").read().splitlines()
    findings = [line for line in lines if line.startswith(("UNKNOWN ", "FAIL ", "FOURSTATE FAIL"))]
    summary = [line for line in lines if line.startswith(("CHECKED ", "NOTE "))]
    passed = (result.returncode == 0
              and any(line.strip() == "FOURSTATE PASS" for line in lines)
              and not findings)
    return {
        "passed": passed,
        "returncode": result.returncode,
        "elapsed": elapsed,
        "findings": findings,
        "summary": summary,
        "log": log_path,
        "completed": any(line.startswith("CHECKED ") for line in lines),
    }


def show(name, run):
    print(f"four-state {name}: simulation {run['elapsed']:.1f} s, exit {run['returncode']}, log {run['log']}")
    for line in run["summary"]:
        print(f"  {line}")
    for line in run["findings"][:12]:
        print(f"  {line}")
    if len(run["findings"]) > 12:
        print(f"  ... {len(run['findings']) - 12} more")


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
def gate_sources(args):
    models = write_cell_models(args.cell_models, args.work)
    pattern = f"buf #({OUTPUT_DELAY_NS}) ("
    for path in models:
        text = open(path, encoding="utf-8").read()
        if pattern not in text:
            raise RunError(f"{path}: no flop output delay to shorten")
        with open(path, "w") as out:
            out.write(text.replace(pattern, f"buf #({FLOP_DELAY_NS}) ("))
    return models + args.memory_model + args.netlist


def broken_netlist(sources, netlist, work):
    """Copy of the sources with the data input of one flop left open."""
    text = open(netlist, encoding="utf-8", errors="replace").read()
    start = re.search(r"\\" + re.escape(BROKEN_FLOP) + r"\S*\s*\(", text)
    if start is None:
        raise RunError(f"{netlist}: flop {BROKEN_FLOP} not found")
    end = text.index(";", start.end())
    statement, count = re.subn(r"\.D\s*\([^()]*\)", ".D()", text[start.start():end])
    if count != 1:
        raise RunError(f"{netlist}: {BROKEN_FLOP} has no single D pin")
    target = os.path.join(work, "broken_" + os.path.basename(netlist))
    with open(target, "w") as out:
        out.write(text[:start.start()] + statement + text[end:])
    return [target if path == netlist else path for path in sources]


def broken_copy(sources, work):
    """Copy of the sources with one reset line taken out."""
    folder = os.path.join(work, "broken")
    os.makedirs(folder, exist_ok=True)
    copied = []
    hits = 0
    for path in sources:
        if os.path.basename(path) != BROKEN_FILE:
            copied.append(path)
            continue
        text = open(path, encoding="utf-8").read()
        hits += text.count(BROKEN_LINE)
        target = os.path.join(folder, BROKEN_FILE)
        with open(target, "w") as out:
            out.write(text.replace(BROKEN_LINE, ""))
        copied.append(target)
    if hits != 1:
        raise RunError(f"{BROKEN_FILE}: the reset line to remove was found {hits} times, not once")
    return copied


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def run(args):
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    if args.netlist:
        sources = gate_sources(args)
    else:
        sources = list(args.source)
    name = args.name or ("netlist" if args.netlist else "rtl")
    if not sources:
        raise RunError("no sources given")
    files = sources + [args.bench]

    if args.selftest:
        if args.netlist:
            broken = broken_netlist(sources, args.netlist[0], args.work) + [args.bench]
        else:
            broken = broken_copy(sources, args.work) + [args.bench]
        result = simulate(args.simulator, args.work, "broken", broken, args.plusarg)
        show("selftest", result)
        caught = (not result["passed"] and result["completed"]
                  and any(line.startswith(f"UNKNOWN {BROKEN_SIGNAL} ") for line in result["findings"]))
        if not caught:
            print(f"four-state selftest: FAIL, the broken register behind {BROKEN_SIGNAL} was not caught")
            return 1
        print(f"four-state selftest: PASS, the broken register behind {BROKEN_SIGNAL} was caught")
        return 0

    result = simulate(args.simulator, args.work, name, files, args.plusarg)
    show(name, result)
    if not result["passed"]:
        print(f"four-state {name}: FAIL")
        return 1
    print(f"four-state {name}: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check that no control output of fec_top is unknown after reset.")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, to which the bench top, a file list and plusargs are appended")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--source", nargs="*", default=[], help="RTL and model sources, in compile order")
    parser.add_argument("--netlist", action="append", default=[], help="gate netlist, top level and blocks")
    parser.add_argument("--memory-model", action="append", default=[])
    parser.add_argument("--cell-models", help="folder of the kit's cell models, for netlists")
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--name", help="name of the run, its file list and its log")
    parser.add_argument("--selftest", action="store_true",
                        help="run on a copy with one register broken and expect the check to fail")
    args = parser.parse_args()
    if args.netlist and not args.cell_models:
        parser.error("--netlist needs --cell-models")
    try:
        return run(args)
    except (RunError, ChainError, OSError) as error:
        print(f"four-state: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
