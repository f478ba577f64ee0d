#!/usr/bin/env python3
# Pin comparison on bad copies of a LEF abstract

import argparse
import os
import re
import subprocess
import sys
from decimal import Decimal

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
COMPARE = os.path.join(REPOSITORY, "scripts", "pin_compare.py")
CASES = ("moved", "removed", "strap_moved", "truncated", "garbled", "no_macro", "no_pins")


def log(message):
    print(f"pin-compare-lef-case: {message}", flush=True)


def stop(message):
    log(f"FAIL, {message}")
    sys.exit(1)


# Pick the pin to move and the supply pin from the table

def table_pins(table, wanted):
    columns = die = units = None
    chosen = supply = None
    names = set()
    with open(table) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#"):
                continue
            if fields[0] == "units" and not columns:
                units = int(fields[1])
            elif fields[0] == "diearea" and not columns:
                values = [int(value) for value in fields[1].split()]
                die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif fields[0] == "name" and not columns:
                columns = fields
            elif columns and len(fields) == len(columns):
                row = dict(zip(columns, fields))
                names.add(row["name"])
                placed = row["status"] != "UNPLACED"
                if chosen is None and placed and row["use"] == "SIGNAL" and wanted in (None, row["name"]):
                    chosen = row
                if supply is None and placed and row["use"] == "POWER":
                    supply = row
    if units is None or die is None or columns is None:
        stop(f"the table {table} has no units, diearea or column line")
    if chosen is None or supply is None:
        stop(f"the table {table} has no placed signal pin{' ' + wanted if wanted else ''} or no power pin")
    return chosen, supply, die, units, len(names)


# Routing pitch of a layer from the technology LEF

def layer_pitch(tech_lef, layer):
    inside = False
    with open(tech_lef) as stream:
        for line in stream:
            words = line.split()
            if words[:2] == ["LAYER", layer]:
                inside = True
            elif inside and words[:2] == ["END", layer]:
                break
            elif inside and words[:1] == ["PITCH"]:
                return Decimal(words[1])
    stop(f"no PITCH of {layer} in {tech_lef}")


# Copy the LEF several ways in one pass

def shifted(line, by_x, by_y):
    words = line.split()
    if words[:1] != ["RECT"] or len(words) != 6 or words[5] != ";":
        stop(f"cannot shift the rectangle '{line.strip()}'")
    x1, y1, x2, y2 = (Decimal(word) for word in words[1:5])
    indent = line[:len(line) - len(line.lstrip())]
    return f"{indent}RECT  {x1 + by_x} {y1 + by_y} {x2 + by_x} {y2 + by_y} ;\n", (x1, y1), (x1 + by_x, y1 + by_y)


def write_copies(source, work, name, strap_name, shift, strap_shift):
    paths = {case: os.path.join(work, f"{case}.lef") for case in CASES}
    outputs = {case: open(path, "w") for case, path in paths.items()}
    pin = None
    macro = None
    first_rect = {}
    moves = {}

    def write(text, cases):
        for case in cases:
            if outputs[case] is not None:
                outputs[case].write(text)

    with open(source) as stream:
        for line in stream:
            words = line.split()
            everyone = [case for case in outputs if outputs[case] is not None]

            # Macro and pin boundaries
            if words[:1] == ["MACRO"]:
                macro = words[1]
            if words[:1] == ["PIN"]:
                pin = words[1]
            keep = [case for case in everyone
                    if not (case == "no_macro" and macro is not None)
                    and not (case == "no_pins" and pin is not None)
                    and not (case == "removed" and pin == name)]
            if words[:1] == ["END"] and len(words) == 2 and words[1] in (pin, macro):
                if words[1] == macro:
                    macro = None
                else:
                    pin = None
                write(line, keep)
                continue

            # The first rectangle of the moved pin and of the supply pin
            if words[:1] == ["RECT"] and pin in (name, strap_name) and pin not in first_rect:
                first_rect[pin] = line
                if pin == name:
                    text, before, after = shifted(line, *shift)
                    moves["pin"] = (before, after)
                    write(text, [case for case in keep if case == "moved"])
                    garbled = line.replace(line.split()[1], line.split()[1] + "x", 1)
                    write(garbled, [case for case in keep if case == "garbled"])
                    write(line, [case for case in keep if case not in ("moved", "garbled")])
                    outputs["truncated"].close()
                    outputs["truncated"] = None
                else:
                    text, before, after = shifted(line, *strap_shift)
                    moves["strap"] = (before, after)
                    write(text, [case for case in keep if case == "strap_moved"])
                    write(line, [case for case in keep if case != "strap_moved"])
                continue
            write(line, keep)

    for output in outputs.values():
        if output is not None:
            output.close()
    if set(first_rect) != {name, strap_name}:
        stop(f"could not edit {source}: no rectangle of {' '.join(sorted({name, strap_name} - set(first_rect)))}")
    return paths, moves


# Run the comparison and judge its ending

def run_case(case, lef, table, status, expected, work, keep):
    log(f"{case}: comparing {lef}")
    result = subprocess.run([sys.executable, COMPARE, "--lef", lef, "--table", table],
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    with open(os.path.join(work, f"{case}.log"), "w") as stream:
        stream.write(output)
    for line in output.splitlines():
        if re.match(r"pin_compare: (PASS|FAIL)", line) or any(text in line for text in expected):
            log(f"{case}: {line}")
    if result.returncode != status:
        stop(f"{case}: the comparison ended with status {result.returncode}, not {status}")
    for text in expected:
        if not any(text in line for line in output.splitlines()):
            stop(f"{case}: no line holds '{text}'")
    if not keep and lef.startswith(work) and os.path.isfile(lef):
        os.remove(lef)


def point(corner):
    return f"({corner[0]:.3f}, {corner[1]:.3f})"


def main():
    parser = argparse.ArgumentParser(description="Show the pin comparison failing on bad copies of a LEF abstract")
    parser.add_argument("--lef", required=True, help="LEF abstract whose pins equal the table")
    parser.add_argument("--table", required=True)
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the routing pitch of each layer")
    parser.add_argument("--work", required=True)
    parser.add_argument("--pin", help="pin to move and remove, by default the table's first placed signal pin")
    parser.add_argument("--keep", action="store_true", help="keep the LEF copies")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    row, supply, die, units, pin_count = table_pins(args.table, args.pin)
    name, strap_name = row["name"], supply["name"]

    # Pins on the west and east edges move along y, the others along x, and a strap moves across its length
    pitch = layer_pitch(args.tech_lef, row["layer"])
    axis = "Y" if int(row["x"]) in (die[0], die[2]) else "X"
    low, high = (die[1], die[3]) if axis == "Y" else (die[0], die[2])
    start = int(row["y" if axis == "Y" else "x"])
    sign = 1 if start + pitch * units <= high else -1
    if start + sign * pitch * units < low:
        stop(f"{name} cannot move one track within the die")
    shift = (Decimal(0), sign * pitch) if axis == "Y" else (sign * pitch, Decimal(0))
    strap_pitch = layer_pitch(args.tech_lef, supply["layer"])
    strap_shift = (Decimal(0), strap_pitch)

    log(f"copying {args.lef} with {name} moved and removed, a {strap_name} strap moved, cut short, garbled, "
        "and with no MACRO and no pins")
    paths, moves = write_copies(args.lef, args.work, name, strap_name, shift, strap_shift)
    before, after = (point(corner) for corner in moves["pin"])
    strap_before, strap_after = (point(corner) for corner in moves["strap"])
    log(f"{name} on {row['layer']} moves one {axis} track of {pitch} um, from {before} to {after} um")
    log(f"the first {strap_name} strap on {supply['layer']} moves one track of {strap_pitch} um, "
        f"from {strap_before} to {strap_after} um")
    by = point(shift)

    # Cases that must fail, then the LEF as given, which must pass
    run_case("moved", paths["moved"], args.table, 1,
             [f"moved: {name}, its {row['layer']} rectangle from {before} to {after} um, by {by}",
              "FAIL, 1 difference "], args.work, args.keep)
    run_case("removed", paths["removed"], args.table, 1,
             [f"missing: {name},", "FAIL, 1 difference "], args.work, args.keep)
    run_case("strap_moved", paths["strap_moved"], args.table, 1,
             [f"moved: {strap_name}, its {supply['layer']} rectangle from {strap_before} to {strap_after} um",
              "FAIL, 1 difference "], args.work, args.keep)
    run_case("truncated", paths["truncated"], args.table, 2,
             ["could not run", f"PIN {name}, it is cut short"], args.work, args.keep)
    run_case("garbled", paths["garbled"], args.table, 2,
             ["could not run", "x' is not a number"], args.work, args.keep)
    run_case("no_macro", paths["no_macro"], args.table, 2,
             ["could not run", "no MACRO"], args.work, args.keep)
    run_case("no_pins", paths["no_pins"], args.table, 2,
             ["could not run", "has no pins"], args.work, args.keep)
    run_case("missing_file", os.path.join(args.work, "absent.lef"), args.table, 2,
             ["could not run", "no such file"], args.work, args.keep)
    run_case("unmodified", args.lef, args.table, 0,
             [f"PASS, {pin_count} pins compared", "in full"], args.work, args.keep)
    log(f"PASS, every bad input failed the comparison and {args.lef} passed")


if __name__ == "__main__":
    main()
