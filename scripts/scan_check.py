#!/usr/bin/env python3
"""Scan check of a final netlist"""

import argparse
import difflib
import heapq
import os
import re
import sys
import time

# Three-valued codes: bit 0 set means the value can be 0, bit 1 that it can be 1
# Every function is evaluated operator by operator as Liberty writes it, so that a
# multiplexer with an unknown select stays unknown even where both data inputs agree,
# the same way for a mux2 cell, one built from gates and a scan flip-flop's own.
ZERO, ONE, UNKNOWN = 1, 2, 3
NOT = (0, ONE, ZERO, UNKNOWN)
AND = tuple(tuple(((a | b) & 1) | (((a >> 1) & (b >> 1)) << 1) for b in range(4)) for a in range(4))
OR = tuple(tuple((a & b & 1) | ((((a | b) >> 1) & 1) << 1) for b in range(4)) for a in range(4))
XOR = tuple(tuple(UNKNOWN if UNKNOWN in (a, b) else (ONE if (a == ONE) != (b == ONE) else ZERO)
                  for b in range(4)) for a in range(4))

SYNCHRONIZER_FIRST_STAGE = re.compile(r"(^|\.)u_[^.]*sync[^.]*\.stage1(\$|\[|$)")


class CheckError(Exception):
    pass


def say(message):
    print(f"scan_check: {message}", flush=True)


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def read_text(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{what} {path} is missing")
    with open(path) as stream:
        return stream.read()


def unescape(name):
    return re.sub(r"\\([][])", r"\1", name)


def escape(name):
    return re.sub(r"([][])", r"\\\1", name)


# Liberty functions, compiled to three-valued evaluation
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()&|^*+])")
compiled_functions = {}


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"function not understood: {text}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else None

    def take():
        index[0] += 1
        return tokens[index[0] - 1]

    def or_term():
        node = and_term()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, and_term())
        return node

    def and_term():
        node = xor_term()
        while peek() is not None and peek() not in ("|", "+", ")", "^", "'"):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, xor_term())
        return node

    def xor_term():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        token = take() if peek() is not None else None
        if token == "!":
            return ("not", unary())
        if token == "(":
            node = or_term()
            if take() != ")":
                raise CheckError(f"unbalanced function: {text}")
        elif token in ("0", "1"):
            node = ("const", token)
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise CheckError(f"function not understood: {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = or_term()
    if index[0] != len(tokens):
        raise CheckError(f"function not understood: {text}")
    return tree


def function_variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            function_variables(child, found)
    return found


def compile_function(text):
    """Return (variables, evaluate), evaluate taking a list of codes in variable order"""
    if text in compiled_functions:
        return compiled_functions[text]
    tree = parse_function(text)
    variables = function_variables(tree)

    def code(node):
        kind = node[0]
        if kind == "var":
            return f"v[{variables.index(node[1])}]"
        if kind == "const":
            return str(ONE if node[1] == "1" else ZERO)
        if kind == "not":
            return f"NOT[{code(node[1])}]"
        table = {"and": "AND", "or": "OR", "xor": "XOR"}[kind]
        return f"{table}[{code(node[1])}][{code(node[2])}]"

    evaluate = eval(f"lambda v: {code(tree)}", {"NOT": NOT, "AND": AND, "OR": OR, "XOR": XOR})
    compiled_functions[text] = (variables, evaluate)
    return compiled_functions[text]


def exact(evaluate, values):
    """Evaluate with every unknown input resolved, UNKNOWN where the completions differ"""
    unknown = [index for index, value in enumerate(values) if value == UNKNOWN]
    results = set()
    for pattern in range(1 << len(unknown)):
        trial = list(values)
        for bit, index in enumerate(unknown):
            trial[index] = ONE if pattern >> bit & 1 else ZERO
        results.add(evaluate(trial))
        if len(results) > 1:
            return UNKNOWN
    return results.pop()


# Liberty: cell name, pins, functions and the ff, latch and clock-gate groups
LIBERTY_TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')
LIBERTY_CELL = re.compile(r'\bcell\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_group(text, start, kind, arguments, path):
    """Parse the body of a group whose '{' ends just before start; return (group, end)"""
    group = Group(kind, arguments)
    stack = [group]
    tokens = LIBERTY_TOKEN.finditer(text, start)
    for match in tokens:
        token = match.group(0)
        if token == "}":
            stack.pop()
            if not stack:
                return group, match.end()
            continue
        name = token.strip('"')
        following = next(tokens).group(0)
        if following == ":":
            value = []
            for item in tokens:
                if item.group(0) == ";":
                    break
                value.append(item.group(0).strip('"'))
            stack[-1].attributes[name] = " ".join(value)
        elif following == "(":
            values = []
            for item in tokens:
                if item.group(0) == ")":
                    break
                if item.group(0) != ",":
                    values.append(item.group(0).strip('"'))
            after = next(tokens)
            if after.group(0) == "{":
                child = Group(name, values)
                stack[-1].children.append(child)
                stack.append(child)
            elif after.group(0) != ";":
                raise CheckError(f"{path}: Liberty not understood near '{text[match.start():match.start() + 60]}'")
        else:
            raise CheckError(f"{path}: Liberty not understood near '{text[match.start():match.start() + 60]}'")
    raise CheckError(f"{path}: group {kind} {arguments} is not closed")


class Cell:
    def __init__(self, name, group, path):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.kind = "combinational"
        self.next_state = None
        self.clock = None
        self.state = ()
        for pin in group.find("pin") + group.find("bus"):
            direction = pin.attributes.get("direction")
            if direction is None:
                continue
            for pin_name in pin.arguments:
                self.directions[pin_name] = direction
                if "function" in pin.attributes:
                    self.functions[pin_name] = pin.attributes["function"]
                if pin.attributes.get("clock") == "true":
                    self.clock_pins.add(pin_name)
        for pin in group.find("pg_pin"):
            for pin_name in pin.arguments:
                self.directions[pin_name] = "power"
        flip_flops = group.find("ff")
        latches = group.find("latch")
        if group.find("ff_bank") or group.find("latch_bank"):
            raise CheckError(f"{path}: cell {name} has a bank group, which the check does not read")
        if "clock_gating_integrated_cell" in group.attributes:
            self.kind = "clock_gate"
        elif group.find("memory"):
            self.kind = "macro"
        elif flip_flops:
            self.kind = "register"
            self.next_state = flip_flops[0].attributes.get("next_state")
            self.clock = flip_flops[0].attributes.get("clocked_on")
            self.state = tuple(flip_flops[0].arguments)
        elif latches:
            self.kind = "latch"
            self.next_state = latches[0].attributes.get("data_in")
            self.clock = latches[0].attributes.get("enable")
            self.state = tuple(latches[0].arguments)
        elif group.find("statetable"):
            self.kind = "opaque"
        if self.kind in ("register", "latch") and (not self.next_state or not self.clock):
            raise CheckError(f"{path}: cell {name} has a {self.kind} group without its next state or clock")
        if self.kind == "combinational":
            for pin_name, direction in self.directions.items():
                if direction == "output" and pin_name not in self.functions:
                    self.kind = "opaque"

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction in ("output", "inout")]


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path, "Liberty file")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
        for match in LIBERTY_CELL.finditer(text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            group, _ = parse_group(text, match.end(), "cell", [name], path)
            cells[name] = Cell(name, group, path)
    return cells


# Flat Verilog netlist
VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+)"
                           r"|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)
IDENTIFIER, NUMBER, SYMBOL = 1, 3, 5
KEYWORDS = {"always", "initial", "reg", "integer", "real", "supply0", "supply1", "tri", "wand", "wor", "parameter",
            "localparam", "defparam", "function", "task", "generate", "genvar", "specify", "primitive", "table"}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path, "netlist")
        self.module = None
        self.ports = []
        self.port_direction = {}
        self.vectors = {}
        self.net_index = {}
        self.net_names = []
        self.instances = []
        self.assigns = []
        self.tokens = []
        for match in VERILOG_TOKEN.finditer(self.text):
            kind = match.lastindex
            if kind == 4:
                continue
            value = match.group(kind)
            if kind == 2:
                kind = IDENTIFIER
            self.tokens.append((kind, value, match.start()))
        self.position = 0
        self.parse()
        del self.tokens

    def line(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def fail(self, message, token=None):
        token = token or (self.tokens[self.position] if self.position < len(self.tokens) else None)
        where = f"{self.path}:{self.line(token[2])}" if token else self.path
        raise CheckError(f"{where}: {message}")

    def take(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of the netlist")
        self.position += 1
        return self.tokens[self.position - 1]

    def expect(self, symbol):
        token = self.take()
        if token[1] != symbol or token[0] not in (SYMBOL, IDENTIFIER):
            self.fail(f"'{symbol}' expected, found '{token[1]}'", token)
        return token

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def identifier(self):
        token = self.take()
        if token[0] != IDENTIFIER:
            self.fail(f"name expected, found '{token[1]}'", token)
        return token[1]

    def number(self):
        token = self.take()
        if token[0] != NUMBER or not token[1].isdigit():
            self.fail(f"number expected, found '{token[1]}'", token)
        return int(token[1])

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
        return index

    def declare(self, kind):
        bits = None
        if self.peek() == "[":
            self.take()
            high = self.number()
            self.expect(":")
            low = self.number()
            self.expect("]")
            step = 1 if low >= high else -1
            bits = list(range(high, low + step, step))
        while True:
            name = self.identifier()
            if bits is None:
                names = [name]
            else:
                self.vectors[name] = bits
                names = [f"{name}[{bit}]" for bit in bits]
            for bit_name in names:
                self.net(bit_name)
                if kind != "wire":
                    if bit_name in self.port_direction:
                        self.fail(f"port {bit_name} is declared twice")
                    self.port_direction[bit_name] = kind
                    self.ports.append(bit_name)
            token = self.take()
            if token[1] == ";":
                return
            if token[1] != ",":
                self.fail(f"',' or ';' expected, found '{token[1]}'", token)

    def reference(self):
        """Nets of one connection: a name, a bit, a vector or a constant"""
        token = self.take()
        if token[0] == NUMBER:
            match = re.fullmatch(r"1'[bB]([01])", token[1])
            if not match:
                self.fail(f"constant {token[1]} not understood", token)
            return [f"1'b{match.group(1)}"]
        if token[0] != IDENTIFIER:
            self.fail(f"net expected, found '{token[1]}'", token)
        name = token[1]
        if self.peek() == "[":
            self.take()
            bit = self.number()
            if self.peek() == ":":
                self.fail(f"part select of {name} not understood")
            self.expect("]")
            return [f"{name}[{bit}]"]
        if name in self.vectors:
            return [f"{name}[{bit}]" for bit in self.vectors[name]]
        return [name]

    def connection(self):
        self.expect("(")
        if self.peek() == ")":
            self.take()
            return None
        if self.peek() == "{":
            self.take()
            names = self.reference()
            while self.peek() == ",":
                self.take()
                names += self.reference()
            self.expect("}")
        else:
            names = self.reference()
        self.expect(")")
        return [self.net(name) for name in names]

    def instance(self, cell, start):
        name = self.identifier()
        if self.peek() != "(":
            self.fail(f"statement '{cell} {name} {self.peek()}' not understood")
        self.take()
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.identifier()
            if pin in pins:
                self.fail(f"pin {pin} of {name} is connected twice")
            pins[pin] = self.connection()
            if self.peek() == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        self.instances.append((name, cell, pins, start))

    def parse(self):
        while self.position < len(self.tokens):
            start = self.tokens[self.position]
            keyword = self.identifier()
            if keyword == "module":
                if self.module is not None:
                    self.fail("a second module: the check reads flat netlists only", start)
                self.module = self.identifier()
                if self.peek() == "(":
                    self.take()
                    while self.take()[1] != ")":
                        pass
                self.expect(";")
            elif self.module is None:
                self.fail(f"statement '{keyword}' outside a module", start)
            elif keyword in ("input", "output", "inout", "wire"):
                self.declare(keyword)
            elif keyword == "assign":
                left = self.reference()
                self.expect("=")
                right = self.reference()
                self.expect(";")
                if len(left) != len(right):
                    self.fail("assign of different widths", start)
                for target, source in zip(left, right):
                    self.assigns.append((self.net(target), self.net(source), start[2]))
            elif keyword == "endmodule":
                if self.position != len(self.tokens):
                    self.fail("statements after endmodule")
                return
            elif keyword in KEYWORDS or self.peek() == "#":
                self.fail(f"statement '{keyword} {self.peek()}' not understood", start)
            else:
                self.instance(keyword, start[2])
        self.fail("no endmodule")


# Connectivity and three-valued evaluation
class Design:
    def __init__(self, netlist, cells, scan_enable, test_mode, scan_outputs):
        self.netlist = netlist
        self.cells = cells
        self.names = [instance[0] for instance in netlist.instances]
        self.index = {name: number for number, name in enumerate(self.names)}
        if len(self.index) != len(self.names):
            raise CheckError("the netlist has two instances of one name")
        net_count = len(netlist.net_names)
        self.driver = [None] * net_count
        self.readers = [[] for _ in range(net_count)]
        self.node_out, self.node_inputs, self.node_evaluate, self.node_instance = [], [], [], []
        self.consumers = [[] for _ in range(net_count)]
        self.sinks = [[] for _ in range(net_count)]
        self.sink_kind, self.sink_inputs, self.sink_evaluate, self.sink_owner = [], [], [], []
        self.registers, self.latches = [], []
        self.failures = []
        self.build(scan_enable, test_mode, scan_outputs)

    def problem(self, message):
        self.failures.append(message)

    def set_driver(self, net, driver):
        if self.driver[net] is not None:
            self.problem(f"net {self.netlist.net_names[net]} has two drivers")
        self.driver[net] = driver

    def pin_net(self, instance, pin):
        name, cell, pins, _ = self.netlist.instances[instance]
        nets = pins.get(pin)
        if not nets:
            return None
        if len(nets) != 1:
            raise CheckError(f"pin {pin} of {name} takes {len(nets)} nets")
        return nets[0]

    def add_sink(self, kind, owner, text):
        variables, evaluate = compile_function(text)
        inputs = []
        for variable in variables:
            net = self.pin_net(owner, variable) if kind != "port" else owner
            if net is None:
                raise CheckError(f"pin {variable} of {self.names[owner]} is unconnected, "
                                 f"and its next state reads it")
            inputs.append(net)
        number = len(self.sink_kind)
        self.sink_kind.append(kind)
        self.sink_inputs.append(inputs)
        self.sink_evaluate.append(evaluate)
        self.sink_owner.append(owner)
        for net in set(inputs):
            self.sinks[net].append(number)
        return number

    def build(self, scan_enable, test_mode, scan_outputs):
        netlist = self.netlist
        net_index = netlist.net_index
        for name in (scan_enable, test_mode):
            if netlist.port_direction.get(name) != "input":
                raise CheckError(f"the netlist has no input port {name}")
        constant_nets = {net_index.get("1'b0"): ZERO, net_index.get("1'b1"): ONE}
        for port in netlist.ports:
            if netlist.port_direction[port] in ("input", "inout"):
                self.set_driver(net_index[port], ("port", port))

        # Check every pin against its Liberty cell
        for number, (name, cell_name, pins, offset) in enumerate(netlist.instances):
            cell = self.cells.get(cell_name)
            if cell is None:
                raise CheckError(f"{netlist.path}:{netlist.line(offset)}: cell {cell_name} of {name} "
                                 f"is in no Liberty file")
            for pin, nets in pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise CheckError(f"{netlist.path}:{netlist.line(offset)}: cell {cell_name} has no pin {pin} "
                                     f"({name})")
                if not nets or direction == "power":
                    continue
                for net in nets:
                    if direction in ("output", "inout"):
                        self.set_driver(net, (number, pin))
                    if direction in ("input", "inout"):
                        self.readers[net].append((number, pin))
        for target, source, offset in netlist.assigns:
            self.readers[source].append(("assign", target))
            self.set_driver(target, ("assign", source))

        # Build combinational nodes and the next-state sinks
        for number, (name, cell_name, pins, _) in enumerate(netlist.instances):
            cell = self.cells[cell_name]
            if cell.kind == "register":
                self.registers.append(number)
            elif cell.kind == "latch":
                self.latches.append(number)
            if cell.kind != "combinational":
                continue
            for pin in cell.outputs():
                out = self.pin_net(number, pin)
                if out is None:
                    continue
                variables, evaluate = compile_function(cell.functions[pin])
                inputs = []
                for variable in variables:
                    net = self.pin_net(number, variable)
                    if net is None:
                        raise CheckError(f"pin {variable} of {name} ({cell_name}) is unconnected")
                    inputs.append(net)
                self.add_node(out, inputs, evaluate, number)
        for target, source, _ in netlist.assigns:
            self.add_node(target, [source], lambda v: v[0], None)
        for number in self.registers + self.latches:
            self.add_sink("state", number, self.cells[netlist.instances[number][1]].next_state)
        for port in scan_outputs:
            self.add_sink("port", net_index[port], "A")

        # Flag opaque outputs and undriven nets that something reads
        for number, (name, cell_name, pins, _) in enumerate(netlist.instances):
            cell = self.cells[cell_name]
            if cell.kind != "opaque":
                continue
            for pin in cell.outputs():
                net = self.pin_net(number, pin)
                if net is not None and (self.readers[net] or netlist.net_names[net] in netlist.port_direction):
                    self.problem(f"output {pin} of {name} has no Liberty function ({cell_name}) and is read")
        for net, readers in enumerate(self.readers):
            if readers and self.driver[net] is None and net not in constant_nets:
                self.problem(f"net {netlist.net_names[net]} is read but has no driver")
        self.registers_set = set(self.registers)
        self.order_nodes()
        self.constants = {net: value for net, value in constant_nets.items() if net is not None}
        self.scan_enable = net_index[scan_enable]
        self.test_mode = net_index[test_mode]

    def add_node(self, out, inputs, evaluate, instance):
        node = len(self.node_out)
        self.node_out.append(out)
        self.node_inputs.append(inputs)
        self.node_evaluate.append(evaluate)
        self.node_instance.append(instance)
        for net in set(inputs):
            self.consumers[net].append(node)

    def order_nodes(self):
        driver_node = [-1] * len(self.driver)
        for node, out in enumerate(self.node_out):
            driver_node[out] = node
        waiting = [sum(1 for net in inputs if driver_node[net] >= 0) for inputs in self.node_inputs]
        self.level = [0] * len(self.node_out)
        ready = [node for node, count in enumerate(waiting) if count == 0]
        self.order = []
        while ready:
            node = ready.pop()
            self.order.append(node)
            for consumer in self.consumers[self.node_out[node]]:
                self.level[consumer] = max(self.level[consumer], self.level[node] + 1)
                waiting[consumer] -= sum(1 for net in self.node_inputs[consumer] if net == self.node_out[node])
                if waiting[consumer] == 0:
                    ready.append(consumer)
        if len(self.order) != len(self.node_out):
            stuck = [self.names[self.node_instance[node]] for node, count in enumerate(waiting)
                     if count > 0 and self.node_instance[node] is not None]
            raise CheckError(f"combinational loop through {len(stuck)} cells, such as {', '.join(stuck[:5])}")

    def baseline(self, scan_enable_value):
        values = [UNKNOWN] * len(self.driver)
        for net, value in self.constants.items():
            values[net] = value
        values[self.scan_enable] = scan_enable_value
        values[self.test_mode] = ONE
        for node in self.order:
            values[self.node_out[node]] = self.node_evaluate[node]([values[net] for net in self.node_inputs[node]])
        return values

    def source_changes(self, source, value):
        """Nets that a leaf sets when its state is value"""
        if isinstance(source, str):
            return {self.netlist.net_index[source]: value}
        cell = self.cells[self.netlist.instances[source][1]]
        state = {cell.state[0]: value}
        if len(cell.state) > 1:
            state[cell.state[1]] = NOT[value]
        changes = {}
        for pin in cell.outputs():
            net = self.pin_net(source, pin)
            if net is None or pin not in cell.functions:
                continue
            variables, evaluate = compile_function(cell.functions[pin])
            if any(variable not in state for variable in variables):
                continue
            changes[net] = evaluate([state[variable] for variable in variables])
        return changes

    def propagate(self, values, changes):
        overlay = dict(changes)
        heap = []
        queued = set()
        for net in changes:
            for node in self.consumers[net]:
                if node not in queued:
                    queued.add(node)
                    heapq.heappush(heap, (self.level[node], node))
        while heap:
            _, node = heapq.heappop(heap)
            value = self.node_evaluate[node]([overlay.get(net, values[net]) for net in self.node_inputs[node]])
            out = self.node_out[node]
            if value != overlay.get(out, values[out]):
                overlay[out] = value
                for consumer in self.consumers[out]:
                    if consumer not in queued:
                        queued.add(consumer)
                        heapq.heappush(heap, (self.level[consumer], consumer))
        return overlay

    def sink_value(self, sink, values, overlay, resolve=False):
        inputs = [overlay.get(net, values[net]) for net in self.sink_inputs[sink]]
        if resolve:
            return exact(self.sink_evaluate[sink], inputs)
        return self.sink_evaluate[sink](inputs)

    def followers(self, values, source, resolve=False):
        """Sinks whose next state equals the source's state for both values"""
        results = {}
        for value in (ZERO, ONE):
            overlay = self.propagate(values, self.source_changes(source, value))
            touched = set()
            for net in overlay:
                touched.update(self.sinks[net])
            for sink in touched:
                results.setdefault(sink, []).append((value, self.sink_value(sink, values, overlay, resolve)))
        return [sink for sink, pairs in results.items() if pairs == [(ZERO, ZERO), (ONE, ONE)]]

    def clock_root(self, instance):
        """First cell on the way back from a clock pin that is neither buffer, inverter nor clock gate"""
        cell = self.cells[self.netlist.instances[instance][1]]
        variables, _ = compile_function(cell.clock)
        net = self.pin_net(instance, variables[0])
        for _ in range(128):
            if net is None or self.driver[net] is None:
                return "-"
            source, pin = self.driver[net]
            if source == "port":
                return pin
            if source == "assign":
                net = pin
                continue
            cell = self.cells[self.netlist.instances[source][1]]
            inputs = [name for name, direction in cell.directions.items() if direction == "input"]
            if cell.kind == "clock_gate" and cell.clock_pins:
                net = self.pin_net(source, sorted(cell.clock_pins)[0])
            elif cell.kind == "combinational" and len(inputs) == 1 and len(cell.outputs()) == 1:
                net = self.pin_net(source, inputs[0])
            else:
                return self.names[source]
        return "-"


# Side files
def read_spares(path):
    spares = {}
    for number, line in enumerate(read_text(path, "spare list").splitlines(), 1):
        fields = line.split("\t")
        if not line.strip() or line.startswith("#") or (number == 1 and fields[0] == "instance"):
            continue
        if len(fields) < 2:
            raise CheckError(f"{path}:{number}: line not understood: {line}")
        spares[unescape(fields[0])] = fields[1]
    return spares


def read_exceptions(path):
    exceptions = {}
    for number, line in enumerate(read_text(path, "exceptions file").splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split("\t", 1)
        if len(fields) != 2 or not fields[0].strip() or not fields[1].strip():
            raise CheckError(f"{path}:{number}: a name and a reason, separated by a tab, expected: {line}")
        name = unescape(fields[0].strip())
        if name in exceptions:
            raise CheckError(f"{path}:{number}: {name} is listed twice")
        exceptions[name] = (fields[1].strip(), number)
    return exceptions


def read_chain_file(path):
    chains = {}
    for number, line in enumerate(read_text(path, "chain file").splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not (fields[1].isdigit() or fields[1] == "-"):
            raise CheckError(f"{path}:{number}: line not understood: {line}")
        chains.setdefault(int(fields[0]), []).append((fields[1], unescape(fields[2]), fields[3], fields[4]))
    return chains


def cell_family(name):
    return re.sub(r"_\d+$", "", name)


# The check
class ScanCheck:
    def __init__(self, args):
        self.args = args
        self.failures = []

    def fail(self, kind, name, detail):
        self.failures.append((kind, name, detail))

    def run(self):
        args = self.args
        started = time.time()
        netlist = Netlist(args.netlist)
        say(f"read {args.netlist}: module {netlist.module}, {len(netlist.instances)} instances, "
            f"{len(netlist.net_names)} nets ({time.time() - started:.1f} s)")
        wanted = {instance[1] for instance in netlist.instances}
        cells = read_liberty(args.liberty, wanted)
        say(f"read {len(cells)} of the {len(wanted)} cells that the netlist uses from Liberty "
            f"({time.time() - started:.1f} s)")
        self.netlist, self.cells = netlist, cells
        chain_ports = self.chain_ports()
        self.design = design = Design(netlist, cells, args.scan_enable, args.test_mode,
                                      [scan_out for _, scan_out in chain_ports])
        for message in design.failures:
            self.fail("netlist", "-", message)
        spares = read_spares(args.spares) if args.spares else {}
        exceptions = read_exceptions(args.exceptions) if args.exceptions else {}
        say(f"{len(design.registers)} registers, {len(design.latches)} latches, {len(design.node_out)} "
            f"combinational outputs, {len(chain_ports)} chains ({time.time() - started:.1f} s)")

        # Find the shift predecessor of every register, latch and scan output
        # Each leaf is set to 0 and to 1 in turn and the change propagated, rather than
        # each register's cone evaluated, because a change dies out within a few gates
        # and the whole netlist takes seconds.
        shift = design.baseline(ONE)
        predecessor = {}
        sources = [port for port, _ in chain_ports] + design.registers + design.latches
        for source in sources:
            for sink in design.followers(shift, source):
                owner = design.sink_owner[sink]
                key = owner if design.sink_kind[sink] == "state" else netlist.net_names[owner]
                if key in predecessor:
                    raise CheckError(f"{self.label(key)} follows both {self.label(predecessor[key])} "
                                     f"and {self.label(source)} in shift")
                predecessor[key] = source
        say(f"traced {len(predecessor)} shift predecessors from {len(sources)} leaves "
            f"({time.time() - started:.1f} s)")

        chains, on_chain = self.trace(chain_ports, predecessor)
        self.check_registers(chains, on_chain, predecessor, spares, exceptions)
        self.check_enable(on_chain, predecessor, exceptions)
        say(f"judged the registers ({time.time() - started:.1f} s)")

        trees = {}
        for chain in chains:
            for member in chain:
                trees[member] = design.clock_root(member)
        if args.write_chains:
            self.write_chains(args.write_chains, chains, trees)
        if args.chains:
            self.compare(args.chains, chains, trees)
        say(f"finished in {time.time() - started:.1f} s")
        return self.report(chains, spares, exceptions, on_chain)

    def label(self, node):
        if isinstance(node, int):
            return self.design.names[node]
        return node

    def chain_ports(self):
        netlist = self.netlist
        ports = []
        for bit in range(len(netlist.ports)):
            scan_in, scan_out = f"{self.args.scan_in}[{bit}]", f"{self.args.scan_out}[{bit}]"
            if scan_in not in netlist.port_direction and scan_out not in netlist.port_direction:
                break
            if netlist.port_direction.get(scan_in) != "input" or netlist.port_direction.get(scan_out) != "output":
                raise CheckError(f"port {scan_in} or {scan_out} is missing")
            ports.append((scan_in, scan_out))
        if not ports:
            raise CheckError(f"the netlist has no {self.args.scan_in}[0] and {self.args.scan_out}[0]")
        return ports

    def trace(self, chain_ports, predecessor):
        design = self.design
        successors = {}
        for node, source in predecessor.items():
            successors.setdefault(source, []).append(node)
        for source, followers in successors.items():
            if len(followers) > 1:
                for node in followers:
                    self.fail("fork", self.label(node), f"one of {len(followers)} successors of "
                              f"{self.label(source)} in shift")

        # Walk forward from each scan input while the path is unique
        chains = []
        on_chain = {}
        for chain, (scan_in, scan_out) in enumerate(chain_ports):
            members = []
            node = scan_in
            while len(successors.get(node, [])) == 1 and not isinstance(successors[node][0], str):
                node = successors[node][0]
                members.append(node)
            chains.append(members)
            last = predecessor.get(scan_out)
            flops = [member for member in members if member in design.registers_set]
            if last is None:
                self.fail("chain end", scan_out, f"follows no register in shift, and chain {chain} from {scan_in} "
                          f"stops after {plural(len(flops), 'flip-flop')} at {self.label(node)}")
            elif node != last:
                self.fail("chain end", scan_out, f"follows {self.label(last)}, but chain {chain} from {scan_in} "
                          f"stops after {plural(len(flops), 'flip-flop')} at {self.label(node)}")
            # Walk back from the scan output to see where it comes from
            if last is not None and node != last:
                seen = set()
                back = last
                while back in predecessor and back not in seen:
                    seen.add(back)
                    back = predecessor[back]
                if back in seen:
                    self.fail("loop", self.label(back), f"{scan_out} traces back into a loop")
                elif back != scan_in:
                    count = sum(1 for member in seen if member in design.registers_set)
                    self.fail("chain end", scan_out, f"traces back over {plural(count, 'flip-flop')} "
                              f"to {self.label(back)}, not to {scan_in}")
                for member in seen:
                    on_chain.setdefault(member, set()).add(chain)
            for member in members:
                on_chain.setdefault(member, set()).add(chain)
            last_flop = flops[-1] if flops else None
            if last_flop is not None and SYNCHRONIZER_FIRST_STAGE.search(self.label(last_flop)):
                self.fail("chain end", self.label(last_flop), f"ends chain {chain} and is a synchronizer first stage")

        # Find loops anywhere in the shift graph
        state = {}
        for start in predecessor:
            path = []
            node = start
            while node in predecessor and node not in state:
                state[node] = start
                path.append(node)
                node = predecessor[node]
            if node in state and state[node] == start:
                loop = path[path.index(node):]
                for member in loop:
                    self.fail("loop", self.label(member), f"one of {len(loop)} elements that shift in a loop")
        return chains, on_chain

    def check_registers(self, chains, on_chain, predecessor, spares, exceptions):
        design = self.design
        netlist = self.netlist
        for name, master in spares.items():
            number = design.index.get(name)
            if number is None:
                self.fail("spare list", name, "is not in the netlist")
            elif netlist.instances[number][1] != master:
                self.fail("spare list", name, f"is a {netlist.instances[number][1]} in the netlist, "
                          f"the list gives {master}")
        for name in exceptions:
            number = design.index.get(name)
            if number is None or number not in design.registers_set:
                similar = [other for other in design.names if other.startswith(name + "$")]
                hint = f" (the netlist has {similar[0]})" if len(similar) == 1 else ""
                what = "matches no register" if number is None else f"is a {netlist.instances[number][1]}, no register"
                self.fail("exception", name, f"{what}{hint}")
        self.spare_count = 0
        self.excepted_off_chain = []
        for number in design.registers:
            name = design.names[number]
            chains_of = on_chain.get(number, set())
            if len(chains_of) == 1:
                continue
            if len(chains_of) > 1:
                self.fail("two chains", name, f"on chains {', '.join(str(c) for c in sorted(chains_of))}")
                continue
            if name in spares and self.unused(number):
                self.spare_count += 1
                continue
            if name in exceptions:
                self.excepted_off_chain.append(name)
                continue
            if name in spares:
                detail = "is in the spare list but drives logic"
            elif number in predecessor:
                source = predecessor[number]
                where = ", ".join(f"chain {c}" for c in sorted(on_chain.get(source, ()))) or "no chain"
                detail = f"follows {self.label(source)} in shift, which is on {where}"
            else:
                detail = "its next state in shift follows no register, latch or scan input"
            self.fail("no chain", name, detail)

    def unused(self, number):
        design = self.design
        cell = self.cells[self.netlist.instances[number][1]]
        for pin in cell.outputs():
            net = design.pin_net(number, pin)
            if net is not None and (design.readers[net] or self.netlist.net_names[net] in self.netlist.port_direction):
                return False
        return True

    def check_enable(self, on_chain, predecessor, exceptions):
        """Registers that shift with the scan enable unknown have no scan multiplexer"""
        design = self.design
        loose = design.baseline(UNKNOWN)
        self.shift_through = []
        self.same_data = []
        self.mux_count = 0
        register_sink = {design.sink_owner[sink]: sink for sink in range(len(design.sink_kind))
                         if design.sink_kind[sink] == "state"}
        for member in sorted(on_chain):
            if member not in design.registers_set or len(on_chain[member]) != 1:
                continue
            source = predecessor[member]
            name = design.names[member]
            if register_sink[member] in design.followers(loose, source):
                self.shift_through.append(name)
                if name not in exceptions:
                    self.fail("no scan mux", name, f"shifts from {self.label(source)} with "
                              f"{self.args.scan_enable} unknown, and is not listed as an exception")
                continue
            self.mux_count += 1
            if register_sink[member] in design.followers(loose, source, resolve=True):
                self.same_data.append(name)

    def write_chains(self, path, chains, trees):
        design = self.design
        lines = [f"# Scan chains of {self.netlist.module}, from scan_in to scan_out in shift order",
                 "# chain position instance cell tree (position - marks a lockup latch)"]
        for chain, members in enumerate(chains):
            position = 0
            for member in members:
                cell = self.netlist.instances[member][1]
                if member in design.registers_set:
                    position += 1
                    place = str(position)
                else:
                    place = "-"
                lines.append(f"{chain} {place} {escape(design.names[member])} {cell} {trees[member]}")
        with open(path, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        say(f"wrote the traced chains to {path}")

    def compare(self, path, chains, trees):
        design = self.design
        expected = read_chain_file(path)
        for chain in sorted(set(expected) - set(range(len(chains)))):
            self.fail("chain file", f"chain {chain}", f"{path} has it, the netlist has no such chain")
        for chain, members in enumerate(chains):
            listed = expected.get(chain, [])
            traced = []
            position = 0
            for member in members:
                if member in design.registers_set:
                    position += 1
                traced.append((str(position) if member in design.registers_set else "-", design.names[member],
                               self.netlist.instances[member][1], trees[member]))
            # Compare cells without their drive strength, since repair resizes them after stitching
            matcher = difflib.SequenceMatcher(None, [line[1] for line in listed], [line[1] for line in traced],
                                              autojunk=False)
            # Count a position that moved only because of a line added or missing above, not list it
            moved = 0
            for operation, first, last, start, end in matcher.get_opcodes():
                if operation == "equal":
                    for was, now in zip(listed[first:last], traced[start:end]):
                        moved += was[0] != now[0]
                        if cell_family(was[2]) != cell_family(now[2]) or was[3] != now[3]:
                            self.fail("chain file", now[1], f"chain {chain}: {now[2]} on {now[3]}, "
                                      f"the file has {was[2]} on {was[3]}")
                    continue
                for was in listed[first:last]:
                    self.fail("chain file", was[1], f"chain {chain} position {was[0]} in the file, "
                              f"not there in the netlist")
                for now in traced[start:end]:
                    self.fail("chain file", now[1], f"chain {chain} position {now[0]} in the netlist, "
                              f"not there in the file")
            if moved:
                self.fail("chain file", f"chain {chain}", f"{moved} later flip-flops stand at other positions "
                          "than in the file because of the lines above")

    def report(self, chains, spares, exceptions, on_chain):
        """Return the report and the shorter form of it that goes to the screen"""
        design = self.design
        args = self.args
        lines = [f"Scan check of {self.netlist.module}", ""]
        lines.append(f"netlist     {args.netlist}")
        lines.append(f"spare list  {args.spares or '-'}")
        lines.append(f"exceptions  {args.exceptions or '-'} ({len(exceptions)} names)")
        lines.append(f"chain file  {args.chains or '-'}")
        lines.append(f"shift mode  {args.scan_enable}=1 {args.test_mode}=1, every other leaf X")

        # Chains
        lines += ["", "Chains", ""]
        lines.append(f"{'chain':<7}{'flip-flops':>11}{'lockup latches':>16}  first and last flip-flop")
        counts = []
        for chain, members in enumerate(chains):
            flops = [member for member in members if member in design.registers_set]
            counts.append(len(flops))
            ends = f"{design.names[flops[0]]} ... {design.names[flops[-1]]}" if flops else "-"
            lines.append(f"{chain:<7}{len(flops):>11}{len(members) - len(flops):>16}  {ends}")
        longest, shortest = max(counts), min(counts)
        spread = 100.0 * (longest - shortest) / longest if longest else 0.0
        lines.append(f"{'total':<7}{sum(counts):>11}{sum(len(m) for m in chains) - sum(counts):>16}")
        lines.append("")
        lines.append(f"Longest {longest}, shortest {shortest} flip-flops: a difference of {longest - shortest} "
                     f"({spread:.1f}% of the longest).")

        # Registers
        lines += ["", "Registers", ""]
        on_chains = sum(1 for number in design.registers if len(on_chain.get(number, ())) == 1)
        rows = [("registers (cells with an ff group)", len(design.registers)),
                ("on exactly one chain", on_chains),
                ("  with a scan multiplexer on " + args.scan_enable, self.mux_count),
                ("  shifting through D", len(self.shift_through)),
                ("unused spares", self.spare_count),
                ("exceptions off the chains", len(self.excepted_off_chain))]
        for text, count in rows:
            lines.append(f"{text:<44}{count:>6}")
        if exceptions:
            lines += ["", "Exceptions", ""]
            width = max(len(name) for name in exceptions)
            lines.append(f"{'name':<{width + 2}}{'where':<24}reason")
            for name, (reason, _) in exceptions.items():
                number = design.index.get(name)
                where = ", ".join(f"chain {c}" for c in sorted(on_chain.get(number, ()))) or "on no chain"
                if name in self.shift_through:
                    where += ", through D"
                lines.append(f"{name:<{width + 2}}{where:<24}{reason}")

        # Failures, every one by name
        lines += ["", "Failures", ""]
        shown = len(lines) + 41
        if self.failures:
            width = max([len("name")] + [len(name) for _, name, _ in self.failures])
            lines.append(f"{'kind':<14}{'name':<{width + 2}}detail")
            lines += [f"{kind:<14}{name:<{width + 2}}{detail}" for kind, name, detail in self.failures]
        else:
            lines.append("none")
        screen = lines[:shown]
        if len(lines) > shown:
            screen.append(f"... {len(lines) - shown} more failures in {args.report or 'the report'}")

        # Name the registers whose multiplexer the evaluation leaves unresolved
        if self.same_data:
            note = (f"Note: {len(self.same_data)} registers have a scan multiplexer whose two data inputs carry the "
                    f"same value in shift, so that they would shift with {args.scan_enable} unknown if the "
                    "multiplexer were resolved exactly. They count as scan registers.")
            lines += ["", note, ""] + [f"  {name}" for name in sorted(self.same_data)]
            screen += ["", note + (f" They are listed in {args.report}." if args.report else "")]

        kinds = {}
        for kind, _, _ in self.failures:
            kinds[kind] = kinds.get(kind, 0) + 1
        if self.failures:
            summary = ", ".join(f"{count} {kind}" for kind, count in kinds.items())
            verdict = f"scan_check: FAIL, {plural(len(self.failures), 'failure')} ({summary})"
        else:
            verdict = (f"scan_check: PASS, {plural(len(chains), 'chain')} of {shortest} to {longest} flip-flops, "
                       f"{sum(counts)} on chains, {self.spare_count} unused spares, "
                       f"{len(self.excepted_off_chain)} exceptions off the chains")
        lines += ["", verdict]
        screen += ["", verdict]
        return lines, screen, bool(self.failures)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist and judge every register")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, nargs="+", help="cell libraries, macro libraries included")
    parser.add_argument("--spares", help="spare list, instance in the first column")
    parser.add_argument("--exceptions", help="registers allowed off the chains or without a scan multiplexer")
    parser.add_argument("--chains", help="chain file that the traced chains must equal")
    parser.add_argument("--write-chains", help="write the traced chains in the chain file format")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    args = parser.parse_args()

    # A check that cannot run fails, with its reason as the verdict
    check = ScanCheck(args)
    try:
        lines, screen, failed = check.run()
    except CheckError as error:
        say(f"ERROR: {error}")
        lines = screen = [f"scan_check: FAIL, the check could not run: {error}"]
        failed = True
    except Exception as error:
        say(f"ERROR: {type(error).__name__}: {error}")
        lines = screen = [f"scan_check: FAIL, the check stopped on {type(error).__name__}: {error}"]
        failed = True
    if args.report:
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    print("\n".join(screen))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
