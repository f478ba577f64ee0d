#!/usr/bin/env python3
"""Power by unit and class

Tables sign-off's per-instance power of a final layout by unit and by class,
from a sign-off output folder (power/instances.tsv, layout/final.v and
report.json).
"""

import argparse
import collections
import json
import math
import re
import sys
import tomllib

# Classes in table order
CLASSES = ["flip-flops", "clock gates", "clock buffers", "combinational", "macros", "physical"]

SEQUENTIAL = re.compile(r"sky130_fd_sc_hd__(s?e?dfx|s?dfr|s?dfs|dfbb|dlx|dlr|edf|sedf)")
GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_")
MACRO = re.compile(r"sky130_sram_")
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap|diode|fakediode)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO", "dout0", "dout1"}
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N", "clk0", "clk1"}
CLOCK_PORTS = ["clk_core", "clk_cfg", "clk_rd", "scan_clk"]

# A clock buffer belongs to a unit when this share of its registers does
UNIT_SHARE = 0.9


def fail(message):
    print(f"power_breakdown: ERROR {message}")
    sys.exit(1)


def read_instances(path):
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            fail(f"{path}: header {header} is not {expected}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line '{line.strip()}'")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed value in '{line.strip()}'")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path}:{number}: value is not finite in '{line.strip()}'")
            rows[fields[0]] = (fields[1], values[3])
    if not rows:
        fail(f"{path}: no instances")
    return rows


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",") if part.strip()]
    return [text] if text else []


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path):
    """Return instance -> (cell, {pin: [nets]}) and the port directions"""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    body = text.split(";", 1)[1] if ";" in text else ""
    if "endmodule" not in body:
        fail(f"{path}: no module body")
    inputs = set()
    for direction, name in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;", body, re.M):
        if direction == "input":
            inputs.add(name)
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for cell, name, connections in statement.findall(body):
        if cell in ("wire", "input", "output", "assign", "module"):
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\(((?:\{[^}]*\})|[^()]*)\)", connections):
            pins[pin] = [clean(net) for net in split_nets(nets)]
        instances[clean(name)] = (cell, pins)
    if not instances:
        fail(f"{path}: no instances")
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
        fail(f"{path}: assign {left} = {right} is not followed; write the netlist without assigns")
    return instances, inputs


def unit_of(name):
    head = name.split(".", 1)[0]
    return head if head.startswith("u_") and "." in name else None


def main():
    parser = argparse.ArgumentParser(description="Table sign-off's per-instance power by unit and class")
    parser.add_argument("signoff_dir", help="sign-off output folder of a whole or power-only run")
    parser.add_argument("--limits", required=True, help="limits file whose [power.macro_mw] sign-off adds")
    parser.add_argument("--tsv", required=True, help="table by unit and class, in mW")
    parser.add_argument("--rst", help="the same table for a document")
    parser.add_argument("--title", default="", help="caption line of the document table")
    parser.add_argument("--group", action="append", default=[], metavar="LABEL=REGEX",
                        help="also table the flip-flops whose names match REGEX")
    args = parser.parse_args()

    print(f"power_breakdown: reading {args.signoff_dir}")
    rows = read_instances(f"{args.signoff_dir}/power/instances.tsv")
    instances, inputs = read_netlist(f"{args.signoff_dir}/layout/final.v")
    try:
        report = json.load(open(f"{args.signoff_dir}/report.json"))
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.signoff_dir}/report.json: {error}")
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        fail("report.json has no power_mw figure")
    print(f"power_breakdown: {len(rows)} instances with power, {len(instances)} in the netlist")
    try:
        fixed_mw = tomllib.load(open(args.limits, "rb"))["power"]["macro_mw"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read [power.macro_mw] of {args.limits}: {error}")

    # Fill, tap and diode cells have no connections in the netlist
    missing = [name for name, (cell, _) in rows.items() if name not in instances and not PHYSICAL.match(cell)]
    if missing:
        fail(f"{len(missing)} instances with power are not in the netlist, such as {missing[0]}")
    unpowered = [name for name, (cell, _) in instances.items() if name not in rows and not PHYSICAL.match(cell)]
    if unpowered:
        fail(f"{len(unpowered)} instances of the netlist have no power, such as {unpowered[0]}")
    for name, (cell, _) in rows.items():
        if name in instances and instances[name][0] != cell:
            fail(f"{name} is {cell} in the power table and {instances[name][0]} in the netlist")

    # Drivers and loads of each net
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                continue
            for net in nets:
                loads[net].append((name, pin))

    def is_sequential(cell):
        return bool(SEQUENTIAL.match(cell) or MACRO.match(cell))

    # Clock network: from the clock ports through buffers, inverters,
    # multiplexers and gates to the registers' clock pins
    clock_cells = set()
    frontier = [port for port in CLOCK_PORTS if port in inputs]
    if len(frontier) != len(CLOCK_PORTS):
        fail(f"clock ports missing from the netlist: {sorted(set(CLOCK_PORTS) - set(frontier))}")
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if is_sequential(cell) or PHYSICAL.match(cell):
                continue
            if GATE.match(cell) and pin != "CLK":
                continue
            clock_cells.add(name)
            for out_pin, nets in pins.items():
                if out_pin in OUTPUT_PINS:
                    for out in nets:
                        if out not in seen:
                            seen.add(out)
                            frontier.append(out)

    # Unit of every cell: registers and gates by name, other cells by the
    # registers that their outputs reach
    memo = {}

    def reach(name, stack):
        if name in memo:
            return memo[name]
        cell, pins = instances[name]
        own = unit_of(name)
        if is_sequential(cell) or (GATE.match(cell) and own):
            counts = collections.Counter({own or "top": 1})
            memo[name] = counts
            return counts
        if name in stack:
            return collections.Counter()
        stack.add(name)
        counts = collections.Counter()
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                continue
            for net in nets:
                for load, load_pin in loads.get(net, []):
                    load_cell = instances[load][0]
                    if PHYSICAL.match(load_cell):
                        continue
                    counts.update(reach(load, stack))
        stack.discard(name)
        memo[name] = counts
        return counts

    sys.setrecursionlimit(200000)
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, (cell, power_w) in rows.items():
        if MACRO.match(cell):
            kind = "macros"
        elif PHYSICAL.match(cell):
            kind = "physical"
        elif GATE.match(cell):
            kind = "clock gates"
        elif SEQUENTIAL.match(cell):
            kind = "flip-flops"
        elif name in clock_cells:
            kind = "clock buffers"
        else:
            kind = "combinational"
        if kind == "physical":
            unit = "top"
        elif kind in ("flip-flops", "macros") or (kind == "clock gates" and unit_of(name)):
            unit = unit_of(name) or "top"
        else:
            counts = reach(name, set())
            total = sum(counts.values())
            if total == 0:
                unit = "top"
            else:
                best, number = counts.most_common(1)[0]
                if kind in ("clock buffers", "clock gates"):
                    unit = best if number >= UNIT_SHARE * total else "clock trunk"
                else:
                    unit = best
        table[unit][kind] += power_w * 1e3

        # Add the fixed power that sign-off charges each macro
        if kind == "macros":
            if cell not in fixed_mw:
                fail(f"{args.limits} gives no fixed power for {cell}")
            table[unit][kind] += float(fixed_mw[cell])

    total_mw = sum(sum(by_class.values()) for by_class in table.values())
    reported = float(figures["power_mw"])
    print(f"power_breakdown: table total {total_mw:.3f} mW, sign-off's power_mw {reported:.3f} mW")
    if abs(total_mw - reported) > 0.01 * max(1.0, reported) / 100:
        fail(f"table total {total_mw:.3f} mW differs from sign-off's {reported:.3f} mW")

    # Show a rounding residue as zero
    for by_class in table.values():
        for kind in CLASSES:
            if abs(by_class[kind]) < 5e-4:
                by_class[kind] = 0.0

    units = sorted(table, key=lambda unit: -sum(table[unit].values()))
    column_totals = {kind: sum(table[unit][kind] for unit in units) for kind in CLASSES}
    # Compare with sign-off's own split, which draws the clock network a little differently
    for figure, kinds in (("macro_power_mw", ["macros"]), ("sequential_power_mw", ["flip-flops"]),
                          ("clock_power_mw", ["clock gates", "clock buffers"]),
                          ("combinational_power_mw", ["combinational", "physical"])):
        if figure not in figures:
            fail(f"report.json has no {figure} figure")
        mine = sum(column_totals[kind] for kind in kinds)
        print(f"power_breakdown: {' and '.join(kinds)} {mine:.3f} mW against sign-off's {figure} "
              f"{float(figures[figure]):.3f} mW")

    with open(args.tsv, "w") as handle:
        handle.write("unit\t" + "\t".join(CLASSES) + "\ttotal\n")
        for unit in units:
            values = [table[unit][kind] for kind in CLASSES]
            handle.write(unit + "\t" + "\t".join(f"{value:.3f}" for value in values) + f"\t{sum(values):.3f}\n")
        handle.write("total\t" + "\t".join(f"{column_totals[kind]:.3f}" for kind in CLASSES) + f"\t{total_mw:.3f}\n")
    print(f"power_breakdown: wrote {args.tsv}, {len(units)} units")

    # Flip-flop groups, each of which must match
    groups = []
    for entry in args.group:
        label, _, pattern = entry.partition("=")
        if not pattern:
            fail(f"group '{entry}' is not LABEL=REGEX")
        expression = re.compile(pattern)
        members = [power_w for name, (cell, power_w) in rows.items()
                   if SEQUENTIAL.match(cell) and expression.search(name)]
        if not members:
            fail(f"group {label} matches no flip-flop")
        groups.append((label, len(members), sum(members) * 1e3))
        print(f"power_breakdown: group {label}: {len(members)} flip-flops, {sum(members) * 1e3:.3f} mW")
    if groups:
        with open(args.tsv.rsplit(".", 1)[0] + "_groups.tsv", "w") as handle:
            handle.write("group\tflip-flops\tpower_mw\n")
            for label, count, power_mw in groups:
                handle.write(f"{label}\t{count}\t{power_mw:.3f}\n")

    if args.rst:
        header = ["Unit"] + [kind.capitalize() for kind in CLASSES] + ["Total"]
        lines = [[unit] + [f"{table[unit][kind]:.2f}" for kind in CLASSES] + [f"{sum(table[unit].values()):.2f}"]
                 for unit in units]
        lines.append(["Total"] + [f"{column_totals[kind]:.2f}" for kind in CLASSES] + [f"{total_mw:.2f}"])
        widths = [max(len(row[index]) for row in [header] + lines) for index in range(len(header))]
        rule = " ".join("=" * width for width in widths)
        with open(args.rst, "w") as handle:
            handle.write(f".. Generated by scripts/power_breakdown.py from {args.signoff_dir}\n\n")
            if args.title:
                handle.write(f".. table:: {args.title}\n\n")
            indent = "   " if args.title else ""
            handle.write(indent + rule + "\n")
            handle.write(indent + " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip() + "\n")
            handle.write(indent + rule + "\n")
            for row in lines:
                handle.write(indent + " ".join(cell.rjust(width) if index else cell.ljust(width)
                                               for index, (cell, width) in enumerate(zip(row, widths))).rstrip() + "\n")
            handle.write(indent + rule + "\n")
            if groups:
                handle.write("\n")
                if args.title:
                    handle.write(".. table:: Flip-flop groups of the same layout\n\n")
                header = ["Flip-flops", "Count", "mW"]
                lines = [[label, str(count), f"{power_mw:.2f}"] for label, count, power_mw in groups]
                widths = [max(len(row[index]) for row in [header] + lines) for index in range(3)]
                rule = " ".join("=" * width for width in widths)
                handle.write(indent + rule + "\n")
                handle.write(indent + " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip() + "\n")
                handle.write(indent + rule + "\n")
                for row in lines:
                    handle.write(indent + " ".join(cell.rjust(width) if index else cell.ljust(width)
                                                   for index, (cell, width) in enumerate(zip(row, widths))).rstrip() + "\n")
                handle.write(indent + rule + "\n")
        print(f"power_breakdown: wrote {args.rst}")


if __name__ == "__main__":
    main()
