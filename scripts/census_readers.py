# ============================================================================
# census_readers.py : netlist, Liberty and activity readers for the census
# ============================================================================

import gzip
import re

# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", re.S)
INSTANCE = re.compile(r"^(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(" + IDENTIFIER + r")\s*\(")
CONSTANT = re.compile(r"^\d*'[bhd][0-9a-fA-FxXzZ_]+$")


def plain(name):
    """An identifier without its escape."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_top(text):
    """Comma-separated items of a concatenation, outside nested braces."""
    items, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            items.append(text[start:index])
            start = index + 1
    items.append(text[start:])
    return [item.strip() for item in items if item.strip()]


class Netlist:
    """A flat netlist: ports, and the (instance, pin) list of every net."""

    def __init__(self):
        self.module = None
        self.ports = {}          # bit name: direction
        self.vectors = {}        # name: (msb, lsb)
        self.instances = {}      # name: master
        self.pins = {}           # (instance, pin): net
        self.nets = {}           # net: [(instance, pin)], instance "" for a port

    def bits(self, expression):
        """The net bits that a connection expression stands for, MSB first."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            if not expression.endswith("}"):
                raise ValueError(f"unparsed concatenation {expression[:60]}")
            bits = []
            for item in split_top(expression[1:-1]):
                bits.extend(self.bits(item))
            return bits
        if CONSTANT.match(expression):
            return [None] * int(expression.split("'")[0] or 1)
        match = re.match(r"^(" + IDENTIFIER + r")\s*(?:\[(\d+)(?::(\d+))?\])?$", expression)
        if not match:
            raise ValueError(f"unparsed net {expression[:60]}")
        name = plain(match.group(1))
        if match.group(2) is not None:
            high = int(match.group(2))
            low = int(match.group(3)) if match.group(3) is not None else high
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def connect(self, instance, pin, net):
        if net is None:
            return
        self.pins[(instance, pin)] = net
        self.nets.setdefault(net, []).append((instance, pin))


def join_aliases(netlist, aliases):
    """Merge the two sides of every assign into one net."""
    for target, source in aliases:
        if target is None or source is None or target == source:
            continue
        for member in netlist.nets.pop(target, []):
            netlist.pins[member] = source
            netlist.nets.setdefault(source, []).append(member)
    return netlist


def read_verilog(path, module=None):
    """The named (or only) module of a flat structural netlist."""
    netlist = Netlist()
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="utf-8") as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    inside, aliases = False, []
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if statement.startswith("endmodule"):
            if inside:
                return join_aliases(netlist, aliases)
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        if statement.startswith("module "):
            name = plain(statement.split()[1].split("(")[0])
            inside = module is None or name == module
            if inside:
                netlist.module = name
            continue
        if not inside:
            continue
        declared = DECLARATION.match(statement)
        if declared:
            kind, high, low, names = declared.groups()
            for name in (plain(item) for item in names.split(",")):
                if high is not None:
                    netlist.vectors[name] = (int(high), int(low))
                if kind == "wire":
                    continue
                for bit in netlist.bits(name):
                    netlist.ports[bit] = kind
                    netlist.nets.setdefault(bit, []).append(("", bit))
            continue
        if statement.startswith("assign "):
            left, equals, right = statement[len("assign "):].partition("=")
            targets, sources = netlist.bits(left), netlist.bits(right)
            if not equals or len(targets) != len(sources):
                raise ValueError(f"{path}: unparsed assign {statement[:60]}")
            aliases.extend(zip(targets, sources))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"{path}: unparsed statement {statement[:80]}")
        master, instance, body = plain(match.group(1)), plain(match.group(2)), match.group(3)
        netlist.instances[instance] = master
        starts = [(found.start(), found.end(), plain(found.group(1)))
                  for found in CONNECTION.finditer(body)]
        for index, (_, end, pin) in enumerate(starts):
            stop = starts[index + 1][0] if index + 1 < len(starts) else len(body)
            expression = body[end:stop].rstrip().rstrip(",").rstrip()
            if not expression.endswith(")"):
                raise ValueError(f"{path}: unparsed pin {instance}/{pin}")
            bits = netlist.bits(expression[:-1])
            if len(bits) == 1 and "{" not in expression:
                netlist.connect(instance, pin, bits[0])
            else:
                for offset, bit in enumerate(bits):
                    netlist.connect(instance, f"{pin}[{len(bits) - 1 - offset}]", bit)
    raise ValueError(f"{path}: no module {module or ''} with an endmodule")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
GROUP = re.compile(r"^(\w+)\s*\(([^)]*)\)\s*\{$")
ATTRIBUTE = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;?$")
COMPLEX = re.compile(r"^(\w+)\s*\((.*)\)\s*;?$")


UNIT_SCALE = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.directions = {}     # pin or bus bit name: direction
        self.clock_pins = set()
        self.sequential = False
        self.clock_gate = False
        self.pin_power = {}      # clock pin: [{when, pg, rise, fall}]
        self.energy_unit = 1e-15 # J, capacitance unit times 1 V squared
        self.time_unit = 1e-12   # s

    def direction(self, pin):
        if pin in self.directions:
            return self.directions[pin]
        return self.directions.get(pin.split("[")[0])


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", text)]


def read_liberty(paths, cells=None):
    """{cell: LibertyCell}; clock-pin internal power is kept for registers."""
    cells = {} if cells is None else cells
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", encoding="utf-8", errors="replace") as handle:
            text = handle.read().replace("\\\n", " ")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        stack, cell, pins, power, table = [], None, [], None, None
        energy_unit, time_unit = 1e-15, 1e-12
        for line in text.splitlines():
            line = line.strip()
            while line.startswith("}"):
                closed = stack.pop() if stack else None
                if closed == "cell":
                    cell = None
                elif closed in ("pin", "bus"):
                    pins = pins[:-1]
                elif closed == "internal_power" and power is not None:
                    if cell and pins and pins[-1] in cell.clock_pins:
                        cell.pin_power.setdefault(pins[-1], []).append(power)
                    power = None
                elif closed in ("rise_power", "fall_power"):
                    table = None
                line = line[1:].strip()
            if not line:
                continue
            group = GROUP.match(line)
            if group:
                kind, argument = group.group(1), group.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell":
                    cell = cells.setdefault(argument, LibertyCell(argument))
                    cell.energy_unit, cell.time_unit = energy_unit, time_unit
                elif kind in ("pin", "bus") and cell:
                    pins = pins + [argument]
                elif kind in ("ff", "latch", "ff_bank", "latch_bank", "memory") and cell:
                    cell.sequential = True
                elif kind == "internal_power" and cell and pins and len(stack) >= 2 \
                        and stack[-2] == "pin":
                    power = {"when": "", "pg": "", "rise": None, "fall": None}
                elif kind in ("rise_power", "fall_power") and power is not None:
                    table = {"index": [], "values": []}
                    power[kind.split("_")[0]] = table
                continue
            if cell is None:
                unit = re.match(r'^(capacitive_load_unit\s*\(\s*1\s*,|time_unit\s*:)\s*"?1?([munpf]?)[sSfF]"?', line)
                if unit and len(stack) == 1:
                    scale = UNIT_SCALE[unit.group(2).lower()]
                    if line.startswith("time_unit"):
                        time_unit = scale
                    else:
                        energy_unit = scale
                continue
            attribute = ATTRIBUTE.match(line)
            if attribute:
                key, value = attribute.group(1), attribute.group(2).strip('"')
                if key == "area" and len(stack) == 2:
                    cell.area = float(value)
                elif key == "direction" and pins:
                    cell.directions[pins[-1]] = value
                elif key == "clock" and value == "true" and pins:
                    cell.clock_pins.add(pins[-1])
                elif key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif key == "when" and power is not None and table is None:
                    power["when"] = value
                elif key == "related_pg_pin" and power is not None:
                    power["pg"] = value
                continue
            complex_attribute = COMPLEX.match(line)
            if complex_attribute and table is not None:
                key, value = complex_attribute.groups()
                if key == "index_1":
                    table["index"] = numbers(value)
                elif key == "values":
                    table["values"] = numbers(value)
        if stack:
            raise ValueError(f"{path}: {len(stack)} groups left open")
    return cells


def interpolate(table, slew):
    """Energy of a one-dimensional or scalar power table at a slew."""
    if table is None or not table["values"]:
        return 0.0
    index, values = table["index"], table["values"]
    if len(values) == 1 or not index:
        return values[0]
    if slew <= index[0]:
        return values[0]
    for left, right, low, high in zip(index, index[1:], values, values[1:]):
        if slew <= right:
            return low + (high - low) * (slew - left) / (right - left)
    return values[-1]


# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """{pin or port name: (toggle rate per second, duty)}, pins as inst.PIN."""
    activity = {}
    for number, line in enumerate(open(path, encoding="utf-8"), 1):
        line = line.rstrip("\n")
        match = ACTIVITY.match(line)
        if match:
            name = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")
            activity[name] = (float(match.group(2)), float(match.group(3)))
        elif not (line.startswith(("foreach ", "    ", "}", "if ")) or line == ""):
            raise ValueError(f"{path}:{number}: unparsed line {line[:60]}")
    if not activity:
        raise ValueError(f"{path}: no activity")
    return activity
