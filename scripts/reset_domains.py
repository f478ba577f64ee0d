#!/usr/bin/env python3
"""Reset-domain check of the elaborated RTL

Lists every register whose data inputs read, through logic, a register that an
asynchronous reset clears while the same reset does not clear the reader.
Synchronizer first stages and the stages and registered levels of reset
synchronizers are exempt. A register without an asynchronous reset counts as
cleared by the reset of its clock's domain (--home), whose reset it follows:
its value is not used after that reset until it is loaded again.
"""

import argparse
import json
import re
import sys

SEQUENTIAL = {
    "$dff": ("CLK", [], ["D"]),
    "$dffe": ("CLK", [], ["D", "EN"]),
    "$sdff": ("CLK", [], ["D", "SRST"]),
    "$sdffe": ("CLK", [], ["D", "EN", "SRST"]),
    "$sdffce": ("CLK", [], ["D", "EN", "SRST"]),
    "$adff": ("CLK", ["ARST"], ["D"]),
    "$adffe": ("CLK", ["ARST"], ["D", "EN"]),
    "$aldff": ("CLK", ["ALOAD", "AD"], ["D"]),
    "$aldffe": ("CLK", ["ALOAD", "AD"], ["D", "EN"]),
    "$dffsr": ("CLK", ["SET", "CLR"], ["D"]),
    "$dffsre": ("CLK", ["SET", "CLR"], ["D", "EN"]),
    "$dlatch": ("EN", [], ["D"]),
    "$adlatch": ("EN", ["ARST"], ["D"]),
}
IGNORED = {"$scopeinfo"}


def fail(message):
    print(f"reset_domains: ERROR, {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    parser.add_argument("--hierarchy", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--constant", action="append", default=[],
                        help="input port held constant in functional mode")
    parser.add_argument("--blackbox-clock", default=r"^(CLK|clk[0-9]*)$",
                        help="pins of library cells and macros that are clocks")
    parser.add_argument("--combinational", action="append", default=[],
                        help="library cell without state, such as a clock multiplexer")
    parser.add_argument("--storage", action="append", default=[],
                        help="library cell or macro with state, such as a clock gate or an SRAM")
    parser.add_argument("--home", action="append", default=[],
                        help="CLOCK=RESET, the reset of a clock's domain")
    parser.add_argument("--expect", action="append", default=[],
                        help="register that must be listed (failing case)")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        flat = json.load(open(args.flat))["modules"]
        hierarchy = json.load(open(args.hierarchy))["modules"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the netlists: {error}")
    if args.top not in flat:
        fail(f"no module {args.top} in {args.flat}")
    top = flat[args.top]

    # Instances of the synchronizer modules
    synchronizers = set()
    reset_synchronizers = set()
    for name in hierarchy:
        module, _, path = name.partition("$")
        if not path:
            continue
        path = path.split(".", 1)[1] if "." in path else ""
        if module == "sync_cell":
            synchronizers.add(path)
        elif module == "reset_sync":
            reset_synchronizers.add(path)
    if not synchronizers or not reset_synchronizers:
        fail("no sync_cell or reset_sync instance found in the hierarchy")

    # Names of each bit
    bit_names = {}
    for name, net in top["netnames"].items():
        if name.startswith("$"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                bit_names.setdefault(bit, []).append((name, index, len(net["bits"])))

    def aliases(bits):
        return {name for bit in bits for name, _, _ in bit_names.get(bit, [])}

    def register_name(bits, cell_name=""):
        names = aliases(bits)
        if not names:
            return None
        # Prefer the name in the module that holds the register
        match = re.match(r"^\$flatten\\(.*?)\.\$", cell_name)
        if match:
            local = [n for n in names if n.startswith(match.group(1) + ".")
                     and "." not in n[len(match.group(1)) + 1:]]
            if local:
                return min(local)
        return max(names, key=lambda n: (n.count("."), len(n), n))

    clock_pattern = re.compile(args.blackbox_clock)

    # Drivers of every bit, and the sequential cells
    driver = {}
    registers = {}
    for cell_name, cell in top["cells"].items():
        kind = cell["type"]
        if kind in IGNORED:
            continue
        directions = cell.get("port_directions")
        if directions is None:
            fail(f"cell {cell_name} of type {kind} has no port directions")
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = cell_name
        if kind in SEQUENTIAL:
            clock, asynchronous, data = SEQUENTIAL[kind]
            output = cell["connections"]["Q"]
        elif kind.startswith("$") or kind in args.combinational:
            if kind.startswith("$") and "Q" in cell["connections"] and kind not in SEQUENTIAL:
                fail(f"cell {cell_name} of type {kind} has state that the check does not know")
            continue
        elif kind not in args.storage:
            fail(f"cell {cell_name} of type {kind} is named neither by --combinational nor by --storage")
        else:
            inputs = [p for p, d in directions.items() if d == "input"]
            clock = None
            asynchronous = []
            data = [p for p in inputs if not clock_pattern.match(p)]
            output = [b for p, d in directions.items() if d == "output" for b in cell["connections"][p]]
        if clock is None:
            clock_bits = [b for p in inputs if clock_pattern.match(p) for b in cell["connections"][p]]
        else:
            clock_bits = cell["connections"][clock]
        registers[cell_name] = {
            "kind": kind,
            "clock": clock_bits,
            "asynchronous": [b for p in asynchronous for b in cell["connections"].get(p, [])
                             if p != "AD"],
            "data": [b for p in data for b in cell["connections"].get(p, [])],
            "output": output,
        }

    port_bits = {}
    for name, port in top["ports"].items():
        if port["direction"] in ("input", "inout"):
            for bit in port["bits"]:
                port_bits[bit] = name
    for constant in args.constant:
        if constant not in top["ports"]:
            fail(f"no input port {constant} to hold constant")

    def cone(bits):
        """Registers and input ports that reach these bits through logic"""
        sources = set()
        ports = set()
        stack = [b for b in bits if isinstance(b, int)]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in port_bits:
                ports.add(port_bits[bit])
                continue
            cell_name = driver.get(bit)
            if cell_name is None:
                continue
            if cell_name in registers:
                sources.add(cell_name)
                continue
            cell = top["cells"][cell_name]
            for port, port_bits_list in cell["connections"].items():
                if cell["port_directions"][port] == "input":
                    stack.extend(b for b in port_bits_list if isinstance(b, int))
        return sources, ports

    # Resets that clear each register asynchronously
    resets = {}

    def reset_set(cell_name, path=()):
        if cell_name in resets:
            return resets[cell_name]
        if cell_name in path:
            fail(f"asynchronous reset loop through {cell_name}")
        found = set()
        sources, ports = cone(registers[cell_name]["asynchronous"])
        found |= {p for p in ports if p not in args.constant}
        for source in sources:
            upstream = reset_set(source, path + (cell_name,))
            if upstream:
                found |= upstream
            else:
                found.add(register_name(registers[source]["output"]) or source)
        resets[cell_name] = frozenset(found)
        return resets[cell_name]

    names = {}
    for cell_name, register in registers.items():
        reset_set(cell_name)
        names[cell_name] = register_name(register["output"], cell_name) or cell_name

    # Clock of each register, through clock gates and multiplexers to a port
    homes = {}
    for item in args.home:
        clock, _, reset = item.partition("=")
        if clock not in top["ports"] or reset not in top["ports"]:
            fail(f"--home {item} names no clock and reset port")
        homes[clock] = reset

    def clock_ports(bits):
        ports = set()
        stack = [b for b in bits if isinstance(b, int)]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in port_bits:
                ports.add(port_bits[bit])
                continue
            cell_name = driver.get(bit)
            if cell_name is None:
                continue
            cell = top["cells"][cell_name]
            if cell_name in registers and cell["type"] in SEQUENTIAL:
                fail(f"clock of {names.get(cell_name, cell_name)} comes from a register")
            gate = cell_name in registers
            for port, port_bits_list in cell["connections"].items():
                if gate and not clock_pattern.match(port):
                    continue
                if cell["port_directions"][port] == "input":
                    stack.extend(b for b in port_bits_list if isinstance(b, int))
        return {p for p in ports if p not in args.constant}

    home = {}
    for cell_name, register in registers.items():
        if resets[cell_name]:
            continue
        clocks = clock_ports(register["clock"]) - {"scan_clk"}
        if not clocks:
            fail(f"no functional clock reaches {names[cell_name]}")
        missing = [c for c in clocks if c not in homes]
        if missing:
            fail(f"no --home for clock {', '.join(missing)} of {names[cell_name]}")
        home[cell_name] = frozenset(homes[c] for c in clocks)

    def exemption(cell_name):
        names = aliases(registers[cell_name]["output"])
        for path in synchronizers:
            if f"{path}.stage1" in names:
                return "synchronizer first stage"
        for path in reset_synchronizers:
            if names & {f"{path}.stage1", f"{path}.stage2", f"{path}.in_reset"}:
                return "reset synchronizer"
        return None

    # Judge every register
    findings = {}
    exempt = {}
    judged = 0
    for cell_name, register in sorted(registers.items(), key=lambda item: names[item[0]]):
        name = names[cell_name]
        sources, _ = cone(register["data"])
        crossing = []
        cleared = resets[cell_name] or home[cell_name]
        for source in sources:
            missing = resets[source] - cleared
            if missing:
                crossing.append((names[source], sorted(missing)))
        reason = exemption(cell_name)
        if reason:
            if crossing:
                exempt.setdefault(name, (reason, crossing))
            continue
        judged += 1
        if crossing:
            findings.setdefault(name, []).extend(crossing)

    domains = {}
    for cell_name in registers:
        key = ", ".join(sorted(resets[cell_name])) or "none"
        domains[key] = domains.get(key, 0) + 1

    with open(args.report, "w") as report:
        report.write(f"Reset-domain check of {args.top}\n\n")
        report.write(f"Sequential elements: {len(registers)}, judged {judged}\n")
        report.write("Asynchronous resets by element:\n")
        for key, count in sorted(domains.items()):
            report.write(f"  {key}: {count}\n")
        report.write(f"\nCrossings accepted at synchronizers: {len(exempt)}\n")
        for name, (reason, crossing) in sorted(exempt.items()):
            sources = "; ".join(f"{s} ({', '.join(m)})" for s, m in sorted(set((s, tuple(m)) for s, m in crossing)))
            report.write(f"  {name} [{reason}] reads {sources}\n")
        report.write(f"\nRegisters that read a register cleared by a reset that does not clear them: {len(findings)}\n")
        for name, crossing in sorted(findings.items()):
            cell_name = next(c for c in registers if names[c] == name)
            if resets[cell_name]:
                reader = "cleared by " + ", ".join(sorted(resets[cell_name]))
            else:
                reader = "no reset, domain of " + ", ".join(sorted(home[cell_name]))
            report.write(f"  {name} ({reader})\n")
            for source, missing in sorted(set((s, tuple(m)) for s, m in crossing)):
                report.write(f"      reads {source}, cleared by {', '.join(missing)}\n")

    print(f"reset_domains: {judged} registers judged, {len(exempt)} synchronizer stages accepted, report {args.report}")
    for name in sorted(findings):
        print(f"reset_domains: crossing into {name}")

    if args.expect:
        missing = [name for name in args.expect if name not in findings]
        if missing:
            print(f"reset_domains: FAIL, expected crossings not found: {', '.join(missing)}")
            sys.exit(1)
        print(f"reset_domains: PASS, the {len(args.expect)} expected crossings are listed")
        return
    if findings:
        print(f"reset_domains: FAIL, {len(findings)} registers read across reset domains")
        sys.exit(1)
    print("reset_domains: PASS, no register reads across reset domains")


if __name__ == "__main__":
    main()
