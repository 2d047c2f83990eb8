#!/usr/bin/env python3
# ============================================================================
# equiv_job.py : eqcheck job of one level's netlist against RTL
# ============================================================================

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

# Findings of gatesyn ref that leave values open in the reference
OPEN_VALUE_KINDS = {"x", "undriven", "full_case", "parallel_case"}


class JobError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def clocks_of(sdc):
    """Ports that the functional constraints make clocks."""
    text = open(sdc, encoding="utf-8").read()
    clocks = []
    for line in text.splitlines():
        if not line.strip().startswith("create_clock"):
            continue
        match = re.search(r"\[\s*get_ports\s+\{?\s*([\w\[\]]+)\s*\}?\s*\]", line)
        if match is None:
            raise JobError(f"{sdc}: clock without a port: {line.strip()}")
        clocks.append(match.group(1))
    if not clocks:
        raise JobError(f"{sdc}: no create_clock")
    return clocks


def write_reference(args, work):
    reference = os.path.join(work, "in", "ref.v")
    findings = os.path.join(work, "in", "findings.txt")
    command = ["gatesyn", "ref", "--top", args.top, "-o", reference, "--findings", findings,
               "--threads", str(args.threads)]
    for lib in args.lib + args.macro_lib:
        command += ["--lib", lib]
    for port in args.scan_output:
        command += ["--remove-port", port]
    for box in args.blackbox:
        command += ["--blackbox", box]
    command += args.rtl
    with open(os.path.join(work, "ref.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise JobError(f"gatesyn ref ended with {result.returncode}, see {work}/ref.log")

    kinds = {}
    for line in open(findings, encoding="utf-8"):
        words = line.split(None, 1)
        if words:
            kinds.setdefault(words[0], []).append(line.strip())
    if "stop" in kinds:
        raise JobError(f"gatesyn ref stopped: {kinds['stop'][0]}")
    if "z" in kinds:
        raise JobError(f"the reference holds z: {kinds['z'][0]}")
    return kinds


def copy_netlist(args, work):
    """Netlist without the scan outputs, and optionally with one gate changed."""
    text = open(args.netlist, encoding="utf-8").read()
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        raise JobError(f"{args.netlist}: no module {args.top}")
    body_start = header.end()
    ports = header.group(1)
    body = text[body_start:]
    for port in args.scan_output:
        ports, count = re.subn(r"\s*\b" + re.escape(port) + r"\b\s*,?", "", ports, count=1)
        if count != 1:
            raise JobError(f"{args.netlist}: no port {port} on {args.top}")
        # The port becomes a wire, since routed netlists drive it from a cell
        body, count = re.subn(r"\n\s*output\s+(\[\d+:\d+\]\s*)?" + re.escape(port) + r"\s*;",
                              lambda match: "\n  wire " + (match.group(1) or "") + port + ";", body, count=1)
        if count != 1:
            raise JobError(f"{args.netlist}: no output declaration of {port}")
        body = re.sub(r"\n\s*assign\s+" + re.escape(port) + r"(\[\d+\])?\s*=[^;]*;", "", body)
    ports = ports.rstrip().rstrip(",")
    text = text[:header.start()] + f"module {args.top} ({ports});" + body

    changed = None
    if args.mutate:
        gate = re.search(r"\n\s*(XOR2)(x\w+_ASAP7_75t_\w+)\s+(\S+)", text)
        if gate is None:
            raise JobError(f"{args.netlist}: no XOR2 gate to change")
        text = text[:gate.start(1)] + "XNOR2" + text[gate.end(1):]
        changed = f"XNOR2{gate.group(2)} {gate.group(3)}"

    path = os.path.join(work, "in", "net.v")
    with open(path, "w") as out:
        out.write(text)
    return changed


def copy_stages(stages, work):
    """The stages go beside the inputs, since eqcheck refuses links."""
    target = os.path.join(work, "in", "stages")

    def link_or_copy(source, destination):
        try:
            os.link(source, destination)
        except OSError:
            shutil.copy2(source, destination)

    if not os.path.isfile(os.path.join(stages, "hints.lec")):
        raise JobError(f"{stages}: no hints.lec, synthesis ran without its stages")
    shutil.copytree(os.path.realpath(stages), target, copy_function=link_or_copy)


# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(args, work, clocks, kinds):
    open_values = sorted(OPEN_VALUE_KINDS & set(kinds))
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(os.path.abspath(lib) for lib in args.lib + args.macro_lib)}",
        "mode: replace",
        f"golden_x: {'dont_care' if open_values else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
    ]
    # Several clocks: crossings are signed off by the crossing check, not here
    if len(clocks) > 1:
        lines.append("control_rule: off")
    constants = ", ".join(f"{name}: {value}" for name, value in
                          (item.split("=", 1) for item in args.constant))
    if constants:
        lines.append(f"constants: {{{constants}}}")
    lines += [
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as out:
        out.write("\n".join(lines) + "\n")
    return open_values


def run(args):
    work = os.path.realpath(args.work)
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(os.path.join(work, "in"))
    start = time.time()

    clocks = clocks_of(args.sdc)
    kinds = write_reference(args, work)
    changed = copy_netlist(args, work)
    copy_stages(args.stages, work)
    open_values = write_job(args, work, clocks, kinds)

    print(f"equivalence {args.top}: {args.netlist} against RTL, clocks {' '.join(clocks)}, "
          f"constants {' '.join(args.constant) or 'none'}")
    if open_values:
        print(f"  reference leaves values open ({', '.join(open_values)}), so golden_x is dont_care")
        for kind in open_values:
            for line in kinds[kind][:5]:
                print(f"    {line}")
    if changed:
        print(f"  bad input: {changed} (was XOR2)")

    with open(os.path.join(work, "eqcheck.out"), "w") as log:
        result = subprocess.run(shlex.split(args.checker) + ["job.yaml"], cwd=work,
                                stdout=log, stderr=subprocess.STDOUT)
    verdict = "no verdict"
    for line in open(os.path.join(work, "eqcheck.out"), encoding="utf-8", errors="replace"):
        if "Verdict:" in line:
            verdict = line.split("Verdict:", 1)[1].strip()
    print(f"  {time.time() - start:.0f} s, exit {result.returncode}: {verdict}")
    print(f"  job and log in {work}")

    if args.mutate:
        if result.returncode == 1:
            print(f"equivalence selftest {args.top}: PASS, the changed netlist was refused")
            return 0
        print(f"equivalence selftest {args.top}: FAIL, exit {result.returncode} on a changed netlist")
        return 1
    if result.returncode == 0:
        print(f"equivalence {args.top}: PASS")
        return 0
    print(f"equivalence {args.top}: FAIL")
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description="Prove a netlist equal to the RTL with eqcheck.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="stages folder of the synthesis run")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="cell libraries")
    parser.add_argument("--macro-lib", nargs="*", default=[], help="macro and block libraries")
    parser.add_argument("--blackbox", nargs="*", default=[], help="modules kept as boxes, as in synthesis")
    parser.add_argument("--sdc", required=True, help="functional constraints, for the clocks")
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE held input")
    parser.add_argument("--scan-output", action="append", default=[], help="output left out of both")
    parser.add_argument("--work", required=True)
    parser.add_argument("--checker", default="eqcheck --config", help="command to which the job file is appended")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock budget in seconds")
    parser.add_argument("--mutate", action="store_true",
                        help="change one XOR2 to XNOR2 in the copy and expect a difference")
    args = parser.parse_args()
    try:
        return run(args)
    except JobError as error:
        print(f"equivalence {args.top}: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
