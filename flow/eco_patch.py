#!/usr/bin/env python3
"""Metal-only ECO patch"""

import argparse
import copy
import glob
import gzip
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import tempfile
import time
from itertools import combinations


class EcoError(Exception):
    pass


STARTED = time.time()


def log(message):
    print("eco_patch %6.1fs: %s" % (time.time() - STARTED, message), flush=True)


# Liberty expressions

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[()!'*&+|^])")


def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise EcoError("cannot read the Liberty function %r" % text)
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    at = [0]

    def peek():
        return tokens[at[0]]

    def take():
        token = tokens[at[0]]
        at[0] += 1
        return token

    def primary():
        token = take()
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise EcoError("unbalanced parentheses in %r" % text)
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise EcoError("unexpected %r in %r" % (token, text))
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", [node, primary()])
        return node

    def conjunction():
        items = [exclusive()]
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                items.append(exclusive())
            elif token is not None and (token in ("(", "!", "0", "1") or re.match(r"[A-Za-z_]", token)):
                items.append(exclusive())
            else:
                break
        return items[0] if len(items) == 1 else ("and", items)

    def disjunction():
        items = [conjunction()]
        while peek() in ("+", "|"):
            take()
            items.append(conjunction())
        return items[0] if len(items) == 1 else ("or", items)

    node = disjunction()
    if peek() is not None:
        raise EcoError("trailing text in the Liberty function %r" % text)
    return node


def expression_code(node, names):
    kind = node[0]
    if kind == "var":
        if node[1] not in names:
            raise EcoError("function names an unknown pin %s" % node[1])
        return names[node[1]]
    if kind == "const":
        return "M" if node[1] else "0"
    if kind == "not":
        return "~" + expression_code(node[1], names)
    joiner = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + joiner.join(expression_code(item, names) for item in node[1]) + ")"


# Liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None
        self.state_complement = None
        self.next_state = None
        self.clock = None
        self.gate_kind = None
        self.gate_pins = {}
        self.input_order = []
        self.path = None
        self.latch = False

    @property
    def inputs(self):
        return [pin for pin in self.input_order if self.directions.get(pin) == "input"]

    @property
    def outputs(self):
        return [pin for pin in self.input_order if self.directions.get(pin) == "output"]

    def kind(self):
        if self.gate_kind:
            return "gate"
        if self.state:
            return "flop"
        if self.latch:
            return "latch"
        if self.outputs and all(pin in self.functions for pin in self.outputs):
            return "logic"
        return "macro"


LIBERTY_ITEM = re.compile(
    r"^[ \t]*(?:(cell|pin|bus|ff|latch|statetable)[ \t]*\([ \t]*\"?([^\")]*?)\"?[ \t]*\)[ \t]*\{"
    r"|(direction|function|next_state|clocked_on|clock_gating_integrated_cell|clock_gate_enable_pin|"
    r"clock_gate_test_pin|clock_gate_clock_pin|clock_gate_out_pin)[ \t]*:[ \t]*\"?([^\";\n]*)\"?[ \t]*;)",
    re.MULTILINE)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        bus = None
        group = None
        for match in LIBERTY_ITEM.finditer(text):
            if match.group(1):
                kind, name = match.group(1), match.group(2).strip()
                if kind == "cell":
                    cell = cells[name] = Cell(name)
                    cell.path = path
                    pin = bus = None
                    group = "cell"
                    continue
                if cell is None:
                    continue
                if kind == "bus":
                    bus = name
                    pin = name
                    group = "pin"
                    if name not in cell.input_order:
                        cell.input_order.append(name)
                elif kind == "pin":
                    # bit pins inside a bus take the bus's direction
                    if bus and name.startswith(bus + "["):
                        group = "bit"
                        continue
                    bus = None
                    pin = name
                    group = "pin"
                    if name not in cell.input_order:
                        cell.input_order.append(name)
                elif kind == "latch":
                    cell.latch = True
                    group = kind
                elif kind == "ff":
                    names = [part.strip() for part in name.split(",")]
                    cell.state = names[0]
                    cell.state_complement = names[1] if len(names) > 1 else None
                    group = "ff"
                else:
                    group = kind
                continue
            if cell is None:
                continue
            attribute, value = match.group(3), match.group(4).strip()
            if group == "pin":
                if attribute == "direction":
                    cell.directions[pin] = value
                elif attribute == "function":
                    cell.functions[pin] = value
                elif attribute.startswith("clock_gate_") and value == "true":
                    cell.gate_pins[attribute] = pin
            elif group == "ff":
                if attribute == "next_state":
                    cell.next_state = value
                elif attribute == "clocked_on":
                    cell.clock = value
            if attribute == "clock_gating_integrated_cell":
                cell.gate_kind = value
    return cells


def default_liberty():
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = os.path.join(home, "platforms/asap7/lib/NLDM")
    paths = []
    for flavour in ("LVT", "RVT", "SLVT"):
        paths += sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_%s_SS_nldm_2*.lib*" % flavour)))
    paths.append(os.path.join(folder, "fakeregfile_128x64.lib"))
    return paths


# Gate-level Verilog

STATEMENT_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION = re.compile(r"\.\s*([A-Za-z_][\w$]*)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)")
RANGE = re.compile(r"\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]")
CONSTANT = re.compile(r"^(\d*)'[sS]?([bBhHdD])([0-9a-fA-FxXzZ_]+)$")

CONST0 = "1'b0"
CONST1 = "1'b1"


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].rstrip()
    return text


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.path = path
        self.top = None
        self.ports = {}
        self.port_order = []
        self.vectors = {}
        self.instances = []
        self.assigns = []
        self.read(path)

    def bits(self, expression):
        """Nets of one connection, least significant bit first"""
        expression = expression.strip()
        if expression == "":
            return []
        if expression.startswith("{"):
            if not expression.endswith("}"):
                raise EcoError("%s: cannot read the concatenation %s" % (self.path, expression[:80]))
            parts = split_top(expression[1:-1])
            nets = []
            for part in parts:
                nets = self.bits(part) + nets
            return nets
        constant = CONSTANT.match(expression)
        if constant:
            width, base, digits = constant.groups()
            digits = digits.replace("_", "")
            if re.search(r"[xXzZ]", digits):
                value = 0
            else:
                value = int(digits, {"b": 2, "h": 16, "d": 10}[base.lower()])
            width = int(width) if width else 32
            return [CONST1 if (value >> bit) & 1 else CONST0 for bit in range(width)]
        if expression.startswith("\\"):
            return [net_name(expression)]
        select = re.match(r"^([A-Za-z_][\w$]*)\s*\[\s*(-?\d+)\s*(?::\s*(-?\d+)\s*)?\]$", expression)
        if select:
            name, high, low = select.group(1), int(select.group(2)), select.group(3)
            if low is None:
                return ["%s[%d]" % (name, high)]
            low = int(low)
            step = 1 if high >= low else -1
            return ["%s[%d]" % (name, bit) for bit in range(low, high + step, step)]
        if expression in self.vectors:
            high, low = self.vectors[expression]
            step = 1 if high >= low else -1
            return ["%s[%d]" % (expression, bit) for bit in range(low, high + step, step)]
        return [expression]

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(r"(?<![\w$])module\s+(\\\S+|[A-Za-z_][\w$]*)", text)
        if len(modules) != 1:
            raise EcoError("%s: expected one flat module, found %d" % (path, len(modules)))
        self.top = net_name(modules[0])
        body = text[text.index("module"):]
        statements = body.split(";")
        for statement in statements[1:]:
            stripped = statement.strip()
            if not stripped or stripped == "endmodule":
                continue
            word = stripped.split(None, 1)[0]
            if word in ("input", "output", "inout", "wire", "reg", "tri"):
                rest = stripped[len(word):]
                vector = RANGE.search(rest)
                if vector:
                    rest = rest[:vector.start()] + rest[vector.end():]
                for name in rest.split(","):
                    name = net_name(name)
                    if not name or name == "wire":
                        continue
                    if vector:
                        self.vectors[name] = (int(vector.group(1)), int(vector.group(2)))
                    if word != "wire" and word != "reg":
                        self.ports[name] = word
                        self.port_order.append(name)
                continue
            if word == "assign":
                left, right = stripped[len(word):].split("=", 1)
                left_bits = self.bits(left)
                right_bits = self.bits(right)
                if len(left_bits) != len(right_bits):
                    raise EcoError("%s: assign of unequal widths: %s" % (path, stripped[:80]))
                self.assigns += list(zip(left_bits, right_bits))
                continue
            if word in ("endmodule", "module", "parameter", "localparam", "supply0", "supply1"):
                continue
            match = STATEMENT_INSTANCE.match(stripped)
            if not match:
                raise EcoError("%s: cannot read the statement %s" % (path, stripped[:100]))
            master, name, connections = match.groups()
            pins = {}
            if connections.strip():
                found = CONNECTION.findall(connections)
                if not found:
                    raise EcoError("%s: instance %s connects pins by position" % (path, name))
                for pin, expression in found:
                    pins[pin] = self.bits(expression)
            self.instances.append(Instance(net_name(name), master, pins))

    def port_bits(self, name):
        if name in self.vectors:
            high, low = self.vectors[name]
            step = 1 if high >= low else -1
            return ["%s[%d]" % (name, bit) for bit in range(low, high + step, step)]
        return [name]


def split_top(text):
    parts = []
    depth = 0
    current = []
    escaped = False
    for char in text:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append("".join(current))
            current = []
            continue
        current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


# Combinational model of one netlist

class Gate:
    __slots__ = ("instance", "pin", "output", "inputs", "pins", "node", "table")

    def __init__(self, instance, pin, output, inputs, pins, node):
        self.instance = instance
        self.pin = pin
        self.output = output
        self.inputs = inputs
        self.pins = pins
        self.node = node
        self.table = None


class Model:
    def __init__(self, netlist, cells, hold, skip_ports, label):
        self.netlist = netlist
        self.label = label
        self.index = {}
        self.names = []
        self.gates = []
        self.driver = {}
        self.sources = {}
        self.constants = {}
        self.points = {}
        self.point_sites = {}
        self.sinks = {}
        self.instances = {}
        self.registers = set()
        self.undriven = []
        self.unconnected = 0
        self.order = None
        self.runner = None
        self.reader_map = None
        self.cells = cells
        self.build(cells, hold, skip_ports)

    def net(self, name):
        if name not in self.index:
            self.index[name] = len(self.names)
            self.names.append(name)
        return self.index[name]

    def add_gate(self, instance, pin, output, inputs, pins, node):
        if output in self.driver or output in self.sources:
            raise EcoError("%s: net %s has several drivers" % (self.label, self.names[output]))
        self.driver[output] = len(self.gates)
        self.gates.append(Gate(instance, pin, output, inputs, pins, node))

    def add_source(self, net, key):
        if net in self.driver or net in self.sources:
            raise EcoError("%s: net %s has several drivers" % (self.label, self.names[net]))
        self.sources[net] = key

    def sink(self, net, site):
        self.sinks.setdefault(net, []).append(site)

    def input_nets(self, instance, cell, pins):
        nets = []
        for pin in pins:
            bits = instance.pins.get(pin) or []
            if bits:
                nets.append(self.net(bits[0]))
                self.sink(nets[-1], (instance.name, pin, 0))
            else:
                self.unconnected += 1
                nets.append(self.net(CONST0))
        return nets

    def build(self, cells, hold, skip_ports):
        for constant, value in ((CONST0, 0), (CONST1, 1)):
            self.constants[self.net(constant)] = value
        for port in self.netlist.port_order:
            direction = self.netlist.ports[port]
            for bit in self.netlist.port_bits(port):
                net = self.net(bit)
                if direction == "input":
                    if port in hold or bit in hold:
                        self.constants[net] = hold.get(bit, hold.get(port))
                    else:
                        self.add_source(net, ("port", bit))
                elif direction == "output":
                    if any(matches(pattern, bit) or matches(pattern, port) for pattern in skip_ports):
                        continue
                    self.points[("output", bit)] = net
                    self.point_sites[("output", bit)] = (None, bit, 0)
                    self.sink(net, (None, bit, 0))
                else:
                    raise EcoError("%s: inout port %s is not handled" % (self.label, port))
        for left, right in self.netlist.assigns:
            output, source = self.net(left), self.net(right)
            self.sink(source, (None, left, 0))
            self.add_gate(None, None, output, [source], ["A"], ("var", "A"))

        for instance in self.netlist.instances:
            if not instance.pins:
                continue
            cell = cells.get(instance.master)
            if cell is None:
                raise EcoError("%s: no Liberty model for %s (instance %s)" % (self.label, instance.master, instance.name))
            if instance.name in self.instances:
                raise EcoError("%s: instance name %s is used twice" % (self.label, instance.name))
            self.instances[instance.name] = instance
            kind = cell.kind()
            for pin in instance.pins:
                if pin not in cell.directions:
                    raise EcoError("%s: %s has no pin %s (instance %s)" % (self.label, cell.name, pin, instance.name))

            if kind == "logic":
                inputs = cell.inputs
                nets = self.input_nets(instance, cell, inputs)
                for pin in cell.outputs:
                    bits = instance.pins.get(pin)
                    if bits:
                        node = parse_expression(cell.functions[pin])
                        self.add_gate(instance.name, pin, self.net(bits[0]), nets, inputs, node)

            elif kind == "flop":
                state = self.net("@state:" + instance.name)
                self.add_source(state, ("reg", instance.name))
                self.registers.add(instance.name)
                names = {cell.state: "S"}
                if cell.state_complement:
                    names[cell.state_complement] = "S"
                for pin in cell.outputs:
                    bits = instance.pins.get(pin)
                    if not bits:
                        continue
                    node = parse_expression(cell.functions[pin])
                    node = rename_state(node, cell.state, cell.state_complement)
                    self.add_gate(instance.name, pin, self.net(bits[0]), [state], ["S"], node)
                inputs = [pin for pin in cell.inputs if pin != cell.clock]
                nets = self.input_nets(instance, cell, inputs)
                next_net = self.net("@next:" + instance.name)
                self.add_gate(instance.name, None, next_net, nets, inputs, parse_expression(cell.next_state))
                self.points[("reg", instance.name)] = next_net
                data = [pin for pin in inputs if pin not in ("SE", "SI")]
                self.point_sites[("reg", instance.name)] = (instance.name, data[0], 0) if len(data) == 1 else None
                if cell.clock:
                    clock = self.input_nets(instance, cell, [cell.clock])[0]
                    self.points[("clock", instance.name)] = clock

            elif kind == "gate":
                enable = cell.gate_pins.get("clock_gate_enable_pin")
                test = cell.gate_pins.get("clock_gate_test_pin")
                clock = cell.gate_pins.get("clock_gate_clock_pin")
                out = cell.gate_pins.get("clock_gate_out_pin")
                if not (enable and clock and out):
                    raise EcoError("%s: clock gate %s lacks its pin roles" % (self.label, cell.name))
                pins = [enable] + ([test] if test else [])
                nets = self.input_nets(instance, cell, pins)
                enable_net = self.net("@enable:" + instance.name)
                node = ("or", [("var", pin) for pin in pins]) if test else ("var", enable)
                self.add_gate(instance.name, None, enable_net, nets, pins, node)
                self.points[("enable", instance.name)] = enable_net
                self.point_sites[("enable", instance.name)] = (instance.name, enable, 0)
                self.points[("clock", instance.name)] = self.input_nets(instance, cell, [clock])[0]
                if instance.pins.get(out):
                    self.add_source(self.net(instance.pins[out][0]), ("gclk", instance.name))
                self.registers.add(instance.name)

            elif kind == "latch":
                # Lockup latches sit on the scan path alone, so their outputs count as free inputs
                for pin in cell.outputs:
                    if instance.pins.get(pin):
                        self.add_source(self.net(instance.pins[pin][0]), ("latch", instance.name, pin))

            else:
                for pin, bits in instance.pins.items():
                    direction = cell.directions.get(pin)
                    for bit, name in enumerate(bits):
                        label = pin if len(bits) == 1 else "%s[%d]" % (pin, bit)
                        if direction == "input":
                            net = self.net(name)
                            self.sink(net, (instance.name, pin, bit))
                            self.points[("pin", instance.name, label)] = net
                            self.point_sites[("pin", instance.name, label)] = (instance.name, pin, bit)
                        elif direction == "output":
                            if name in (CONST0, CONST1):
                                continue
                            self.add_source(self.net(name), ("pin", instance.name, label))
                        else:
                            raise EcoError("%s: pin %s of %s has no direction" % (self.label, pin, cell.name))

        for net in range(len(self.names)):
            if net not in self.driver and net not in self.sources and net not in self.constants:
                if net in self.sinks:
                    self.undriven.append(self.names[net])
                    self.constants[net] = 0

    def topological(self):
        if self.order is not None:
            return self.order
        needed = []
        state = {}
        for root in self.points.values():
            stack = [(root, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    state[net] = 2
                    if net in self.driver:
                        needed.append(self.driver[net])
                    continue
                if state.get(net) == 2:
                    continue
                if state.get(net) == 1:
                    raise EcoError("%s: combinational loop through %s" % (self.label, self.names[net]))
                state[net] = 1
                stack.append((net, True))
                if net in self.driver:
                    for item in self.gates[self.driver[net]].inputs:
                        if state.get(item) != 2:
                            if state.get(item) == 1:
                                raise EcoError("%s: combinational loop through %s" % (self.label, self.names[item]))
                            stack.append((item, False))
        self.order = needed
        return needed

    def topological_all(self):
        """Every gate, inputs first"""
        if getattr(self, "order_all", None) is None:
            order = []
            state = {}
            for start in range(len(self.gates)):
                if state.get(start):
                    continue
                stack = [(start, False)]
                while stack:
                    index, done = stack.pop()
                    if done:
                        state[index] = 2
                        order.append(index)
                        continue
                    if state.get(index):
                        continue
                    state[index] = 1
                    stack.append((index, True))
                    for net in self.gates[index].inputs:
                        if net in self.driver and not state.get(self.driver[net]):
                            stack.append((self.driver[net], False))
            self.order_all = order
        return self.order_all

    def compile(self, injected=()):
        lines = ["def run(v, X, M):"]
        for index in self.topological():
            gate = self.gates[index]
            names = {}
            for pin, net in zip(gate.pins, gate.inputs):
                site = (gate.instance, pin, 0)
                names[pin] = "X[%r]" % (site,) if site in injected else "v[%d]" % net
            lines.append("    v[%d] = (%s) & M" % (gate.output, expression_code(gate.node, names)))
        lines.append("    return v")
        scope = {}
        exec(compile("\n".join(lines), "<%s>" % self.label, "exec"), scope)
        return scope["run"]

    def simulate(self, stimulus, mask, injected=None):
        """Values of every net; injected gives some input pins their own value"""
        injected = injected or {}
        values = [0] * len(self.names)
        for net, value in self.constants.items():
            values[net] = mask if value else 0
        for net, key in self.sources.items():
            values[net] = stimulus(key)
        if injected:
            run = self.compile(set(injected))
        else:
            if self.runner is None:
                self.runner = self.compile()
            run = self.runner
        return run(values, injected, mask)

    def point_value(self, values, key, injected=None):
        site = self.point_sites.get(key)
        if injected and site in injected and key[0] in ("output", "pin"):
            return injected[site]
        return values[self.points[key]]

    def readers(self):
        if self.reader_map is None:
            self.reader_map = {}
            for index, gate in enumerate(self.gates):
                for net in gate.inputs:
                    self.reader_map.setdefault(net, []).append(index)
        return self.reader_map

    def gate_function(self, index):
        gate = self.gates[index]
        if gate.table is None:
            names = {pin: "a[%d]" % number for number, pin in enumerate(gate.pins)}
            gate.table = eval("lambda a, M: (%s) & M" % expression_code(gate.node, names))
        return gate.table


def rename_state(node, state, complement):
    if node[0] == "var":
        if node[1] == state:
            return ("var", "S")
        if node[1] == complement:
            return ("not", ("var", "S"))
        return node
    if node[0] == "not":
        return ("not", rename_state(node[1], state, complement))
    if node[0] == "const":
        return node
    return (node[0], [rename_state(item, state, complement) for item in node[1]])


def matches(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


class Stimulus:
    def __init__(self, bits, seed):
        self.bits = bits
        self.mask = (1 << bits) - 1
        self.seed = seed
        self.cache = {}

    def __call__(self, key):
        if key not in self.cache:
            digest = hashlib.shake_128(("%s|%r" % (self.seed, key)).encode()).digest(self.bits // 8)
            self.cache[key] = int.from_bytes(digest, "little") & self.mask
        return self.cache[key]


# Proof of equal points

def cover_rows(table, count):
    rows = []
    for row in range(1 << count):
        if (table >> row) & 1:
            rows.append("".join("1" if (row >> bit) & 1 else "0" for bit in range(count)) + " 1")
    return rows


class Blif:
    """One combinational network for ABC, built from cones of the models"""

    def __init__(self, inputs):
        self.inputs = inputs
        self.lines = []
        self.done = set()
        self.outputs = []
        self.tables = {}

    def gate(self, node, pins, names, output):
        unique = []
        for name in names:
            if name not in unique:
                unique.append(name)
        local = {pin: "u%d" % unique.index(name) for pin, name in zip(pins, names)}
        code = (expression_code(node, local), len(unique))
        if code not in self.tables:
            self.tables[code] = truth_table_code(code[0], len(unique))
        self.lines.append(".names " + " ".join(unique + [output]))
        self.lines += cover_rows(self.tables[code], len(unique))

    def model_net(self, model, net, prefix):
        """Name of the net, with its cone written once"""
        stack = [(net, False)]
        while stack:
            item, expanded = stack.pop()
            name = "%s%d" % (prefix, item)
            if name in self.done:
                continue
            if item in model.sources:
                key = model.sources[item]
                if key not in self.inputs:
                    raise EcoError("%s: input %r has no counterpart" % (model.label, key))
                self.lines += [".names %s %s" % (self.inputs[key], name), "1 1"]
            elif item in model.constants or item not in model.driver:
                self.lines += [".names %s" % name] + (["1"] if model.constants.get(item) else [])
            else:
                gate = model.gates[model.driver[item]]
                if not expanded:
                    stack.append((item, True))
                    stack.extend((input_net, False) for input_net in gate.inputs)
                    continue
                self.gate(gate.node, gate.pins, ["%s%d" % (prefix, input_net) for input_net in gate.inputs], name)
            self.done.add(name)
        return "%s%d" % (prefix, net)

    def target_net(self, search, target, tag):
        """Name of a target's function: its cone with the held nets tied, over the new netlist"""
        held = dict(target.held)
        _, order = search.cone(target)
        inside = set(order)
        names = {}

        def name_of(net):
            if net in held:
                name = "%s_c%d" % (tag, held[net])
                if name not in self.done:
                    self.lines += [".names %s" % name] + (["1"] if held[net] else [])
                    self.done.add(name)
                return name
            if net in inside:
                return names[net]
            return self.model_net(search.new, net, "n")

        for net in order:
            gate = search.new.gates[search.new.driver[net]]
            names[net] = "%s_%d" % (tag, net)
            self.gate(gate.node, gate.pins, [name_of(item) for item in gate.inputs], names[net])
        result = name_of(target.root)
        if target.invert:
            self.lines += [".names %s %s_not" % (result, tag), "0 1"]
            result = "%s_not" % tag
        return result

    def output(self, name, source):
        self.lines += [".names %s %s" % (source, name), "1 1"]
        self.outputs.append(name)

    def write(self, path):
        text = [".model eco", ".inputs " + " ".join(sorted(self.inputs.values())),
                ".outputs " + " ".join(self.outputs)] + self.lines + [".end"]
        with open(path, "w") as handle:
            handle.write("\n".join(text) + "\n")


def input_names(*models):
    keys = set()
    for model in models:
        keys.update(model.sources.values())
    return {key: "i%d" % number for number, key in enumerate(sorted(keys, key=repr))}


def run_cec(first, second, folder, label):
    """None if ABC proves both networks equal, else a counterexample by source key"""
    first_path = os.path.join(folder, "%s_first.blif" % label)
    second_path = os.path.join(folder, "%s_second.blif" % label)
    first.write(first_path)
    second.write(second_path)
    result = subprocess.run(["yosys-abc", "-c", "cec -T 300 -C 100000 %s %s" % (first_path, second_path)],
                            capture_output=True, text=True, timeout=900)
    text = result.stdout + result.stderr
    if "Networks are equivalent" in text:
        return None
    assignment = dict(re.findall(r"\b(i\d+) = 1'h([01])", text))
    if "NOT EQUIVALENT" not in text or not assignment:
        raise EcoError("%s: the proof is undecided:\n%s" % (label, text[-1500:]))
    by_name = {name: key for key, name in first.inputs.items()}
    return {by_name[name]: int(value) for name, value in assignment.items()}


def truth_table_code(code, count):
    width = 1 << count
    values = {"M": (1 << width) - 1}
    for index in range(count):
        pattern = 0
        for row in range(width):
            if (row >> index) & 1:
                pattern |= 1 << row
        values["u%d" % index] = pattern
    return eval(code, {}, values) & values["M"]


def prove_equal(first, second, points, folder, label):
    """Prove the points equal; returns those that a counterexample separates"""
    inputs = input_names(first, second)
    separated = []
    remaining = list(points)
    for attempt in range(50):
        if not remaining:
            break
        networks = [Blif(inputs), Blif(inputs)]
        for number, point in enumerate(remaining):
            for network, model in zip(networks, (first, second)):
                network.output("p%d" % number, network.model_net(model, model.points[point], "n"))
        vector = run_cec(networks[0], networks[1], folder, label)
        if vector is None:
            return separated

        # Replay the counterexample on both netlists and drop every point that it separates
        first_values = first.simulate(lambda key: vector.get(key, 0), 1)
        second_values = second.simulate(lambda key: vector.get(key, 0), 1)
        found = [point for point in remaining
                 if first_values[first.points[point]] != second_values[second.points[point]]]
        if not found:
            raise EcoError("%s: the counterexample of the proof separates no point" % label)
        separated += found
        remaining = [point for point in remaining if point not in set(found)]
    if remaining:
        raise EcoError("%s: the proof did not settle after 50 rounds" % label)
    return separated


# Patch search

class Target:
    """Function wanted at a layout pin: a cone of the new netlist with some of its nets held constant"""
    __slots__ = ("root", "held", "invert")

    def __init__(self, root, held=(), invert=False):
        self.root = root
        self.held = tuple(sorted(dict(held).items()))
        self.invert = invert


def buffer_like(node):
    """1 for a buffer, -1 for an inverter, 0 otherwise"""
    if node[0] == "var":
        return 1
    if node[0] == "not" and node[1][0] == "var":
        return -1
    return 0


class Search:
    def __init__(self, layout, new, stimulus, rare):
        self.layout = layout
        self.new = new
        self.mask = stimulus.mask
        self.rare = rare
        self.layout_values = layout.simulate(stimulus, stimulus.mask)
        self.new_values = new.simulate(stimulus, stimulus.mask)
        self.layout_fixed = fixed_nets(layout)
        self.new_fixed = fixed_nets(new)

        # Layout nets by value; nets that are almost never or almost always 1 are left out, since
        # random vectors cannot tell them apart
        self.by_value = {}
        for net, name in enumerate(layout.names):
            if name.startswith("@") or net in layout.constants:
                continue
            if net not in layout.driver and net not in layout.sources:
                continue
            value = self.layout_values[net]
            if self.is_rare(value) and net not in self.layout_fixed:
                continue
            self.by_value.setdefault(value, []).append(net)
        self.cones = {}

    def is_rare(self, value):
        ones = bin(value).count("1")
        return ones < self.rare or ones > self.mask.bit_length() - self.rare

    def known(self, value):
        return value in self.by_value or (~value & self.mask) in self.by_value

    def cone(self, target):
        """Values and gates of the target's cone, cut at nets that the layout also has"""
        key = (target.root, target.held)
        if key in self.cones:
            return self.cones[key]
        held = dict(target.held)
        values = {}
        order = []
        stack = [(target.root, False)]
        while stack:
            net, expanded = stack.pop()
            if net in values and not expanded:
                continue
            if net in held:
                values[net] = self.mask if held[net] else 0
                continue
            if net not in self.new.driver or (net != target.root and self.known(self.new_values[net])):
                values[net] = self.new_values[net]
                continue
            gate_index = self.new.driver[net]
            gate = self.new.gates[gate_index]
            if expanded:
                values[net] = self.new.gate_function(gate_index)([values[item] for item in gate.inputs], self.mask)
                order.append(net)
                continue
            values[net] = None
            stack.append((net, True))
            stack.extend((item, False) for item in gate.inputs if item not in values)
        self.cones[key] = (values, order)
        return values, order

    def evaluate(self, target, base, mask):
        """The target's value over other values of the new netlist's nets"""
        held = dict(target.held)
        values, order = self.cone(target)
        result = {}

        def value_of(net):
            if net in held:
                return mask if held[net] else 0
            if net in result:
                return result[net]
            return base[net]

        for net in order:
            gate_index = self.new.driver[net]
            result[net] = self.new.gate_function(gate_index)([value_of(item) for item in self.new.gates[gate_index].inputs], mask)
        value = value_of(target.root)
        return (~value & mask) if target.invert else value

    def value(self, target):
        values, _ = self.cone(target)
        value = values[target.root]
        return (~value & self.mask) if target.invert else value

    def size(self, target):
        """Gates of the target's cone that the layout lacks, buffers and inverters aside, then its inputs"""
        values, order = self.cone(target)
        if not order or self.known(values[target.root]):
            return (0, 0)
        held = dict(target.held)
        inside = set(order)
        count = 0
        leaves = set()
        stack = [target.root]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in held:
                continue
            if net not in inside:
                leaves.add(net)
                continue
            gate = self.new.gates[self.new.driver[net]]
            if not buffer_like(gate.node):
                count += 1
            stack.extend(gate.inputs)
        return (count, len(leaves))

    def layout_net(self, site):
        instance, pin, bit = site
        if instance is None:
            return self.layout.index[pin]
        return self.layout.index[self.layout.instances[instance].pins[pin][bit]]

    def new_root(self, key):
        instance, pin, bit = self.new.point_sites[key]
        if instance is None:
            return self.new.index[pin]
        return self.new.index[self.new.instances[instance].pins[pin][bit]]

    def candidates(self, gate_index, target, loose):
        """Ways to reach the target at the gate's output by changing one of its inputs"""
        layout = self.layout
        gate = layout.gates[gate_index]
        function = layout.gate_function(gate_index)
        inputs = [self.layout_values[net] for net in gate.inputs]
        wanted = self.value(target)
        table = gate_table(gate)
        count = len(gate.inputs)

        # Cones to start from: the target and the inputs of its gate, each also without held nets
        bases = [(0, target)]
        _, order = self.cone(target)
        if target.root in self.new.driver and target.root in order:
            new_gate = self.new.gates[self.new.driver[target.root]]
            for item in dict.fromkeys(new_gate.inputs):
                bases.append((0, Target(item, target.held, target.invert)))
        bases += [(1, Target(base.root, (), base.invert)) for _, base in bases if base.held]

        found = []
        for position in range(count):
            if gate.inputs[position] in self.layout_fixed:
                continue
            trial = list(inputs)
            trial[position] = 0
            low = function(trial, self.mask)
            trial[position] = self.mask
            high = function(trial, self.mask)
            care = low ^ high
            if (wanted ^ low) & ~care & self.mask:
                continue
            required = ~(wanted ^ high) & self.mask
            sides = [index for index in range(count) if index != position]
            cubes = sensitizing_cubes(table, count, position, sides)
            for rank, base in bases:
                base_values, _ = self.cone(base)
                by_value = {}
                for net, value in base_values.items():
                    by_value.setdefault(value, []).append(net)
                variants = [base]

                # Cofactors: hold the cone's copies of side inputs at levels that pass the pin through
                for cube in cubes:
                    held = dict(base.held)
                    for index, level in cube["values"].items():
                        side = inputs[index]
                        if self.is_rare(side):
                            continue
                        for net in by_value.get(side, []):
                            held[net] = level
                        for net in by_value.get(~side & self.mask, []):
                            held[net] = 1 - level
                    if len(held) > len(base.held):
                        variants.append(Target(base.root, held, base.invert))
                for variant in variants:
                    for invert in (False, True):
                        candidate = Target(variant.root, variant.held, variant.invert != invert)
                        if (self.value(candidate) ^ required) & care:
                            continue
                        if loose:
                            candidate = self.simplify(candidate, care)
                        found.append((self.size(candidate), rank, position, candidate))
        return found

    def simplify(self, target, care):
        """Hold further nets of the cone where the pin is not looked at"""
        wanted = self.value(target) & care
        size = self.size(target)
        while size[0]:
            values, order = self.cone(target)
            held = dict(target.held)
            best = None
            for net in list(reversed(order)) + [net for net in values if net not in order]:
                if net == target.root or net in held:
                    continue
                for level in (0, 1):
                    trial = Target(target.root, list(held.items()) + [(net, level)], target.invert)
                    trial_size = self.size(trial)
                    if trial_size < size and (best is None or trial_size < best[0]):
                        if (self.value(trial) & care) == wanted:
                            best = (trial_size, trial)
            if best is None:
                break
            size, target = best
        return target

    def walk(self, key, loose=True):
        """Steps from the point's own pin down the layout, each with the function wanted there"""
        site = self.layout.point_sites.get(key)
        if site is None or self.new.point_sites.get(key) is None:
            raise EcoError("point %s has no data pin to patch" % describe(key))
        target = Target(self.new_root(key))
        if loose:
            target = self.simplify(target, self.mask)
        steps = [Step(site, target, self.size(target), None)]
        seen = set()
        while True:
            net = self.layout_net(site)
            if net not in self.layout.driver or net in seen:
                break
            seen.add(net)
            gate_index = self.layout.driver[net]
            gate = self.layout.gates[gate_index]
            instance = self.layout.instances.get(gate.instance)
            if instance is None or self.layout.cells[instance.master].kind() != "logic":
                break
            options = self.candidates(gate_index, target, loose)
            if not options:
                break
            options.sort(key=lambda option: option[:3])
            size, _, position, target = options[0]
            site = (gate.instance, gate.pins[position], 0)
            steps.append(Step(site, target, size, gate_index))
        return steps


class Step:
    __slots__ = ("site", "target", "size", "gate")

    def __init__(self, site, target, size, gate):
        self.site = site
        self.target = target
        self.size = size
        self.gate = gate


def fixed_nets(model):
    """Nets that are constant by construction, such as tie cell outputs"""
    fixed = dict(model.constants)
    for index in model.topological_all():
        gate = model.gates[index]
        if all(net in fixed for net in gate.inputs):
            value = model.gate_function(index)([1 if fixed[net] else 0 for net in gate.inputs], 1)
            fixed[gate.output] = value
    return fixed


def gate_table(gate):
    names = {pin: "u%d" % number for number, pin in enumerate(gate.pins)}
    return truth_table_code(expression_code(gate.node, names), len(gate.pins))


def sensitizing_cubes(table, count, position, sides):
    """Partial assignments of the side inputs under which the output follows one input"""
    cubes = []
    for size in range(1, min(len(sides), 3) + 1):
        for chosen in combinations(sides, size):
            for levels in range(1 << size):
                values = {index: (levels >> bit) & 1 for bit, index in enumerate(chosen)}
                polarity = set()
                for row in range(1 << count):
                    if any(((row >> index) & 1) != level for index, level in values.items()):
                        continue
                    polarity.add(((table >> row) & 1) == ((row >> position) & 1))
                    if len(polarity) > 1:
                        break
                if len(polarity) == 1:
                    cubes.append({"values": values, "invert": not polarity.pop()})
    return cubes


def describe(key):
    if key[0] == "output":
        return "output %s" % key[1]
    if key[0] == "pin":
        return "pin %s/%s" % (key[1], key[2])
    return "%s %s" % ({"reg": "register", "enable": "clock gate enable of", "clock": "clock of"}[key[0]], key[1])


def prove_walks(search, walks, folder):
    """Prove each step of each walk; a walk is cut before its first step that fails"""
    layout, new = search.layout, search.new
    inputs = input_names(layout, new)
    tight = set()
    for attempt in range(50):
        first, second = Blif(inputs), Blif(inputs)
        relations = []
        for key, steps in walks.items():
            for number, step in enumerate(steps):
                tag = "w%d_%d" % (len(relations), number)
                if step.gate is None:
                    first.output(tag, first.target_net(search, step.target, tag + "a"))
                    second.output(tag, second.model_net(new, search.new_root(key), "n"))
                else:
                    gate = layout.gates[step.gate]
                    names = []
                    for pin, net in zip(gate.pins, gate.inputs):
                        if pin == step.site[1]:
                            names.append(first.target_net(search, step.target, tag + "a"))
                        else:
                            names.append(first.model_net(layout, net, "l"))
                    first.gate(gate.node, gate.pins, names, tag + "g")
                    first.output(tag, tag + "g")
                    second.output(tag, second.target_net(search, steps[number - 1].target, tag + "b"))
                relations.append((key, number))
        vector = run_cec(first, second, folder, "walks")
        if vector is None:
            return tight

        # Replay the counterexample and cut every walk at its first step that it breaks
        stimulus = lambda key: vector.get(key, 0)
        layout_values = layout.simulate(stimulus, 1)
        new_values = new.simulate(stimulus, 1)
        cut = {}
        for key, number in relations:
            steps = walks[key]
            step = steps[number]
            if step.gate is None:
                wrong = search.evaluate(step.target, new_values, 1) != new_values[search.new_root(key)]
            else:
                gate = layout.gates[step.gate]
                inputs_now = [layout_values[net] for net in gate.inputs]
                inputs_now[gate.pins.index(step.site[1])] = search.evaluate(step.target, new_values, 1)
                wrong = layout.gate_function(step.gate)(inputs_now, 1) != search.evaluate(steps[number - 1].target, new_values, 1)
            if wrong:
                cut[key] = min(cut.get(key, number), number)
        if not cut:
            raise EcoError("the counterexample to the walks breaks no step")

        # Walk again without don't-care holds, which rest on the vectors alone, and cut a walk that fails even so
        for key, number in cut.items():
            if key not in tight:
                tight.add(key)
                walks[key] = search.walk(key, loose=False)
            elif number == 0:
                walks[key] = [Step(walks[key][0].site, Target(search.new_root(key)), None, None)]
            else:
                walks[key] = walks[key][:number]
    raise EcoError("the proof of the walks did not settle")


# Choice of rectification pins

def fan_in_gates(model, net, cache):
    if net in cache:
        return cache[net]
    found = set()
    stack = [net]
    seen = set()
    while stack:
        item = stack.pop()
        if item in seen:
            continue
        seen.add(item)
        if item in model.driver:
            index = model.driver[item]
            found.add(index)
            stack.extend(model.gates[index].inputs)
    cache[net] = found
    return found


def sites_in_cone(layout, key, sites, cache):
    gates = fan_in_gates(layout, layout.points[key], cache)
    instances = {}
    for index in gates:
        gate = layout.gates[index]
        instances.setdefault(gate.instance, set()).update(gate.pins)
    point_site = layout.point_sites.get(key)
    return [site for site in sites if site == point_site or
            (site[0] is not None and site[1] in instances.get(site[0], ()))]


def choose_pins(search, walks, stimulus):
    """Cheapest and deepest pin of each walk such that all points then match, backing off where they don't"""
    layout = search.layout
    new = search.new

    def best(steps, limit):
        return min(range(limit), key=lambda index: (steps[index].size or (0, 0), -index))

    chosen = {key: best(steps, len(steps)) for key, steps in walks.items()}
    cache = {}
    for attempt in range(200):
        rewires = {}
        conflicts = set()
        for key, index in chosen.items():
            step = walks[key][index]
            value = search.value(step.target)
            if step.site in rewires and rewires[step.site][1] != value:
                conflicts.add(step.site)
            rewires.setdefault(step.site, (step.target, value, []))[2].append(key)
        failing_walks = set()
        for site in conflicts:
            failing_walks.update(rewires[site][2])
        if not conflicts:
            injected = {site: value for site, (_, value, _) in rewires.items()}
            values = layout.simulate(stimulus, stimulus.mask, injected)
            failing = [key for key in new.points if key in layout.points and
                       layout.point_value(values, key, injected) != search.new_values[new.points[key]]]
            if not failing:
                return rewires, attempt
            for key in failing:
                for site in sites_in_cone(layout, key, rewires, cache):
                    failing_walks.update(rewires[site][2])
        moved = False
        for key in failing_walks:
            if key in chosen and chosen[key] > 0:
                chosen[key] = best(walks[key], chosen[key])
                moved = True
        if not moved:
            raise EcoError("no patch found: %s still differ with every point patched at its own pin" %
                           ", ".join(describe(key) for key in sorted(failing_walks)[:5]))
    raise EcoError("the choice of rectification pins did not settle")


# Patch logic

class Patch:
    def __init__(self, search, rewires, strict=(), places=None, near_um=60.0):
        self.search = search
        self.places = places or {}
        self.near_um = near_um
        anchors = [self.places[site[0]] for site in rewires if site[0] in self.places]
        self.anchor = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors)) \
            if anchors else None
        self.layout = search.layout
        self.new = search.new
        self.mask = search.mask
        self.nodes = []
        self.cache = {}
        self.leaves = {}
        self.outputs = {}
        self.tainted = self.taint(rewires)
        self.source_nets = {}
        for net, key in self.layout.sources.items():
            self.source_nets[key] = net
        for site, (target, _, owners) in sorted(rewires.items(), key=lambda item: repr(item[0])):
            self.outputs[site] = (self.realize(target, site in strict), owners)

    def taint(self, rewires):
        layout = self.layout
        readers = layout.readers()
        gate_sites = {}
        for index, gate in enumerate(layout.gates):
            if gate.instance is not None:
                gate_sites.setdefault(gate.instance, []).append(index)
        tainted = set()
        stack = []
        for instance, pin, _ in rewires:
            for index in gate_sites.get(instance, []):
                if pin in layout.gates[index].pins:
                    stack.append(layout.gates[index].output)
        while stack:
            net = stack.pop()
            if net in tainted:
                continue
            tainted.add(net)
            for index in readers.get(net, []):
                stack.append(layout.gates[index].output)
        return tainted

    def layout_choice(self, value):
        """An untouched layout net of this value or its complement, as (net, inverted)"""
        options = []
        for inverted, wanted in ((False, value), (True, ~value & self.mask)):
            for net in self.search.by_value.get(wanted, []):
                if net in self.tainted:
                    continue
                driver = self.layout.driver.get(net)
                rank = 2 if driver is not None and buffer_like(self.layout.gates[driver].node) else 1
                if self.anchor is not None and driver is not None and self.layout.gates[driver].instance in self.layout.registers:
                    rank = 0
                remote = self.anchor is not None and self.far(net)
                spread = self.anchor is not None and self.span(net) > self.near_um / 2
                options.append((remote, inverted, rank, spread, self.layout.names[net], net))
        if not options:
            return None
        _, inverted, _, _, _, net = min(options)
        return net, inverted

    def far(self, net):
        """Whether a layout net's driver stands beyond the patch's reach, when the places are known"""
        if self.anchor is None:
            return False
        driver = self.layout.driver.get(net)
        if driver is not None:
            instance = self.layout.gates[driver].instance
        else:
            source = self.layout.sources.get(net)
            instance = source[1] if source and source[0] in ("reg", "pin", "gclk", "latch") else None
        place = self.places.get(instance)
        if place is None:
            return True
        return abs(place[0] - self.anchor[0]) + abs(place[1] - self.anchor[1]) > self.near_um

    def source_choice(self, net):
        """The layout net that carries the same source as this net of the new netlist"""
        new = self.new
        if net in new.sources:
            key = new.sources[net]
        elif net in new.driver:
            gate = new.gates[new.driver[net]]
            if len(gate.inputs) != 1 or gate.inputs[0] not in new.sources or new.sources[gate.inputs[0]][0] != "reg":
                return None
            key = new.sources[gate.inputs[0]]
            state = self.source_nets.get(key)
            if state is None:
                return None
            for index in self.layout.readers().get(state, []):
                layout_gate = self.layout.gates[index]
                if layout_gate.instance == key[1] and layout_gate.pin == gate.pin:
                    return self.nearest_copy(layout_gate.output, False)
            return None
        else:
            return None
        layout_net = self.source_nets.get(key)
        if layout_net is None or self.layout.names[layout_net].startswith("@"):
            return None
        return self.nearest_copy(layout_net, False)

    def nearest_copy(self, net, inverted):
        """The net, or a copy of it through the layout's buffers and inverters whose driver stands near"""
        if self.anchor is None or not self.far(net):
            return net, inverted
        readers = self.layout.readers()
        options = []
        seen = {net}
        stack = [(net, inverted, 0)]
        while stack:
            current, flipped, depth = stack.pop()
            options.append((self.far(current), flipped, depth, self.layout.names[current], current))
            if depth >= 8:
                continue
            for index in readers.get(current, []):
                gate = self.layout.gates[index]
                kind = buffer_like(gate.node)
                if kind and gate.output not in seen and gate.output not in self.tainted:
                    seen.add(gate.output)
                    stack.append((gate.output, flipped if kind == 1 else not flipped, depth + 1))
        _, flipped, _, _, chosen = min(options)
        return chosen, flipped

    def span(self, net):
        """Half the perimeter in um of the box around a layout net's driver and loads"""
        points = [self.places[site[0]] for site in self.layout.sinks.get(net, []) if site[0] in self.places]
        driver = self.layout.driver.get(net)
        if driver is not None and self.layout.gates[driver].instance in self.places:
            points.append(self.places[self.layout.gates[driver].instance])
        if not points:
            return 0.0
        return max(x for x, _ in points) - min(x for x, _ in points) + max(y for _, y in points) - min(y for _, y in points)

    def realize(self, target, strict):
        held = dict(target.held)
        values, _ = self.search.cone(target)

        def value_of(net):
            if net not in values or values[net] is None:
                values.update(self.search.cone(Target(net, target.held))[0])
            return values[net]

        def reference(net):
            value = value_of(net)
            if net in held:
                return ("const", held[net])
            if net in self.search.new_fixed:
                return ("const", self.search.new_fixed[net])

            # Rare values are kept apart, since equal values need not mean equal functions there
            rare = self.search.is_rare(value)
            key = ("net", net, target.held) if rare or strict else value
            if key in self.cache:
                return self.cache[key]
            if not rare and not strict and (~value & self.mask) in self.cache:
                return invert(self.cache[~value & self.mask])
            choice = self.source_choice(net) if strict else (None if rare else self.layout_choice(value))
            if choice is not None:
                layout_net, inverted = choice
                name = self.layout.names[layout_net]
                self.leaves[name] = layout_net
                found = invert(("leaf", name, False)) if inverted else ("leaf", name, False)
            elif net in self.new.driver:
                gate = self.new.gates[self.new.driver[net]]
                inputs = [reference(item) for item in gate.inputs]
                kind = buffer_like(gate.node)
                if kind == 1:
                    found = inputs[0]
                elif kind == -1:
                    found = invert(inputs[0])
                else:
                    self.nodes.append((gate.node, gate.pins, inputs, self.new.names[net]))
                    found = ("node", len(self.nodes) - 1, False)
            else:
                raise EcoError("net %s of the new netlist has no counterpart in the layout" % self.new.names[net])
            self.cache[key] = found
            return found

        result = reference(target.root)
        return invert(result) if target.invert else result


def invert(reference):
    if reference[0] == "const":
        return ("const", 1 - reference[1])
    return (reference[0], reference[1], not reference[2])


# Mapping onto the spare masters

def verilog_expression(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return "1'b1" if node[1] else "1'b0"
    if kind == "not":
        return "~" + verilog_expression(node[1], names)
    joiner = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + joiner.join(verilog_expression(item, names) for item in node[1]) + ")"


def reference_code(reference, leaf_names):
    if reference[0] == "const":
        return "1'b1" if reference[1] else "1'b0"
    name = leaf_names[reference[1]] if reference[0] == "leaf" else "w%d" % reference[1]
    return ("~" + name) if reference[2] else name


def source_register(model, net, depth=0):
    """The register whose output a net carries through buffers and inverters, if any"""
    source = model.sources.get(net)
    if source and source[0] == "reg":
        return source[1]
    driver = model.driver.get(net)
    if driver is None or depth > 16:
        return None
    gate = model.gates[driver]
    if gate.instance in model.registers:
        return gate.instance
    if buffer_like(gate.node) and len(gate.inputs) == 1:
        return source_register(model, gate.inputs[0], depth + 1)
    return None


def tree_copies(model, net):
    """Nets that carry the same value as net through the buffers and inverters of its register's output tree,
    with their drivers"""
    parity = 0
    root = net
    for _ in range(32):
        source = model.sources.get(root)
        driver = model.driver.get(root)
        if source or driver is None:
            return []
        gate = model.gates[driver]
        if gate.instance in model.registers:
            break
        kind = buffer_like(gate.node)
        if not kind or len(gate.inputs) != 1:
            return []
        parity ^= kind == -1
        root = gate.inputs[0]
    else:
        return []
    readers = model.readers()
    copies = []
    stack = [(root, 0)]
    seen = {root}
    while stack:
        current, flipped = stack.pop()
        if flipped == parity and current != root:
            copies.append([model.names[current], model.gates[model.driver[current]].instance])
        for index in readers.get(current, []):
            gate = model.gates[index]
            kind = buffer_like(gate.node)
            if kind and gate.output not in seen and gate.instance is not None:
                seen.add(gate.output)
                stack.append((gate.output, flipped ^ (kind == -1)))
    return sorted(copies)


def map_patch(patch, masters, cells, mapper, folder, mapping_libs=(), tied=None, period_ps=None, late=()):
    """Map the patch logic onto the spare masters; returns the mapped netlist, its input ports' layout nets and
    the outputs' names"""
    leaf_names = {name: "i%d" % number for number, name in enumerate(sorted(patch.leaves))}
    ports = {port: name for name, port in leaf_names.items()}
    outputs = {}
    if not patch.outputs:
        empty = Netlist.__new__(Netlist)
        empty.instances, empty.assigns = [], []
        return empty, ports, outputs

    # Leaves that carry a late register's output, such as a reset through its tree, arrive late at the mapper,
    # and each reader takes a port of its own, so that the mapper builds no tree for them
    arrivals = {}
    for name, net in sorted(patch.leaves.items()):
        register = source_register(patch.layout, net)
        for pattern, delay in late:
            if register and re.match(pattern, register):
                arrivals[name] = delay
                log("map: %s carries %s, and arrives at %g ps" % (name, register, delay))
                break
    if late and not arrivals:
        raise EcoError("no leaf of the patch carries a register of %s" % ", ".join(pattern for pattern, _ in late))
    readers = {}

    def code(reference):
        if reference[0] == "leaf" and reference[1] in arrivals:
            readers[reference[1]] = readers.get(reference[1], 0) + 1
            port = "%s_%d" % (leaf_names[reference[1]], readers[reference[1]])
            ports[port] = reference[1]
            return ("~" + port) if reference[2] else port
        return reference_code(reference, leaf_names)

    for site, (reference, _) in patch.outputs.items():
        outputs.setdefault(reference, "o%d" % len(outputs))
    body = ["  wire w%d;" % index for index in range(len(patch.nodes))]
    for index, (node, pins, inputs, _) in enumerate(patch.nodes):
        names = {pin: code(item) for pin, item in zip(pins, inputs)}
        body.append("  assign w%d = %s;" % (index, verilog_expression(node, names)))
    for reference, name in outputs.items():
        body.append("  assign %s = %s;" % (name, code(reference)))
    used = [port for port in ports if port not in set(leaf_names[name] for name in arrivals)]
    lines = ["module eco_patch(%s);" % ", ".join(used + list(outputs.values()))]
    lines += ["  input %s;" % port for port in used]
    lines += ["  output %s;" % name for name in outputs.values()]
    lines += body + ["endmodule"]
    for name in arrivals:
        del ports[leaf_names[name]]
    source = os.path.join(folder, "patch_logic.v")
    with open(source, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    mapped = os.path.join(folder, "patch_mapped.v")
    tied = tied or {}
    libraries = list(mapping_libs) or sorted({cells[name].path for name in masters})
    command = [mapper, "in=" + source, "out=" + mapped, "top=eco_patch", "cells=" + ",".join(masters + sorted(tied)),
               "libs=" + ",".join(libraries)] + (["period=%g" % period_ps] if period_ps else [])

    late_ports = ["%s:%g" % (port, arrivals[name]) for port, name in ports.items() if name in arrivals]
    if late_ports:
        command.append("late=" + ",".join(late_ports))
    with open(os.path.join(folder, "patch_mapping.log"), "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=600)
    if result.returncode != 0 or not os.path.exists(mapped):
        raise EcoError("mapping the patch failed (exit %d), see %s" % (result.returncode,
                                                                       os.path.join(folder, "patch_mapping.log")))
    netlist = Netlist(mapped)

    # A tied copy becomes its master with the tied pin on the constant
    for instance in netlist.instances:
        if instance.master in tied:
            master, pin, value = tied[instance.master]
            instance.master = master
            instance.pins[pin] = [CONST1 if value else CONST0]
    for instance in netlist.instances:
        if instance.master not in masters:
            raise EcoError("the mapped patch uses %s, which is no spare master" % instance.master)
    return netlist, ports, outputs


# Patched layout netlist

IDENTIFIER = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def verilog_name(name, vectors):
    if IDENTIFIER.match(name) or name in (CONST0, CONST1):
        return name
    bit = re.match(r"^([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]$", name)
    if bit and bit.group(1) in vectors:
        return name
    return "\\" + name + " "


def write_netlist(netlist, path, note):
    vectors = netlist.vectors
    lines = ["// %s" % note, "module %s (%s);" % (verilog_name(netlist.top, {}),
                                                  ", ".join(verilog_name(port, vectors) for port in netlist.port_order))]
    port_nets = set()
    for port in netlist.port_order:
        if port in vectors:
            high, low = vectors[port]
            lines.append(" %s [%d:%d] %s;" % (netlist.ports[port], high, low, port))
        else:
            lines.append(" %s %s;" % (netlist.ports[port], verilog_name(port, {})))
        port_nets.update(netlist.port_bits(port))
    wires = []
    seen = set(port_nets)
    for instance in netlist.instances:
        for bits in instance.pins.values():
            for net in bits:
                if net not in seen and net not in (CONST0, CONST1):
                    seen.add(net)
                    wires.append(net)
    for left, right in netlist.assigns:
        for net in (left, right):
            if net not in seen and net not in (CONST0, CONST1):
                seen.add(net)
                wires.append(net)

    # A bit of a vector that is no port, such as an output left out of a proof, is declared with its whole vector
    vector_wires = []
    for net in wires:
        bit = re.match(r"^([A-Za-z_][A-Za-z0-9_$]*)\[\d+\]$", net)
        if bit and bit.group(1) in vectors:
            if bit.group(1) not in vector_wires:
                vector_wires.append(bit.group(1))
                lines.append(" wire [%d:%d] %s;" % (vectors[bit.group(1)] + (bit.group(1),)))
        else:
            lines.append(" wire %s;" % verilog_name(net, vectors))
    for instance in netlist.instances:
        connections = []
        for pin, bits in instance.pins.items():
            if len(bits) == 1:
                connections.append(".%s(%s)" % (pin, verilog_name(bits[0], vectors)))
            else:
                connections.append(".%s({%s})" % (pin, ", ".join(verilog_name(net, vectors) for net in reversed(bits))))
        lines.append(" %s %s (%s);" % (instance.master, verilog_name(instance.name, {}), ",\n    ".join(connections)))
    for left, right in netlist.assigns:
        lines.append(" assign %s = %s;" % (verilog_name(left, vectors), verilog_name(right, vectors)))
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def apply_patch(layout_netlist, layout, patch, mapped, leaf_names, outputs, tie_nets, keep_constants=False):
    """A copy of the layout netlist with the mapped cells added and the rectification pins moved"""
    patched = copy.copy(layout_netlist)
    patched.instances = list(layout_netlist.instances)
    patched.assigns = list(layout_netlist.assigns)
    position = {instance.name: index for index, instance in enumerate(patched.instances)}
    used = set(position)
    used_nets = set(layout.index)
    inputs = dict(leaf_names)

    def fresh(prefix, taken):
        number = 0
        while "%s%d" % (prefix, number) in taken:
            number += 1
        taken.add("%s%d" % (prefix, number))
        return "%s%d" % (prefix, number)

    def own(name):
        # Copy an instance before its pins change, so that the layout netlist stays as read
        index = position[name]
        instance = patched.instances[index]
        if index < len(layout_netlist.instances) and instance is layout_netlist.instances[index]:
            instance = Instance(instance.name, instance.master, {pin: list(bits) for pin, bits in instance.pins.items()})
            patched.instances[index] = instance
        return instance

    def rename(old, new):
        for instance in list(patched.instances):
            if any(old in bits for bits in instance.pins.values()):
                for bits in own(instance.name).pins.values():
                    for index, item in enumerate(bits):
                        if item == old:
                            bits[index] = new
        patched.assigns = [(left, new if right == old else right) for left, right in patched.assigns]

    # Name the mapped nets in the layout
    aliases = dict(mapped.assigns)
    names = {}

    def resolve(net, depth=0):
        if net in (CONST0, CONST1) and keep_constants:
            return net
        if net in (CONST0, CONST1):
            if net not in tie_nets:
                raise EcoError("the patch needs a constant %s, and the layout has no tie cell for it" % net)
            return tie_nets[net]
        if net in inputs:
            return inputs[net]
        if net in aliases and depth < 50:
            return resolve(aliases[net], depth + 1)
        if net not in names:
            names[net] = fresh("eco_net", used_nets)
        return names[net]

    cells = []
    for instance in mapped.instances:
        name = fresh("eco_", used)
        pins = {pin: [resolve(bits[0])] for pin, bits in instance.pins.items() if bits}
        position[name] = len(patched.instances)
        patched.instances.append(Instance(name, instance.master, pins))
        cells.append(name)

    # Move each rectification pin onto its new net
    rewires = []
    ports_driven = {}
    for site, (reference, owners) in sorted(patch.outputs.items(), key=lambda item: repr(item[0])):
        net = resolve(outputs[reference])
        net = ports_driven.get(net, net)
        instance_name, pin, bit = site
        points = [describe(key) for key in owners]
        if instance_name is None:
            # An output port moves by renaming the net it was on; the patch cell then drives the port net itself
            old = fresh("eco_was_", used_nets)
            rename(pin, old)
            if net in names.values() and net not in ports_driven.values():
                ports_driven[net] = pin
                rename(net, pin)
                for rewire in rewires:
                    if rewire["new_net"] == net:
                        rewire["new_net"] = pin
                net = pin
            else:
                patched.assigns.append((pin, net))
            rewires.append({"port": pin, "old_net": old, "new_net": net, "points": points})
            continue
        instance = own(instance_name)
        old = instance.pins[pin][bit]
        instance.pins[pin][bit] = net
        label = pin if len(instance.pins[pin]) == 1 else "%s[%d]" % (pin, bit)
        rewires.append({"instance": instance_name, "pin": label, "old_net": old, "new_net": net, "points": points})
    return patched, [patched.instances[position[name]] for name in cells], rewires


def net_ends(netlist, cells, model, rewires):
    """Sources and sinks of every net that a patch cell touches, as instance/pin"""
    patch = {cell.name: cell for cell in cells}
    port_direction = {}
    for port in netlist.port_order:
        for bit in netlist.port_bits(port):
            port_direction[bit] = netlist.ports[port]
    ends = {}
    for instance in netlist.instances:
        for pin, bits in instance.pins.items():
            for bit, net in enumerate(bits):
                ends.setdefault(net, []).append((instance, pin, bit, len(bits)))
    for left, right in netlist.assigns:
        ends.setdefault(right, []).append((None, left, 0, 1))
    touched = set()
    for cell in cells:
        for bits in cell.pins.values():
            touched.update(bits)
    for rewire in rewires:
        touched.add(rewire["new_net"])
    result = {}
    for net in sorted(touched):
        sources, sinks = [], []
        if port_direction.get(net) == "input":
            sources.append("port %s" % net)
        for instance, pin, bit, width in ends.get(net, []):
            if instance is None:
                sinks.append("port %s" % pin)
                continue
            cell = model.cells.get(instance.master)
            entry = "%s/%s" % (instance.name, pin if width == 1 else "%s[%d]" % (pin, bit))
            (sources if cell and cell.directions.get(pin) == "output" else sinks).append(entry)
        if port_direction.get(net) == "output":
            sinks.append("port %s" % net)
        moved = any(rewire["new_net"] == net for rewire in rewires)
        result[net] = {"new": net.startswith("eco_") or moved, "sources": sources, "sinks": sinks}

    # Layout instances next to each patch cell, for the choice of the nearest spare
    near = {}
    for cell in cells:
        found = []
        for pin, bits in cell.pins.items():
            for entry in result.get(bits[0], {}).get("sources", []) + result.get(bits[0], {}).get("sinks", []):
                name = entry.split("/")[0]
                if name not in patch and not entry.startswith("port ") and name not in found:
                    found.append(name)
        near[cell.name] = found
    return result, near


# Comparison of two netlists point by point

def compare_vectors(layout, new, stimulus, label):
    """Points that differ in the random vectors, and those that agree in all of them"""
    missing = [key for key in new.points if key not in layout.points]
    if missing:
        registers = [key[1] for key in missing if key[0] in ("reg", "enable")]
        if registers:
            raise EcoError("no patch: the new netlist has %d register(s) that the layout lacks, such as %s; "
                           "a metal-only patch cannot add one" % (len(registers), registers[0]))
        raise EcoError("no patch: %d point(s) of the new netlist are missing from the layout, such as %s"
                       % (len(missing), describe(missing[0])))
    extra = [key for key in layout.points if key not in new.points]
    if extra:
        log("%s: %d layout points have no counterpart and are not compared (spare flops and the like), such as %s"
            % (label, len(extra), describe(extra[0])))
    layout_values = layout.simulate(stimulus, stimulus.mask)
    new_values = new.simulate(stimulus, stimulus.mask)
    points = [key for key in new.points]
    differing = [key for key in points if layout_values[layout.points[key]] != new_values[new.points[key]]]
    same = [key for key in points if key not in set(differing)]
    log("%s: %d points, %d differ in %d random vectors" % (label, len(points), len(differing), stimulus.bits))
    return differing, same, points


def compare(layout, new, stimulus, folder, label):
    """Points that differ, each shown by a vector or a proof of the cones, and the count of those proved equal"""
    differing, same, points = compare_vectors(layout, new, stimulus, label)
    separated = prove_equal(layout, new, same, folder, label)
    if separated:
        log("%s: the proof separated %d more point(s) that the vectors missed" % (label, len(separated)))
    log("%s: %d points proved equal" % (label, len(same) - len(separated)))
    return differing + separated, len(same) - len(separated), len(points)


def tie_nets_of(model):
    ties = {}
    for index, gate in enumerate(model.gates):
        if not gate.inputs and gate.node[0] == "const" and gate.instance in model.instances:
            ties.setdefault(CONST1 if gate.node[1] else CONST0, model.names[gate.output])
    return ties


def summary_of(keys):
    groups = {}
    for key in keys:
        text = describe(key)
        group = re.sub(r"\[\d+\]", "[*]", text)
        groups.setdefault(group, []).append(text)
    return {group: len(items) for group, items in sorted(groups.items())}


def clock_ports(model):
    """Input ports that reach a clock pin, through buffers and clock gates"""
    found = set()
    seen = set()
    stack = [net for key, net in model.points.items() if key[0] == "clock"]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = model.sources.get(net)
        if source and source[0] == "port":
            found.add(source[1])
        elif source and source[0] == "gclk":
            stack.append(model.points[("clock", source[1])])
        elif net in model.driver:
            stack.extend(model.gates[model.driver[net]].inputs)
    return sorted(found)


def proof_copy(netlist, skip_ports, cut, free_nets, path, note):
    """A copy without the skipped outputs and the cut instances, whose output nets become inputs"""
    copy_of = copy.copy(netlist)
    copy_of.ports = dict(netlist.ports)
    copy_of.port_order = []
    for port in netlist.port_order:
        if netlist.ports[port] == "output" and any(matches(pattern, port) for pattern in skip_ports):
            del copy_of.ports[port]
        else:
            copy_of.port_order.append(port)
    copy_of.instances = [instance for instance in netlist.instances if instance.name not in cut]
    for net in free_nets:
        copy_of.ports[net] = "input"
        copy_of.port_order.append(net)
    write_netlist(copy_of, path, note)


def prove_netlists(netlist, model, new, args, folder, label):
    """Points that the equivalence proof of the whole netlists finds to differ; none when it proves them equal"""
    folder = os.path.join(folder, "%s_proof" % label)
    os.makedirs(folder, exist_ok=True)

    # Cut the registers that the new netlist lacks (spare flops), and give both copies their outputs as inputs
    cut = {key[1] for key in model.points if key[0] in ("reg", "enable") and key not in new.points}
    free_nets = []
    for name in sorted(cut):
        instance = model.instances[name]
        cell = model.cells[instance.master]
        for pin in cell.outputs + ([cell.gate_pins["clock_gate_out_pin"]] if cell.gate_kind else []):
            for net in instance.pins.get(pin) or []:
                if net not in (CONST0, CONST1) and net not in free_nets:
                    free_nets.append(net)
    golden = os.path.join(folder, "new.v")
    candidate = os.path.join(folder, "checked.v")
    proof_copy(new.netlist, args.skip_port, set(), free_nets, golden, "New netlist for the proof, written by flow/eco_patch.py")
    proof_copy(netlist, args.skip_port, cut, free_nets, candidate,
               "Checked netlist for the proof, written by flow/eco_patch.py")
    clocks = clock_ports(new)
    inputs = {bit for port, direction in new.netlist.ports.items() if direction == "input"
              for bit in [port] + new.netlist.port_bits(port)}
    held = sorted(item for item in args.hold.items() if item[0] in inputs)
    log("%s: proof of the whole netlists, %d registers cut as free inputs, clocks %s, held %s"
        % (label, len(cut), " ".join(clocks) or "none", " ".join("%s=%d" % item for item in held) or "none"))

    # Run the prover; it proves (0), lists the points that differ (1), or gives no answer
    differences = os.path.join(folder, "differences.txt")
    command = shlex.split(args.prover) + ["--golden", golden, "--candidate", candidate, "--top", new.netlist.top,
                                          "--folder", os.path.join(folder, "run"), "--differences", differences]
    command += [word for library in default_liberty() + args.liberty for word in ("--lib", library)]
    command += [word for item in held for word in ("--hold", "%s=%d" % item)]
    command += [word for clock in clocks for word in ("--clock", clock)]
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True, timeout=7200)
    text = (result.stdout + result.stderr).strip()
    with open(os.path.join(folder, "prove.log"), "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n" + text + "\n")
    for line in text.splitlines()[-3:]:
        log("%s: %s" % (label, line))
    if result.returncode == 0:
        log("%s: the proof holds for every point, in %.1f s" % (label, time.time() - started))
        return []
    if result.returncode != 1 or not os.path.exists(differences):
        raise EcoError("%s: the proof is undecided (exit %d), see %s" % (label, result.returncode,
                                                                        os.path.join(folder, "prove.log")))

    # Name the points that the proof separated
    found = []
    with open(differences) as handle:
        for line in handle:
            words = line.split()
            key = point_of(words, model, new)
            if key is None:
                raise EcoError("%s: the proof found a difference at %s, which is no point of the netlists"
                               % (label, " ".join(words)))
            if key not in found:
                found.append(key)
    if not found:
        raise EcoError("%s: the proof found a difference and named no point" % label)
    log("%s: the proof separated %d point(s) that the vectors missed" % (label, len(found)))
    return found


def point_of(words, model, new):
    """Key of a point named by the prover: register NAME, cell NAME PIN or point NAME"""
    if (len(words) == 2 and words[0] == "register") or (len(words) == 3 and words[0] == "cell"):
        for kind in ("reg", "enable", "clock"):
            if (kind, words[1]) in new.points:
                return (kind, words[1])
        return None
    if len(words) != 2 or words[0] != "point":
        return None
    name = words[1]
    if ("output", name) in new.points:
        return ("output", name)

    # A macro pin is named INSTANCE.PIN, and instance names hold dots too
    for at in range(len(name) - 1, 0, -1):
        if name[at] == "." and ("pin", name[:at], name[at + 1:]) in new.points:
            return ("pin", name[:at], name[at + 1:])
    return None


def check_netlist(path, new, cells, args, folder, label, bindings=()):
    """Every point of a netlist against the new netlist, by vectors and then by the proof of the whole netlists"""
    netlist = Netlist(path)
    if bindings and any(instance.name == spare for instance in netlist.instances for _, spare in bindings):
        bind_registers(netlist, new.netlist, bindings, cells)
    model = Model(netlist, cells, args.hold, args.skip_port, label)
    stimulus = Stimulus(args.vectors, args.seed + 1)
    differing, _, total = compare_vectors(model, new, stimulus, label)
    if not differing:
        differing = prove_netlists(netlist, model, new, args, folder, label)
    return model, differing, len(total)


# Registers that a patch adds, each taken by a spare flop of the layout

def read_bindings(path):
    """Pairs of a new register's name and its spare flop, from lines 'BIT REGISTER FLOP'"""
    bindings = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 3:
                raise EcoError("%s:%d: expected a bit, a register and a spare flop" % (path, number))
            bindings.append((words[1], words[2]))
    if not bindings:
        raise EcoError("%s names no register" % path)
    return bindings


def bind_registers(layout_netlist, new_netlist, bindings, cells):
    """Give each spare flop the name of the new register it takes, so that the two are compared as one"""
    layout_by_name = {instance.name: instance for instance in layout_netlist.instances}
    bound = {}
    for register, spare in bindings:
        found = [instance for instance in new_netlist.instances
                 if instance.name == register or instance.name.startswith(register + "$")]
        if len(found) != 1:
            raise EcoError("the new netlist has %d registers named %s, not one" % (len(found), register))
        target = found[0]
        flop = layout_by_name.get(spare)
        if flop is None:
            raise EcoError("the layout has no spare flop %s for %s" % (spare, register))
        for instance, label in ((target, "register %s" % target.name), (flop, "spare %s" % spare)):
            cell = cells.get(instance.master)
            if cell is None or cell.kind() != "flop":
                raise EcoError("%s is no flop (%s)" % (label, instance.master))
        data = cells[flop.master].next_state
        tied = [bits[0] for pin, bits in flop.pins.items() if pin == "D" and bits]
        if not tied or not re.search(r"(TIE|tie)", tied[0]) and tied[0] not in (CONST0, CONST1):
            raise EcoError("spare flop %s is in use: its D is on %s" % (spare, tied[0] if tied else "nothing"))
        for pin, bits in target.pins.items():
            if cells[target.master].directions.get(pin) == "output" and bits and not flop.pins.get(pin):
                raise EcoError("spare flop %s has no net on %s, which register %s drives" % (spare, pin, target.name))
        if target.name in layout_by_name or target.name in bound:
            raise EcoError("register %s is bound twice or is in the layout already" % target.name)
        bound[target.name] = spare
        flop.name = target.name
        log("bind: %s takes register %s (%s, next state %s)" % (spare, target.name, flop.master, data))
    return bound


def read_places(path, bound):
    """Instance centres' lower-left corners in um from a DEF, bound spares under their registers' names"""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        raise EcoError("%s has no COMPONENTS section" % path)
    places = {}
    for match in re.finditer(r"^\s*- (\S+) \S+.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text[start:end], re.M):
        places[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    if not places:
        raise EcoError("%s places no instance" % path)
    for register, spare in bound.items():
        if spare in places:
            places[register] = places[spare]
    log("places: %d instances from %s" % (len(places), path))
    return places


def spare_names(value, bound):
    """A record with every bound register's name replaced by its spare flop's"""
    if isinstance(value, dict):
        return {spare_names(key, bound): spare_names(item, bound) for key, item in value.items()}
    if isinstance(value, list):
        return [spare_names(item, bound) for item in value]
    if isinstance(value, str):
        head, slash, tail = value.partition("/")
        if head in bound:
            return bound[head] + slash + tail
        return bound.get(value, value)
    return value


def parse_hold(text):
    hold = {}
    for item in text.split(","):
        if item.strip():
            name, value = item.split("=")
            hold[name.strip()] = int(value)
    return hold


def main(argv=None):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Find a metal-only patch from a layout netlist to a new netlist")
    parser.add_argument("--layout", help="layout netlist (gate level, flat)")
    parser.add_argument("--new", help="netlist of the new revision")
    parser.add_argument("--liberty", action="append", default=[], help="further Liberty files (hardened blocks)")
    parser.add_argument("--masters", default=",".join(SPARE_MASTERS), help="spare masters the patch may use")
    parser.add_argument("--hold", type=parse_hold, default=parse_hold("scan_en=0"), help="inputs held constant")
    parser.add_argument("--skip-port", action="append", default=None, help="outputs left out (scan_out*)")
    parser.add_argument("--vectors", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rare", type=int, default=16, help="fewest ones or zeros in the vectors for a net to be matched")
    parser.add_argument("--mapper", default=os.path.join(root, "tools", "eco_map.sh"))
    parser.add_argument("--prover", help="command that proves the patched netlist equal to the new one")
    parser.add_argument("--out", help="folder for the patch, the patched netlist and work files")
    parser.add_argument("--check", help="only check this netlist against the new one")
    parser.add_argument("--bind", help="file of new registers and the spare flops that take them")
    parser.add_argument("--mapping-liberty", nargs="+", default=[], help="Liberty files that the mapper reads in place "
                        "of the masters' own, such as copies whose areas rank the spares by how many are free")
    parser.add_argument("--map-period-ps", type=float, help="map the patch for this delay from its inputs to its "
                        "outputs, a fifth of it at each end, in place of the fewest cells")
    parser.add_argument("--late", action="append", default=[], help="REGISTER=PS: leaves that carry this register's "
                        "output (a Python pattern) reach the mapper PS later than the others, with --map-period-ps")
    parser.add_argument("--tied", action="append", default=[],
                        help="NAME=MASTER:PIN=VALUE, a cell of the mapping Liberty that is MASTER with PIN tied")
    parser.add_argument("--def", dest="places", help="layout DEF, whose places make the patch read nets driven nearby")
    parser.add_argument("--near-um", type=float, default=60.0,
                        help="distance from the patched pins' centre within which a layout driver counts as near")
    parser.add_argument("--self-test", action="store_true", help="run the small cases in tests/cases/eco_patch")
    args = parser.parse_args(argv)
    if not args.prover:
        parser.error("--prover is required")
    if args.self_test:
        if args.out:
            return self_test(root, args.out, args.mapper, args.prover)
        with tempfile.TemporaryDirectory(prefix="eco_patch_") as folder:
            return self_test(root, folder, args.mapper, args.prover)
    for name in ("new", "out") + (() if args.check else ("layout",)):
        if not getattr(args, name):
            parser.error("--%s is required" % name)
    if args.skip_port is None:
        args.skip_port = ["scan_out*"]
    if args.vectors < 10000 or args.vectors % 64:
        raise EcoError("--vectors must be a multiple of 64 and at least 10,000")
    os.makedirs(args.out, exist_ok=True)
    work = os.path.join(args.out, "work")
    os.makedirs(work, exist_ok=True)

    # Read the libraries and both netlists
    cells = read_liberty(default_liberty() + args.liberty)
    log("liberty: %d cells" % len(cells))
    masters = [name for name in args.masters.split(",") if name]
    for name in masters:
        if name not in cells or cells[name].kind() != "logic":
            raise EcoError("spare master %s is no logic cell of the libraries" % name)
    late = []
    for item in args.late:
        pattern, delay = item.rsplit("=", 1)
        late.append((pattern, float(delay)))
    tied = {}
    for item in args.tied:
        name, rest = item.split("=", 1)
        master, assignment = rest.split(":")[:2]
        pin, value = assignment.split("=")
        if master not in masters:
            raise EcoError("tied cell %s stands for %s, which is no spare master" % (name, master))
        tied[name] = (master, pin, int(value))
    new_netlist = Netlist(args.new)
    new = Model(new_netlist, cells, args.hold, args.skip_port, "new")
    log("new: %s, %d instances, %d registers" % (args.new, len(new_netlist.instances), len(new.registers)))
    if args.check:
        bindings = read_bindings(args.bind) if args.bind else []
        _, failing, total = check_netlist(args.check, new, cells, args, work, "check", bindings)
        if failing:
            raise EcoError("%s differs from the new netlist in %d of %d points, such as %s"
                           % (args.check, len(failing), total, ", ".join(describe(key) for key in failing[:3])))
        log("check: all %d points equal the new netlist (%d random vectors each, then proved)" % (total, args.vectors))
        return 0
    layout_netlist = Netlist(args.layout)
    bound = bind_registers(layout_netlist, new_netlist, read_bindings(args.bind), cells) if args.bind else {}
    layout = Model(layout_netlist, cells, args.hold, args.skip_port, "layout")
    places = read_places(args.places, bound) if args.places else None
    log("layout: %s, %d instances, %d registers" % (args.layout, len(layout_netlist.instances), len(layout.registers)))
    for model in (new, layout):
        if model.undriven:
            log("%s: %d undriven nets read as 0, such as %s" % (model.label, len(model.undriven), model.undriven[0]))

    # Find the points that differ
    stimulus = Stimulus(args.vectors, args.seed)
    differing, proved, total = compare(layout, new, stimulus, work, "compare")
    for group, count in summary_of(differing).items():
        log("differs: %s (%d)" % (group, count))

    # Walk down from each point, prove each step and choose the rectification pins
    search = Search(layout, new, stimulus, args.rare)
    walks = {key: search.walk(key) for key in differing}
    log("walks: %d steps below %d points" % (sum(len(steps) - 1 for steps in walks.values()), len(walks)))
    tight = prove_walks(search, walks, work) if walks else set()
    log("walks: every step proved, %d walked again without don't-care holds" % len(tight))
    strict = set()
    patched_path = os.path.join(args.out, "patched.v")
    for attempt in range(2):
        rewires, backed = choose_pins(search, walks, stimulus) if walks else ({}, 0)
        log("patch: %d rectification pins for %d points (%d rounds of backing off)" % (len(rewires), len(differing), backed))

        # Build the patch logic and map it onto the spare masters
        patch = Patch(search, rewires, strict, places, args.near_um)
        log("patch: %d gates from the new netlist, %d layout nets read" % (len(patch.nodes), len(patch.leaves)))
        mapped, leaf_names, outputs = map_patch(patch, masters, cells, args.mapper, work, args.mapping_liberty, tied,
                                                args.map_period_ps, late)
        patched, patch_cells, moved = apply_patch(layout_netlist, layout, patch, mapped, leaf_names, outputs,
                                                  tie_nets_of(layout), bool(tied))
        by_master = {}
        for cell in patch_cells:
            by_master[cell.master] = by_master.get(cell.master, 0) + 1
        log("patch: %d cells (%s)" % (len(patch_cells), ", ".join("%s %d" % item for item in sorted(by_master.items()))))

        # Write the patched netlist and check it whole
        write_netlist(patched, patched_path, "Layout netlist with the ECO patch, written by flow/eco_patch.py")
        _, failing, checked = check_netlist(patched_path, new, cells, args, work, "check")
        if not failing:
            break
        log("check: %d points differ, such as %s" % (len(failing), describe(failing[0])))
        if attempt:
            raise EcoError("the patched netlist differs from the new netlist in %d points, such as %s"
                           % (len(failing), ", ".join(describe(key) for key in failing[:3])))

        # Patch the walks behind failing points at their own pins, from registers and ports alone
        cache = {}
        for key in failing:
            for site in sites_in_cone(layout, key, rewires, cache):
                strict.add(site)
                for owner in rewires[site][2]:
                    first = walks[owner][0]
                    walks[owner] = [Step(first.site, Target(search.new_root(owner)), None, None)]
                    strict.add(first.site)
        log("check: patching %d sites again from registers and ports alone" % len(strict))
    log("check: all %d points equal the new netlist (%d random vectors each, then proved)" % (checked, args.vectors))

    # Write the patch record
    ends, near = net_ends(patched, patch_cells, layout, moved)
    record = {
        "layout": os.path.abspath(args.layout),
        "new": os.path.abspath(args.new),
        "masters": masters,
        "points": {"compared": total, "differing": [describe(key) for key in differing],
                   "groups": summary_of(differing)},
        "cells": [{"name": cell.name, "master": cell.master,
                   "inputs": {pin: bits[0] for pin, bits in cell.pins.items()
                              if cells[cell.master].directions.get(pin) == "input"},
                   "outputs": {pin: bits[0] for pin, bits in cell.pins.items()
                               if cells[cell.master].directions.get(pin) == "output"},
                   "near": near[cell.name]}
                  for cell in patch_cells],
        "new_nets": {net: {"sources": info["sources"], "sinks": info["sinks"]}
                     for net, info in ends.items() if info["new"]},
        "layout_nets": {net: {"sources": info["sources"], "sinks": info["sinks"]}
                        for net, info in ends.items() if not info["new"]},
        "rewires": moved,
        "size": {"cells": len(patch_cells), "by_master": by_master},
        "check": {"points": checked, "vectors": args.vectors, "proved": True, "netlist": os.path.abspath(patched_path)},
    }
    # Copies of each late leaf along its tree, from which the layout stage takes the one nearest each reader
    if late:
        record["copies"] = {}
        for net, info in ends.items():
            if info["new"] or net in (CONST0, CONST1) or net not in layout.index:
                continue
            register = source_register(layout, layout.index[net])
            if register and any(re.match(pattern, register) for pattern, _ in late):
                record["copies"][net] = tree_copies(layout, layout.index[net])
                log("copies: %d of %s along the tree of %s" % (len(record["copies"][net]), net, register))
    if bound:
        record = spare_names(record, bound)
        record["bindings"] = [{"register": register, "flop": spare} for register, spare in sorted(bound.items())]
    with open(os.path.join(args.out, "patch.json"), "w") as handle:
        json.dump(record, handle, indent=1)
    log("wrote %s and %s in %.1f s" % (os.path.join(args.out, "patch.json"), patched_path, time.time() - STARTED))
    return 0


def self_test(root, folder, mapper, prover):
    """The small cases: a patch that is found, one that cannot be, and damaged netlists that the check refuses"""
    cases = os.path.join(root, "tests", "cases", "eco_patch")
    script = os.path.abspath(__file__)
    results = []

    def run(label, words, fails, message=None, tools=None):
        log("self-test: %s" % label)
        tools = tools or ["--mapper", mapper, "--prover", prover]
        result = subprocess.run([sys.executable, script] + tools + words, capture_output=True, text=True, timeout=600)
        text = result.stdout + result.stderr
        passed = (result.returncode != 0) == fails and (message is None or message in text)
        results.append(passed)
        log("self-test: %s %s (exit %d)" % (label, "passed" if passed else "FAILED", result.returncode))
        if not passed:
            print(text[-2000:], flush=True)
        return text

    # A change behind the reset gating takes one AND-OR at the gating's data pin
    good = os.path.join(folder, "good")
    text = run("patch found", ["--layout", os.path.join(cases, "layout.v"), "--new", os.path.join(cases, "new.v"),
                               "--out", good], False, "all 5 points equal")
    record = os.path.join(good, "patch.json")
    if os.path.exists(record):
        with open(record) as handle:
            size = json.load(handle)["size"]
        results.append(size == {"cells": 1, "by_master": {"AO21x1_ASAP7_75t_L": 1}})
        log("self-test: patch of one AO21x1 %s" % ("passed" if results[-1] else "FAILED: %r" % size))

    # An output whose function changes gets its port moved onto the patch
    moved = os.path.join(folder, "output")
    run("output port moved", ["--layout", os.path.join(cases, "layout.v"), "--new", os.path.join(cases, "new_output.v"),
                              "--out", moved], False, "all 5 points equal")
    record = os.path.join(moved, "patch.json")
    if os.path.exists(record):
        with open(record) as handle:
            ports = [rewire.get("port") for rewire in json.load(handle)["rewires"]]
        results.append(ports.count("y") == 1)
        log("self-test: port y moved %s" % ("passed" if results[-1] else "FAILED: %r" % ports))

    # A register that the layout lacks stops the run
    run("register missing from the layout", ["--layout", os.path.join(cases, "layout.v"),
                                             "--new", os.path.join(cases, "new_extra_register.v"),
                                             "--out", os.path.join(folder, "extra")], True, "the layout lacks")

    # A damaged patch cell fails the check of the patched netlist
    damaged = os.path.join(folder, "damaged.v")
    patched = os.path.join(good, "patched.v")
    if os.path.exists(patched):
        with open(patched) as handle:
            text = handle.read()
        with open(damaged, "w") as handle:
            handle.write(text.replace("AO21x1_ASAP7_75t_L eco_0", "OA21x2_ASAP7_75t_L eco_0"))
    run("damaged patch refused", ["--new", os.path.join(cases, "new.v"), "--check", damaged,
                                  "--out", os.path.join(folder, "damaged")], True, "differs from the new netlist")

    # A difference under one input value in 2^24 passes the vectors, and the proof must find it
    run("difference that the vectors miss", ["--new", os.path.join(cases, "new_rare.v"),
                                             "--check", os.path.join(cases, "layout_rare.v"),
                                             "--out", os.path.join(folder, "rare")], True,
        "the proof separated 1 point(s) that the vectors missed")

    # A proof that gives no answer fails the check
    run("undecided proof refused", ["--new", os.path.join(cases, "new.v"), "--check", patched,
                                    "--out", os.path.join(folder, "undecided")], True, "the proof is undecided",
        ["--mapper", mapper, "--prover", "sh -c 'exit 2'"])

    passed = sum(1 for item in results if item)
    print("%d passed, %d failed" % (passed, len(results) - passed), flush=True)
    return 0 if passed == len(results) else 1


SPARE_MASTERS = ["INVx1_ASAP7_75t_L", "INVx4_ASAP7_75t_L", "BUFx2_ASAP7_75t_L", "BUFx4_ASAP7_75t_L",
                 "NAND2x1_ASAP7_75t_L", "NOR2x1_ASAP7_75t_L", "AO21x1_ASAP7_75t_L", "OA21x2_ASAP7_75t_L",
                 "XOR2x2_ASAP7_75t_L"]


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (EcoError, OSError, subprocess.SubprocessError) as error:
        print("eco_patch: FAILED: %s" % error, file=sys.stderr, flush=True)
        sys.exit(1)
