#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chain flush simulation of a placed level
# ============================================================================

import argparse
import glob
import os
import random
import re
import shlex
import subprocess
import sys
import time

PATTERN_BITS = 96
HALF_PERIOD_NS = 5
OUTPUT_DELAY_NS = 1

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
KIT_VT = "_ASAP7_75t_R"
VT_SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_SL")


class ChainError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                  # (direction, name, msb, lsb)
        self.instances = []              # (cell, name, {pin: net})
        self.alias = {}
        self.loads = {}
        self.drivers = {}
        self.port_nets = {}

    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(net, net) != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[second] = first

    def nets_of(self, direction):
        """Canonical net of every port bit of one direction."""
        if direction not in self.port_nets:
            self.port_nets[direction] = {self.find(bit): bit for bit in self.port_bits(direction)}
        return self.port_nets[direction]

    def port_bits(self, direction):
        bits = []
        for port_direction, name, msb, lsb in self.ports:
            if port_direction != direction:
                continue
            if msb is None:
                bits.append(name)
            else:
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{i}]" for i in range(msb, lsb + step, step))
        return bits


STATEMENT = re.compile(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.\s*(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$", re.S)


def clean_net(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = open(path, encoding="utf-8", errors="replace").read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        if re.search(r"\\\S*;", text):
            raise ChainError(f"{path}: an escaped name holds a semicolon")
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            module = Module(match.group(1))
            for statement in match.group(3).split(";"):
                read_statement(module, statement)
            modules[module.name] = module
    return modules


def read_statement(module, statement):
    if not statement.strip():
        return
    declaration = DECLARATION.match(statement)
    if declaration:
        kind, msb, lsb, names = declaration.groups()
        if kind == "wire":
            return
        for name in names.split(","):
            name = clean_net(name)
            if msb is None:
                module.ports.append((kind, name, None, None))
            else:
                module.ports.append((kind, name, int(msb), int(lsb)))
        return
    words = statement.split(None, 1)
    if words[0] == "assign":
        left, right = (clean_net(side) for side in words[1].split("=", 1))
        module.join(left, right)
        return
    instance = STATEMENT.match(statement)
    if not instance:
        raise ChainError(f"{module.name}: cannot read statement '{statement.strip()[:80]}'")
    cell, name, body = instance.groups()
    pins = {}
    for pin, net in CONNECTION.findall(body):
        if net and not net.startswith("{") and "'" not in net:
            pins[pin] = clean_net(net)
    module.instances.append((cell, name, pins))


# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------
def base_name(cell):
    return CELL_SUFFIX.sub("", cell)


def cell_class(cell, modules):
    if cell in modules:
        return "block"
    base = base_name(cell)
    for prefix, kind in (("BUF", "buffer"), ("HB", "buffer"), ("INV", "inverter"),
                         ("AND2", "and"), ("SDF", "scan_flop"), ("DFF", "flop"),
                         ("ICG", "clock_gate")):
        if base.startswith(prefix):
            return kind
    return "other"


def output_pins(model_files):
    """Output pins of every cell and macro model, read from their sources."""
    outputs = {}
    for path in model_files:
        text = open(path, encoding="utf-8", errors="replace").read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\))?\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule", text, re.S):
            name, header, body = match.groups()
            header = header or ""
            names = set(re.findall(r"\boutput\s+(?:logic\s+|reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", header))
            for line in re.findall(r"\boutput\s+([^;]*);", body):
                line = re.sub(r"\[[^\]]*\]", " ", line)
                names.update(word.strip() for word in line.replace("reg", " ").split(",") if word.strip())
            outputs[name] = names
    return outputs


def index_module(module, modules, outputs):
    for cell, name, pins in module.instances:
        if cell in modules:
            cell_outputs = set(bit.split("[")[0] for bit in modules[cell].port_bits("output"))
        else:
            cell_outputs = outputs.get(cell)
            if cell_outputs is None:
                raise ChainError(f"{module.name}: no model of cell {cell}")
        for pin, net in pins.items():
            net = module.find(net)
            if pin in cell_outputs:
                module.drivers[net] = (cell, name, pins, pin)
            else:
                module.loads.setdefault(net, []).append((cell, name, pins, pin))


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
class Tracer:
    def __init__(self, modules, outputs):
        self.modules = modules
        for module in modules.values():
            index_module(module, modules, outputs)
        self.enable_trees = {}
        self.enable_nets = {}
        self.block_chains = {}
        self.clock_roots = {}

    def scan_enable_tree(self, module):
        """Nets of the scan_en tree, each with its depth, fanout and polarity."""
        if module.name in self.enable_trees:
            return self.enable_trees[module.name]
        tree = {}
        pending = [(module.find("scan_en"), 0, False)]
        while pending:
            net, depth, inverted = pending.pop()
            if net in tree and tree[net][0] <= depth:
                continue
            loads = module.loads.get(net, [])
            tree[net] = (depth, len(loads), inverted)
            for cell, name, pins, pin in loads:
                kind = cell_class(cell, self.modules)
                if kind in ("buffer", "inverter"):
                    pending.append((module.find(pins["Y"]), depth + 1, inverted ^ (kind == "inverter")))
        self.enable_trees[module.name] = tree
        return tree

    def scan_enable_nets(self, module):
        """Nets that carry scan_en itself.

        Repair builds the tree from buffers and from pairs of inverters, so a
        net between the two inverters of a pair carries its complement."""
        if module.name not in self.enable_nets:
            tree = self.scan_enable_tree(module)
            self.enable_nets[module.name] = {net for net, value in tree.items() if not value[2]}
        return self.enable_nets[module.name]

    def follow(self, module, net, inverted):
        """Chain elements reached from one net through buffers and inverters."""
        output_ports = module.nets_of("output")
        scan_en = self.scan_enable_nets(module)
        found = []
        pending = [(module.find(net), inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in output_ports and output_ports[net].startswith("scan_out"):
                found.append(("port", output_ports[net], inverted))
            for cell, name, pins, pin in module.loads.get(net, []):
                kind = cell_class(cell, self.modules)
                if kind in ("buffer", "inverter") and pin == "A":
                    pending.append((module.find(pins["Y"]), inverted ^ (kind == "inverter")))
                elif kind == "and" and pin in ("A", "B"):
                    other = pins.get("B" if pin == "A" else "A")
                    if other is not None and module.find(other) in scan_en:
                        pending.append((module.find(pins["Y"]), inverted))
                elif kind == "scan_flop" and pin == "SI":
                    found.append(("flop", (cell, name, pins), inverted))
                elif kind == "block":
                    inner = self.block_chain(cell, pin)
                    if inner is not None:
                        found.append(("block", (cell, name, pins, pin), inverted))
        return found

    def block_chain(self, cell, port):
        key = (cell, port)
        if key not in self.block_chains:
            inner = self.modules[cell]
            first = self.follow(inner, port, False)
            if not first or first[0][0] == "port":
                self.block_chains[key] = None
            else:
                self.block_chains[key] = self.trace(inner, port)
        return self.block_chains[key]

    def trace(self, module, in_port):
        """Walk one chain from its scan input port to its scan output port."""
        flops = []
        blocks = []
        length = 0
        elements = self.follow(module, in_port, False)
        visited = set()
        while True:
            if len(elements) != 1:
                where = flops[-1][1] if flops else in_port
                if not elements:
                    raise ChainError(f"{module.name}: chain from {in_port} ends after {where}, "
                                     f"{length} flops, on no scan input or scan output")
                names = ", ".join(str(item[1] if item[0] == "port" else item[1][1]) for item in elements)
                raise ChainError(f"{module.name}: chain from {in_port} forks after {where}: {names}")
            kind, item, inverted = elements[0]
            if kind == "port":
                return {"in": in_port, "out": item, "length": length, "inverted": inverted,
                        "flops": flops, "blocks": blocks}
            if kind == "flop":
                cell, name, pins = item
                if name in visited:
                    raise ChainError(f"{module.name}: chain from {in_port} loops at {name}")
                visited.add(name)
                flops.append((cell, name, pins))
                length += 1
                if "QN" in pins:
                    elements = self.follow(module, pins["QN"], not inverted)
                elif "Q" in pins:
                    elements = self.follow(module, pins["Q"], inverted)
                else:
                    raise ChainError(f"{module.name}: scan flop {name} drives nothing")
            else:
                cell, name, pins, pin = item
                inner = self.block_chains[(cell, pin)]
                out_net = pins.get(inner["out"])
                if out_net is None:
                    raise ChainError(f"{module.name}: {name}.{inner['out']} is open")
                blocks.append((name, inner))
                length += inner["length"]
                elements = self.follow(module, out_net, inverted ^ inner["inverted"])

    def clock_root(self, module, net):
        """Input port that clocks a net, through buffers, inverters and clock gates."""
        net = module.find(net)
        key = (module.name, net)
        if key in self.clock_roots:
            return self.clock_roots[key]
        inputs = module.nets_of("input")
        start = net
        for _ in range(64):
            if net in inputs:
                self.clock_roots[key] = inputs[net]
                return inputs[net]
            driver = module.drivers.get(net)
            if driver is None:
                break
            cell, name, pins, pin = driver
            kind = cell_class(cell, self.modules)
            if kind in ("buffer", "inverter"):
                net = module.find(pins["A"])
            elif kind == "clock_gate":
                net = module.find(pins["CLK"])
            else:
                break
        raise ChainError(f"{module.name}: clock net {start} comes from no input port")

    def chain_clocks(self, module, chain):
        clocks = set()
        for cell, name, pins in chain["flops"]:
            clocks.add(self.clock_root(module, pins["CLK"]))
        for name, inner in chain["blocks"]:
            instance = next(item for item in module.instances if item[1] == name)
            inner_module = self.modules[instance[0]]
            for inner_clock in self.chain_clocks(inner_module, inner):
                clocks.add(self.clock_root(module, instance[2][inner_clock]))
        return clocks


def trace_level(modules, outputs, top):
    tracer = Tracer(modules, outputs)
    module = modules[top]
    chains = []
    scan_inputs = [bit for bit in module.port_bits("input") if re.fullmatch(r"scan_in(\[\d+\])?", bit)]
    for bit in sorted(scan_inputs, key=lambda bit: int(re.sub(r"\D", "", bit) or 0)):
        chain = tracer.trace(module, bit)
        chain["clocks"] = tracer.chain_clocks(module, chain)
        if len(chain["clocks"]) != 1:
            raise ChainError(f"{top}: chain from {bit} crosses clocks {sorted(chain['clocks'])}")
        chains.append(chain)
    if not chains:
        raise ChainError(f"{top}: no scan_in port")
    return tracer, chains


# ----------------------------------------------------------------------------
# Structural checks
# ----------------------------------------------------------------------------
def level_findings(tracer, module, chains, report):
    """Structural problems, which fail the check, and notes for the record."""
    problems = []
    notes = []
    chained = {name for chain in chains for cell, name, pins in chain["flops"]}
    scan_en = tracer.scan_enable_nets(module)
    unchained = []
    off_tree = []
    plain = []
    for cell, name, pins in module.instances:
        kind = cell_class(cell, tracer.modules)
        if kind == "scan_flop":
            if name not in chained:
                unchained.append(name)
            if module.find(pins.get("SE", "")) not in scan_en:
                off_tree.append(name)
        elif kind == "clock_gate":
            if module.find(pins.get("SE", "")) not in scan_en:
                off_tree.append(name)
        elif kind == "flop":
            plain.append((cell, name))
    if unchained:
        problems.append(f"{len(unchained)} scan flops in no chain, such as {unchained[0]}")
    if off_tree:
        problems.append(f"{len(off_tree)} scan or test enables off the scan_en tree, such as {off_tree[0]}")

    # Flops left out of the chains
    synchronizer = [name for cell, name in plain if re.search(r"\.stage1\b", name)]
    cleared = [name for cell, name in plain if base_name(cell).startswith("DFFASR")]
    other = [name for cell, name in plain if name not in synchronizer and name not in cleared]
    notes.append(f"flops outside the chains: {len(synchronizer)} synchronizer first stages, "
                 f"{len(cleared)} with asynchronous clear, {len(other)} others")
    for name in cleared + other[:20]:
        notes.append(f"  not scanned: {name}")
    if other:
        problems.append(f"{len(other)} plain flops are neither synchronizer first stages nor cleared")

    # Chain ends
    for chain in chains:
        if not chain["flops"]:
            continue
        first, last = chain["flops"][0][1], chain["flops"][-1][1]
        notes.append(f"chain {chain['in']} starts on {first} and ends on {last}")
        for name in (first, last):
            if re.search(r"\.stage\d\b", name):
                notes.append(f"  chain {chain['in']} has synchronizer flop {name} at one end")

    # Scan enable tree
    tree = tracer.scan_enable_tree(module)
    depths = [tree[module.find(pins["SE"])][0] for cell, name, pins in module.instances
              if cell_class(cell, tracer.modules) in ("scan_flop", "clock_gate")
              and module.find(pins.get("SE", "")) in tree]
    fanout = max(value[1] for value in tree.values())
    notes.append(f"scan_en tree: {len(tree) - 1} buffered nets, largest fanout {fanout}, "
                 f"port fanout {tree[module.find('scan_en')][1]}, enables at depth "
                 f"{min(depths, default=0)} to {max(depths, default=0)}")
    if len(tree) == 1:
        problems.append("scan_en drives every enable from its port, without a buffer tree")

    if report is not None:
        own = sorted(len(chain["flops"]) for chain in chains if chain["flops"])
        listed = sorted(report.values())
        if own != listed:
            problems.append(f"chain lengths traced {own} differ from the scan report {listed}")
    return problems, notes


def read_report(path):
    chains = {}
    for line in open(path, encoding="utf-8"):
        words = line.split()
        if len(words) == 2:
            chains[words[0]] = int(words[1])
    if not chains:
        raise ChainError(f"{path}: no chain listed")
    return chains


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
def write_cell_models(kit_dir, work):
    """Kit models, renamed from RVT to each threshold in use.

    Flop and latch outputs get a delay of OUTPUT_DELAY_NS. The clock tree has
    no delay here and a flop behind a clock gate sees its edge some delta
    cycles late, so without it that flop could take its neighbour's new value
    in the same shift."""
    sources = sorted(path for path in glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*.v")))
    sources.append(os.path.join(kit_dir, "empty.v"))
    if len(sources) < 6:
        raise ChainError(f"{kit_dir}: kit cell models missing")
    paths = []
    for suffix in VT_SUFFIXES:
        path = os.path.join(work, f"cells{suffix}.v")
        with open(path, "w") as out:
            for source in sources:
                text = open(source, encoding="utf-8", errors="replace").read()
                text = text.replace(KIT_VT, suffix)
                text = re.sub(r"(module\s+(?:DFF|SDF|DHL|DLL)\w*\s*\(.*?endmodule)",
                              lambda match: re.sub(r"\bbuf\s*\(\s*(QN?)\s*,",
                                                   rf"buf #({OUTPUT_DELAY_NS}) (\1,", match.group(1)),
                              text, flags=re.S)
                out.write(text)
                out.write("\n")
        paths.append(path)
    return paths


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
BENCH = """\
// ============================================================================
// scan_bench.sv : scan flush of {top}, written by scan_shift.py
// ============================================================================

`timescale 1ns/10ps

module scan_bench;

  localparam int CHAINS       = {chains};
  localparam int EDGES        = {edges};
  localparam int PATTERN_BITS = {pattern_bits};

  localparam int LENGTH  [CHAINS] = '{{{lengths}}};
  localparam bit INVERT  [CHAINS] = '{{{inverts}}};
  localparam int IN_BIT  [CHAINS] = '{{{in_bits}}};
  localparam int OUT_BIT [CHAINS] = '{{{out_bits}}};
  localparam bit [PATTERN_BITS-1:0] PATTERN [CHAINS] = '{{{patterns}}};

  logic                   shift_clock = 1'b0;
  logic [{in_width}-1:0]  scan_in     = '0;
  wire  [{out_width}-1:0] scan_out;

  int first_known [CHAINS];
  int hits        [CHAINS];
  int failures;

  {top} dut (
{connections}
  );

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known[chain] = -1;
      hits[chain]        = 0;
    end

    // Shift
    for (int count = 1; count <= EDGES; count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[IN_BIT[chain]] = (count <= PATTERN_BITS) ? PATTERN[chain][count-1] : 1'b0;
      end
      #{half} shift_clock = 1'b1;
      #{half} shift_clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic logic value    = scan_out[OUT_BIT[chain]];
        automatic int   position = count - LENGTH[chain];
        if (value !== 1'bx && first_known[chain] < 0) begin
          first_known[chain] = count;
        end
        if (position >= 0 && position < PATTERN_BITS) begin
          if (value === (PATTERN[chain][position] ^ INVERT[chain])) begin
            hits[chain]++;
          end
        end
      end
    end

    // Results
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d first_known %0d matches %0d of %0d",
               chain, LENGTH[chain], first_known[chain], hits[chain], PATTERN_BITS);
      if (first_known[chain] != LENGTH[chain] || hits[chain] != PATTERN_BITS) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $error("scan shift: %0d chains failed", failures);
    end
    $finish;
  end

endmodule
"""


def write_bench(path, module, chains, seed):
    rng = random.Random(seed)
    in_bits = module.port_bits("input")
    out_bits = module.port_bits("output")
    clocks = sorted({clock for chain in chains for clock in chain["clocks"]})

    def index(bit):
        match = re.search(r"\[(\d+)\]$", bit)
        return int(match.group(1)) if match else 0

    def width(name):
        for direction, port, msb, lsb in module.ports:
            if port == name:
                return 1 if msb is None else abs(msb - lsb) + 1
        raise ChainError(f"{module.name}: no port {name}")

    patterns = [rng.getrandbits(PATTERN_BITS) for chain in chains]
    connections = []
    for direction, name, msb, lsb in module.ports:
        if name in clocks:
            value = "shift_clock"
        elif name == "scan_en":
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name} ({value})")

    text = BENCH.format(
        chains=len(chains),
        edges=max(chain["length"] for chain in chains) + PATTERN_BITS,
        pattern_bits=PATTERN_BITS,
        lengths=", ".join(str(chain["length"]) for chain in chains),
        inverts=", ".join(str(int(chain["inverted"])) for chain in chains),
        in_bits=", ".join(str(index(chain["in"])) for chain in chains),
        out_bits=", ".join(str(index(chain["out"])) for chain in chains),
        patterns=", ".join(f"{PATTERN_BITS}'h{pattern:x}" for pattern in patterns),
        in_width=width("scan_in"),
        out_width=width("scan_out"),
        top=module.name,
        connections=",\n".join(connections),
        half=HALF_PERIOD_NS)
    with open(path, "w") as out:
        out.write(text)


def simulate(simulator, work, tag, files, chains):
    file_list = os.path.join(work, f"{tag}.f")
    with open(file_list, "w") as out:
        for path in files:
            out.write(os.path.abspath(path) + "\n")
    log_path = os.path.join(work, f"{tag}.log")
    command = shlex.split(simulator) + ["scan_bench", "-f", file_list]
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT)
    elapsed = time.time() - start

    seen = {}
    for line in open(log_path, encoding="utf-8", errors="replace"):
        match = re.search(r"CHAIN (\d+) length (\d+) first_known (-?\d+) matches (\d+) of (\d+)", line)
        if match:
            seen[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    passed = result.returncode == 0 and len(seen) == len(chains)
    lines = []
    for number, chain in enumerate(chains):
        if number not in seen:
            lines.append(f"  {chain['in']}: no result")
            passed = False
            continue
        length, first_known, matches, bits = seen[number]
        ok = first_known == length and matches == bits
        passed = passed and ok
        lines.append(f"  {chain['in']:12} -> {chain['out']:12} length {length:6}  first known bit at "
                     f"edge {first_known:6}  pattern {matches}/{bits}  {'pass' if ok else 'FAIL'}")
    return passed, elapsed, lines, log_path


# ----------------------------------------------------------------------------
# Broken copy
# ----------------------------------------------------------------------------
def cut_copy(netlist, chains, work):
    """Copy of the netlist with the scan input of one flop left open."""
    chain = max((chain for chain in chains if chain["flops"]), key=lambda chain: len(chain["flops"]))
    cell, name, pins = chain["flops"][len(chain["flops"]) // 2]
    text = open(netlist, encoding="utf-8", errors="replace").read()
    start = re.search(re.escape(name) + r"\s*\(", text)
    if start is None:
        raise ChainError(f"{netlist}: instance {name} not found")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    cut, count = re.subn(r"\.SI\s*\([^()]*\)", ".SI()", statement)
    if count != 1:
        raise ChainError(f"{netlist}: {name} has no single SI pin")
    path = os.path.join(work, "cut_" + os.path.basename(netlist))
    with open(path, "w") as out:
        out.write(text[:start.start()] + cut + text[end:])
    return path, name


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def run(args):
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    start = time.time()
    models = write_cell_models(args.cell_models, args.work)
    netlists = [args.netlist] + args.block_netlist
    modules = read_netlists(netlists)
    if args.top not in modules:
        raise ChainError(f"{args.netlist}: no module {args.top}")
    outputs = output_pins(models + args.memory_model)
    tracer, chains = trace_level(modules, outputs, args.top)
    module = modules[args.top]
    report = read_report(args.report) if args.report else None
    problems, notes = level_findings(tracer, module, chains, report)
    print(f"scan shift {args.top}: {len(chains)} chains traced in {time.time() - start:.1f} s")
    for chain in chains:
        blocks = " + ".join(f"{name} ({inner['length']})" for name, inner in chain["blocks"])
        print(f"  {chain['in']:12} -> {chain['out']:12} {chain['length']:6} flops "
              f"({len(chain['flops'])} own{', ' + blocks if blocks else ''}), "
              f"clock {next(iter(chain['clocks']))}, {'inverting' if chain['inverted'] else 'not inverting'}")
    for note in notes:
        print(f"  {note}")
    for problem in problems:
        print(f"  PROBLEM {problem}")

    bench = os.path.join(args.work, "scan_bench.sv")
    write_bench(bench, module, chains, args.seed)
    files = models + args.memory_model + netlists + [bench]

    if args.selftest:
        return selftest(args, outputs, files, chains)

    passed, elapsed, lines, log_path = simulate(args.simulator, args.work, "shift", files, chains)
    print(f"scan shift {args.top}: simulation {elapsed:.1f} s, log {log_path}")
    for line in lines:
        print(line)
    if problems or not passed:
        print(f"scan shift {args.top}: FAIL")
        return 1
    print(f"scan shift {args.top}: PASS")
    return 0


def selftest(args, outputs, files, chains):
    """The broken copy must be refused by the tracer and fail in simulation."""
    cut_path, name = cut_copy(args.netlist, chains, args.work)
    print(f"scan shift selftest: scan input of {name} cut in {cut_path}")
    try:
        modules = read_netlists([cut_path] + args.block_netlist)
        trace_level(modules, outputs, args.top)
        traced = "accepted"
    except ChainError as error:
        traced = f"refused ({error})"
    print(f"  tracer: {traced}")

    cut_files = [cut_path if path == args.netlist else path for path in files]
    passed, elapsed, lines, log_path = simulate(args.simulator, args.work, "cut", cut_files, chains)
    print(f"  simulation {elapsed:.1f} s, log {log_path}")
    for line in lines:
        print(line)
    if traced == "accepted" or passed:
        print("scan shift selftest: FAIL, the broken chain was not caught")
        return 1
    print("scan shift selftest: PASS, the broken chain was caught")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block-netlist", action="append", default=[])
    parser.add_argument("--memory-model", action="append", default=[])
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--report", help="chain list of the scan step, name and length a line")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, to which the bench top and a file list are appended")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--selftest", action="store_true",
                        help="cut one scan connection in a copy and expect both checks to fail")
    args = parser.parse_args()
    try:
        return run(args)
    except ChainError as error:
        print(f"scan shift {args.top}: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
