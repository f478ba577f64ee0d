#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists"""

import argparse
import fnmatch
import os
import random
import re
import sys
import threading
import traceback
from collections import defaultdict

TIE_CELLS = ("conb",)
BUFFER_CELLS = ("buf", "clkbuf")


def fail(message):
    print(f"eco_patch: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def say(message):
    print(f"eco_patch: {message}", flush=True)


# Pin directions and register cells from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            outputs = set()
            inputs = set()
            functions = {}
            for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', body):
                head = body[pin.end():pin.end() + 400]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', head)
                if not direction:
                    continue
                (outputs if direction.group(1) == "output" else inputs).add(pin.group(2))
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', body[pin.end():pin.end() + 3000].split("pin (")[0])
                if direction.group(1) == "output" and function:
                    functions[pin.group(2)] = compile_function(function.group(1))
            sequential = bool(re.search(r'\b(ff|latch|ff_bank)\s*\(', body)) and \
                "clock_gating_integrated_cell" not in body
            cells[name] = {"outputs": outputs, "inputs": inputs, "sequential": sequential, "functions": functions}
    return cells


# Liberty function to a Python expression over integers of pattern bits
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!&|^+*']|[01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def expression():
        left = xor_term()
        while peek() in ("|", "+"):
            take()
            left = f"({left} | {xor_term()})"
        return left

    def xor_term():
        left = and_term()
        while peek() == "^":
            take()
            left = f"({left} ^ {and_term()})"
        return left

    def and_term():
        left = factor()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            left = f"({left} & {factor()})"
        return left

    def factor():
        token = take()
        if token == "!":
            return f"(MASK ^ {factor()})"
        if token == "(":
            inner = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            result = inner
        elif token in ("0", "1"):
            result = "0" if token == "0" else "MASK"
        else:
            result = f"v['{token}']"
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    code = expression()
    if position[0] != len(tokens):
        raise ValueError(f"function not understood: {text}")
    return code


# Gate-level netlist as written by synthesis: instances with named connections
class Netlist:
    def __init__(self, path, cells, macros):
        self.path = path
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        self.parse(cells, macros)

    @staticmethod
    def clean(name):
        name = name.strip()
        if name.startswith("\\"):
            name = name[1:]
        return name.strip()

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            result = []
            for part in split_concat(expression[1:-1]):
                result.extend(self.bits(part))
            return result
        constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)", expression)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[constant.group(2)])
            return [f"CONST{(value >> bit) & 1}" for bit in reversed(range(width))]
        if expression.startswith("\\"):
            return [self.clean(expression)]
        ranged = re.fullmatch(r"([\w$.]+)\s*\[(\d+):(\d+)\]", expression)
        if ranged:
            name, high, low = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        indexed = re.fullmatch(r"([\w$.]+)\s*\[(\d+)\]", expression)
        if indexed:
            return [f"{indexed.group(1)}[{indexed.group(2)}]"]
        if expression in self.widths and self.widths[expression] is not None:
            high, low = self.widths[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{bit}]" for bit in range(high, low + step, step)]
        return [expression]

    def parse(self, cells, macros):
        with open(self.path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        statements = split_statements(body)
        for statement in statements:
            declaration = re.match(r"^(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declaration:
                kind = declaration.group(1)
                span = (int(declaration.group(3)), int(declaration.group(4))) if declaration.group(2) else None
                for name in split_concat(declaration.group(5)):
                    name = self.clean(name)
                    self.widths[name] = span
                    if kind in ("input", "output"):
                        bits = self.bits(name) if span else [name]
                        (self.inputs if kind == "input" else self.outputs).update(bits)
                continue
            if statement.startswith("assign"):
                fail(f"{self.path}: assign statements are not handled: {statement[:80]}")
            instance = re.match(r"^([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                fail(f"{self.path}: statement not understood: {statement[:120]}")
            master, name, connections = instance.group(1), self.clean(instance.group(2)), instance.group(3)
            if master not in cells:
                if not connections.strip():
                    continue
                fail(f"{self.path}: no Liberty cell for {master} ({name})")
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                pins[pin] = self.bits(expression)
            self.instances[name] = {"master": master, "pins": pins}
        for name, instance in self.instances.items():
            info = cells[instance["master"]]
            for pin, nets in instance["pins"].items():
                for position, net in enumerate(nets):
                    if pin in info["outputs"]:
                        if net in self.driver:
                            fail(f"{self.path}: net {net} has two drivers")
                        self.driver[net] = (name, pin, position)
                    else:
                        self.loads[net].append((name, pin, position))


def split_statements(body):
    statements = []
    depth = 0
    current = []
    for char in body:
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        if char == ";" and depth == 0:
            statement = "".join(current).strip()
            if statement:
                statements.append(statement)
            current = []
        else:
            current.append(char)
    return statements


def split_concat(text):
    parts = []
    depth = 0
    current = []
    for char in text:
        if char in "{(":
            depth += 1
        elif char in "})":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current).strip())
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current).strip())
    return parts


def register_key(name):
    return name.split("$", 1)[0]


def function_of(master):
    return re.sub(r"_\d+$", "", master.replace("sky130_fd_sc_hd__", ""))


PATTERNS = 3 * 4096
MASK = (1 << PATTERNS) - 1


# Random simulation of a netlist's logic between registers, macros and ports.
# Leaves with the same name get the same patterns in both netlists.
class Simulation:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.memo = {}
        self.leaves = {}

    def kind(self, instance_name):
        master = self.netlist.instances[instance_name]["master"]
        info = self.cells[master]
        if not master.startswith("sky130_fd_sc_hd__"):
            return "macro"
        if info["sequential"]:
            return "register"
        function = function_of(master)
        if function.startswith(TIE_CELLS):
            return "tie"
        if re.fullmatch(r"(clk)?buf", function):
            return "buffer"
        return "gate"

    # A third of the patterns are even, a third mostly ones and a third mostly
    # zeros, so that wide AND and OR terms switch too
    @staticmethod
    def leaf(name):
        stream = random.Random(name)
        third = PATTERNS // 3
        words = [stream.getrandbits(third) for _ in range(7)]
        mostly_ones = words[1] | words[2] | words[3]
        mostly_zeros = words[4] & words[5] & words[6]
        return words[0] | (mostly_ones << third) | (mostly_zeros << (2 * third))

    def leaf_name(self, net):
        if net.startswith("CONST"):
            return None
        if net not in self.netlist.driver:
            return f"PORT:{net}" if net in self.netlist.inputs else None
        name, pin, position = self.netlist.driver[net]
        kind = self.kind(name)
        if kind == "register":
            return f"REG:{register_key(name)}:{pin}"
        if kind == "macro":
            return f"MACRO:{name}:{pin}[{position}]"
        if kind == "gate" and pin not in self.cells[self.netlist.instances[name]["master"]]["functions"]:
            return f"CELL:{name}:{pin}"
        return None

    def value(self, net):
        if net in self.memo:
            return self.memo[net]
        if net.startswith("CONST"):
            result = MASK if net == "CONST1" else 0
        else:
            leaf = self.leaf_name(net)
            if leaf is not None:
                result = self.leaf(leaf)
            elif net not in self.netlist.driver:
                fail(f"{self.netlist.path}: net {net} has no driver")
            else:
                name, pin, position = self.netlist.driver[net]
                instance = self.netlist.instances[name]
                kind = self.kind(name)
                if kind == "tie":
                    result = MASK if pin == "HI" else 0
                elif kind == "buffer":
                    result = self.value(instance["pins"]["A"][0])
                else:
                    values = {input_pin: self.value(nets[0]) for input_pin, nets in instance["pins"].items()
                              if input_pin not in self.cells[instance["master"]]["outputs"]}
                    code = self.cells[instance["master"]]["functions"][pin]
                    result = eval(code, {"MASK": MASK, "v": values})
        self.memo[net] = result
        return result

    def register(self, name, pins=None):
        instance = self.netlist.instances[name]
        return {pin: tuple(self.value(bit) for bit in nets) for pin, nets in instance["pins"].items()
                if pin not in self.cells[instance["master"]]["outputs"] and (pins is None or pin in pins)}


# The start netlist as text, with the patch's cells and wires added, the
# changed registers' inputs rewired and the gates that then drive nothing removed
def write_patched_netlist(path, start, cells, gates, register_adds, register_edits, clock_peers, removals=()):
    with open(start.path) as handle:
        text = handle.read()

    def spell(net):
        if net.startswith("CONST"):
            return f"1'b{net[5:]}"
        if net in start.inputs or net in start.outputs or re.fullmatch(r"[A-Za-z_][\w$]*", net):
            return net
        base = re.fullmatch(r"(.*)\[(\d+)\]", net)
        if base and start.widths.get(base.group(1)) is not None:
            return f"{base.group(1)}[{base.group(2)}]"
        return f"\\{net} "

    def signal(ref):
        kind = ref[0]
        if kind == "net":
            return spell(ref[1])
        if kind == "const":
            return f"1'b{ref[1]}"
        if kind == "port":
            return spell(ref[1])
        if kind == "pin":
            name, pin = ref[1], ref[2]
            bit = 0
            index = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if index:
                pin = index.group(1)
                nets = start.instances[name]["pins"][pin]
                return spell(nets[len(nets) - 1 - int(index.group(2))])
            return spell(start.instances[name]["pins"][pin][bit])
        fail(f"reference {ref} has no net in the start netlist")

    # Rewire the changed registers and sweep back from their old inputs
    loads = defaultdict(int)
    for name, instance in start.instances.items():
        for pin, nets in instance["pins"].items():
            if pin not in cells[instance["master"]]["outputs"]:
                for net in nets:
                    loads[net] += 1
    for net in start.outputs:
        loads[net] += 1
    edits = defaultdict(dict)
    queue = []
    for name, pin, ref in register_edits:
        old = start.instances[name]["pins"][pin][0]
        if ref[0] == "clock":
            # The old clock's driver stays, whatever else it clocks
            edits[name][pin] = spell(start.instances[clock_peers[name][0]]["pins"]["CLK"][0])
            loads[old] -= 1
            continue
        edits[name][pin] = signal(ref)
        loads[old] -= 1
        queue.append(old)
    removed = set()
    # Registers that the new netlist no longer has go, with the gates that
    # only they read
    for name in removals:
        instance = start.instances[name]
        removed.add(name)
        for pin, bits in instance["pins"].items():
            if pin not in cells[instance["master"]]["outputs"]:
                for bit in bits:
                    loads[bit] -= 1
                    queue.append(bit)
    while queue:
        net = queue.pop()
        if loads[net] > 0 or net not in start.driver:
            continue
        name = start.driver[net][0]
        instance = start.instances[name]
        info = cells[instance["master"]]
        if name in removed or info["sequential"] or not instance["master"].startswith("sky130_fd_sc_hd__"):
            continue
        if any(loads[bits[0]] > 0 for pin, bits in instance["pins"].items() if pin in info["outputs"]):
            continue
        removed.add(name)
        for pin, bits in instance["pins"].items():
            if pin not in info["outputs"]:
                for bit in bits:
                    loads[bit] -= 1
                    queue.append(bit)

    for name in removals:
        instance = start.instances[name]
        for pin, bits in instance["pins"].items():
            if pin in cells[instance["master"]]["outputs"] and any(loads[bit] > 0 for bit in bits):
                fail(f"register {name} is removed, but its {pin} still has loads")

    # Edit the instance blocks of the text
    lines = text.split("\n")
    output = []
    current = None
    skip = False
    wires_written = False
    for line in lines:
        head = re.match(r"^  ([\w$]+) (\\\S+|[\w$]+)\s*\($", line)
        if head and not wires_written:
            # Declare the new nets ahead of the first cell that reads them
            for name, master, connections, outputs in gates + register_adds:
                output.extend(f"  wire {spell(net)};" for net in outputs.values())
            wires_written = True
        if head:
            current = Netlist.clean(head.group(2))
            skip = current in removed
        if not skip:
            connection = re.match(r"^(    \.(\w+)\()(.*)(\),?)$", line)
            if connection and current in edits and connection.group(2) in edits[current]:
                line = connection.group(1) + edits[current][connection.group(2)] + connection.group(4)
            if line == "endmodule":
                output.extend(patch_lines(gates, register_adds, clock_peers, start, spell, signal))
            output.append(line)
        if line.strip() == ");":
            if skip:
                skip = False
            current = None
    with open(path, "w") as handle:
        handle.write("\n".join(output))
    say(f"patched netlist: {len(removed)} gates swept, {len(gates)} gates and {len(register_adds)} registers added")


def patch_lines(gates, register_adds, clock_peers, start, spell, signal):
    lines = []
    for name, master, connections, outputs in gates + register_adds:
        pins = []
        for pin, ref in connections:
            if ref[0] == "clock":
                peer = clock_peers[name][0]
                pins.append(f"    .{pin}({spell(start.instances[peer]['pins']['CLK'][0])})")
            else:
                pins.append(f"    .{pin}({signal(ref)})")
        for pin, net in outputs.items():
            pins.append(f"    .{pin}({spell(net)})")
        lines.append(f"  {master} {spell(name)} (")
        lines.append(",\n".join(pins))
        lines.append("  );")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", help="patch for the layout session")
    parser.add_argument("--netlist", help="the start netlist with the patch applied and its dead gates swept")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="ports and registers that the layout added, such as scan outputs and lockup latches")
    parser.add_argument("--start-synth",
                        help="synthesized netlist that the start layout was built from; clock pins are compared "
                             "against it, since the layout's tree adds clock gates that synthesis does not have")
    parser.add_argument("--layout-changes", action="store_true",
                        help="also patch registers that the new netlist removes, moves to another clock, or "
                             "builds without the asynchronous reset or set of the start")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    say(f"{len(cells)} Liberty cells")
    start = Netlist(args.start, cells, None)
    new = Netlist(args.new, cells, None)
    say(f"start netlist {len(start.instances)} instances, new netlist {len(new.instances)} instances")
    old_sim = Simulation(start, cells)
    new_sim = Simulation(new, cells)
    if args.start_synth:
        start_synth = Netlist(args.start_synth, cells, None)
        start_synth_sim = Simulation(start_synth, cells)
        say(f"start synthesized netlist {len(start_synth.instances)} instances, for the clock pins")

    # Registers by name, without the suffix that synthesis adds for the flip-flop kind
    def registers(netlist, simulation):
        table = {}
        for name in netlist.instances:
            if simulation.kind(name) == "register":
                key = register_key(name)
                if key in table:
                    fail(f"{netlist.path}: two registers named {key}")
                table[key] = name
        return table

    old_registers = registers(start, old_sim)
    new_registers = registers(new, new_sim)
    if args.start_synth:
        synth_registers = registers(start_synth, start_synth_sim)

    # The clock of a register as the start was synthesized, where a start
    # netlist of synthesis is given
    def old_clock(key):
        if args.start_synth:
            if key not in synth_registers:
                fail(f"register {key} of the start layout is not in {args.start_synth}")
            instance = start_synth.instances[synth_registers[key]]
            return start_synth_sim.value(instance["pins"]["CLK"][0]) if "CLK" in instance["pins"] else None
        instance = start.instances[old_registers[key]]
        return old_sim.value(instance["pins"]["CLK"][0]) if "CLK" in instance["pins"] else None

    def differs(key):
        instance = new.instances[new_registers[key]]
        pins = set(instance["pins"])
        if args.start_synth:
            pins.discard("CLK")
            if "CLK" in instance["pins"] and old_clock(key) != new_sim.value(instance["pins"]["CLK"][0]):
                return True
        return old_sim.register(old_registers[key], pins) != new_sim.register(new_registers[key], pins)
    changed = []
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(key for key in set(old_registers) - set(new_registers)
                     if not any(fnmatch.fnmatchcase(key, pattern) for pattern in args.inserted))

    # A register changes if random patterns tell its inputs apart, or if its
    # inputs read a new register. The second catches changes that patterns
    # seldom reach, such as the high bits of a counter.
    added_leaves = {f"REG:{key}:" for key in added}
    reaches_memo = {}

    def reaches_new(net):
        if net in reaches_memo:
            return reaches_memo[net]
        reaches_memo[net] = False
        leaf = new_sim.leaf_name(net)
        if leaf is not None:
            result = leaf.startswith("REG:") and leaf.rsplit(":", 1)[0] + ":" in added_leaves
        elif net.startswith("CONST") or net not in new.driver:
            result = False
        else:
            name = new.driver[net][0]
            instance = new.instances[name]
            result = any(reaches_new(bits[0]) for pin, bits in instance["pins"].items()
                         if pin not in cells[instance["master"]]["outputs"])
        reaches_memo[net] = result
        return result

    for key in sorted(set(new_registers) & set(old_registers)):
        instance = new.instances[new_registers[key]]
        if differs(key) or \
                any(reaches_new(bits[0]) for pin, bits in instance["pins"].items()
                    if pin not in cells[instance["master"]]["outputs"]):
            changed.append(key)
    say(f"registers: {len(changed)} changed, {len(added)} added, {len(removed)} removed")

    # Macro inputs and output ports
    def sinks(netlist, simulation):
        table = {}
        for name, instance in netlist.instances.items():
            if simulation.kind(name) != "macro":
                continue
            for pin, nets in instance["pins"].items():
                if pin not in cells[instance["master"]]["outputs"]:
                    table[(name, pin)] = tuple(simulation.value(bit) for bit in nets)
        for port in netlist.outputs:
            table[("PORT", port)] = (simulation.value(port),)
        return table

    old_sinks = sinks(start, old_sim)
    new_sinks = sinks(new, new_sim)
    changed_sinks = sorted(key for key in new_sinks if old_sinks.get(key) != new_sinks[key]
                           and not (key[0] == "PORT" and any(fnmatch.fnmatchcase(key[1], pattern)
                                                             for pattern in args.inserted)))
    if changed_sinks:
        fail(f"macro inputs or output ports change, which the patch does not handle: {changed_sinks[:5]}")
    if removed and not args.layout_changes:
        fail(f"registers removed, which the patch does not handle: {removed[:40]}")

    # The cones are copied whole down to registers, macros and ports. Gates of
    # the start netlist are not reused, since random patterns cannot prove two
    # signals equal; the old gates that drive nothing afterwards are swept.
    new_gates = {}
    references = {}

    def new_register_net(key, pin):
        return key if pin == "Q" else f"{key}_{pin}"

    def reference(net):
        if net in references:
            return references[net]
        leaf = new_sim.leaf_name(net)
        if net.startswith("CONST"):
            result = ("const", net[5:])
        elif leaf is not None:
            kind, _, rest = leaf.partition(":")
            if kind == "PORT":
                result = ("port", rest)
            elif kind == "MACRO":
                name, pin_bit = rest.rsplit(":", 1)
                pin, position = pin_bit[:-1].split("[")
                width = len(new.instances[name]["pins"][pin])
                result = ("pin", name, f"{pin}[{width - 1 - int(position)}]" if width > 1 else pin)
            elif kind == "REG":
                key, pin = rest.rsplit(":", 1)
                if key in old_registers:
                    result = ("pin", old_registers[key], pin)
                else:
                    result = ("net", new_register_net(key, pin))
            else:
                fail(f"no way to bring {leaf} into the patch")
        else:
            driver, pin, position = new.driver[net]
            kind = new_sim.kind(driver)
            if kind == "tie":
                result = ("const", "1" if pin == "HI" else "0")
            elif kind == "buffer":
                result = reference(new.instances[driver]["pins"]["A"][0])
            else:
                if driver not in new_gates:
                    index = len(new_gates)
                    instance = new.instances[driver]
                    outputs = {}
                    for output_pin in sorted(cells[instance["master"]]["outputs"]):
                        if output_pin in instance["pins"]:
                            outputs[output_pin] = f"{args.prefix}net_{index}_{output_pin}"
                    connections = []
                    new_gates[driver] = (instance["master"], connections, outputs)
                    for input_pin in sorted(instance["pins"]):
                        if input_pin in cells[instance["master"]]["outputs"]:
                            continue
                        connections.append((input_pin, reference(instance["pins"][input_pin][0])))
                result = ("net", new_gates[driver][2][pin])
        references[net] = result
        return result

    # Registers of the start on a clock, judged on the start netlist itself,
    # so that a register behind a clock gate that the layout added is no peer
    def peers_of(clock):
        return [old for old in old_registers.values() if "CLK" in start.instances[old]["pins"]
                and old_sim.value(start.instances[old]["pins"]["CLK"][0]) == clock]

    register_edits = []
    clock_peers = {}
    for key in changed:
        old_name, new_name = old_registers[key], new_registers[key]
        old_pins = old_sim.register(old_name, new.instances[new_name]["pins"])
        for pin, value in new_sim.register(new_name).items():
            if pin == "CLK" and args.start_synth:
                if old_clock(key) == value[0]:
                    continue
            elif old_pins.get(pin) == value and not reaches_new(new.instances[new_name]["pins"][pin][0]):
                continue
            if pin == "CLK":
                if not args.layout_changes:
                    fail(f"register {key} changes its clock, which the patch does not handle")
                peers = peers_of(value[0])
                if not peers:
                    fail(f"no register of the start netlist has the new clock of {key}")
                clock_peers[old_name] = peers
                register_edits.append((old_name, pin, ("clock",)))
                continue
            register_edits.append((old_name, pin, reference(new.instances[new_name]["pins"][pin][0])))

    # An asynchronous reset or set that the new register no longer has is
    # held inactive on the start's register, which keeps its cell
    dropped = 0
    for key in sorted(set(new_registers) & set(old_registers)):
        old_name, new_name = old_registers[key], new_registers[key]
        for pin in ("RESET_B", "SET_B"):
            if pin in new.instances[new_name]["pins"]:
                if pin not in start.instances[old_name]["pins"]:
                    fail(f"register {key} gains {pin}, which the patch does not handle")
                continue
            if pin in start.instances[old_name]["pins"] and \
                    old_sim.value(start.instances[old_name]["pins"][pin][0]) != MASK:
                if not args.layout_changes:
                    fail(f"register {key} loses its {pin}, which the patch does not handle")
                register_edits.append((old_name, pin, ("const", "1")))
                dropped += 1
    if dropped:
        say(f"{dropped} asynchronous resets and sets held inactive")
        if function_of(start.instances[old_name]["master"]).removeprefix("s") != \
                function_of(new.instances[new_name]["master"]):
            say(f"register {key} is {function_of(new.instances[new_name]['master'])} in the new netlist, "
                f"{function_of(start.instances[old_name]['master'])} in the start")

    # New registers take their clock from a register of the start netlist on the same clock
    register_adds = []
    for key in added:
        name = new_registers[key]
        instance = new.instances[name]
        connections = []
        for pin in sorted(instance["pins"]):
            if pin in cells[instance["master"]]["outputs"]:
                continue
            if pin == "CLK":
                clock = new_sim.value(instance["pins"][pin][0])
                peers = peers_of(clock)
                if not peers:
                    fail(f"no register of the start netlist shares the clock of {key}")
                clock_peers[name] = peers
                connections.append((pin, ("clock",)))
            else:
                connections.append((pin, reference(instance["pins"][pin][0])))
        outputs = {pin: new_register_net(key, pin) for pin in sorted(cells[instance["master"]]["outputs"])
                   if pin in instance["pins"]}
        register_adds.append((name, instance["master"], connections, outputs))

    gates = [(f"{args.prefix}{index}", master, connections, outputs)
             for index, (master, connections, outputs) in enumerate(new_gates.values())]
    sources = list(new_gates)
    removals = [old_registers[key] for key in removed]
    say(f"patch: {len(gates)} new gates, {len(register_edits)} register inputs rewired, "
        f"{len(register_adds)} new registers, {len(removals)} registers removed")

    if args.netlist:
        write_patched_netlist(args.netlist, start, cells, gates, register_adds, register_edits, clock_peers,
                              removals)

    # Tcl lists for the layout session
    def tcl_ref(ref):
        return "{" + " ".join("{" + str(part) + "}" for part in ref) + "}"

    # A new register takes its clock from the nearest of its peers. Release
    # 1.1's patch listed the first 400; with the layout's own changes every
    # peer is listed, so that the nearest is found wherever it stands.
    peer_limit = None if args.layout_changes else 400

    with open(args.tcl or os.devnull, "w") as handle:
        handle.write("# Functional patch, generated by scripts/eco_patch.py\n")
        handle.write(f"# start {args.start}\n# new {args.new}\n\n")
        handle.write("set eco_cells {\n")
        for name, master, connections, outputs in gates:
            pins = " ".join(f"{pin} {tcl_ref(ref)}" for pin, ref in connections)
            outs = " ".join(f"{pin} {net}" for pin, net in outputs.items())
            handle.write(f"  {{{name} {master} {{{pins}}} {{{outs}}}}}\n")
        handle.write("}\n\nset eco_registers {\n")
        for name, master, connections, outputs in register_adds:
            pins = " ".join(f"{pin} {tcl_ref(ref)}" for pin, ref in connections)
            outs = " ".join(f"{pin} {{{net}}}" for pin, net in outputs.items())
            peers = " ".join("{" + peer + "}" for peer in clock_peers[name][:peer_limit])
            handle.write(f"  {{{{{name}}} {master} {{{pins}}} {{{outs}}} {{{peers}}}}}\n")
        handle.write("}\n\nset eco_register_edits {\n")
        for name, pin, ref in register_edits:
            handle.write(f"  {{{{{name}}} {pin} {tcl_ref(ref)}}}\n")
        handle.write("}\n")
        if args.layout_changes:
            # Peers of the registers that move to another clock, and the
            # registers that the new netlist no longer has
            handle.write("\nset eco_clock_peers {\n")
            for name, peers in clock_peers.items():
                if name in old_registers.values():
                    handle.write(f"  {{{name}}} {{{' '.join('{' + peer + '}' for peer in peers)}}}\n")
            handle.write("}\n\nset eco_register_removals {\n")
            for name in removals:
                handle.write(f"  {{{name}}}\n")
            handle.write("}\n")

    with open(args.report, "w") as handle:
        handle.write(f"changed registers\t{len(changed)}\n")
        for key in changed:
            handle.write(f"  changed\t{key}\n")
        for key in added:
            handle.write(f"  added\t{key}\t{new_registers[key]}\n")
        for key in removed:
            handle.write(f"  removed\t{key}\t{old_registers[key]}\n")
        for name, pin, ref in register_edits:
            if ref[0] in ("clock", "const"):
                handle.write(f"  edit\t{name}\t{pin}\t{ref[0]}{' ' + ref[1] if ref[0] == 'const' else ''}\n")
        handle.write(f"new gates\t{len(gates)}\n")
        for (name, master, connections, outputs), source in zip(gates, sources):
            handle.write(f"  gate\t{name}\t{master}\t{source}\n")
    say(f"wrote {' and '.join(path for path in (args.tcl, args.netlist, args.report) if path)}")


if __name__ == "__main__":
    sys.setrecursionlimit(1000000)
    threading.stack_size(512 * 1024 * 1024)
    status = [0]

    def run():
        try:
            main()
        except SystemExit as stop:
            status[0] = stop.code
        except Exception:
            traceback.print_exc()
            status[0] = 1

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(status[0])
