#!/usr/bin/env python3
# Pin table of a DEF

import argparse
import hashlib
import os
import re
import sys
import time

COLUMNS = ["name", "net", "direction", "use", "port", "layer", "x1", "y1", "x2", "y2",
           "x", "y", "x_um", "y_um", "orientation", "status"]
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
STATUSES = {"PLACED", "FIXED", "COVER"}

# Pin attributes that carry no position, shape or connection
IGNORED_ATTRIBUTES = {"SPECIAL"}


class DefError(Exception):
    pass


def log(message):
    print(f"pin_table: {message}", flush=True)


def split_tokens(text):
    return re.findall(r"\(|\)|[^\s()]+", text)


def integer(token, where):
    if not re.fullmatch(r"-?\d+", token):
        raise DefError(f"{where}: '{token}' is not an integer")
    return int(token)


def point(tokens, index, where):
    if index + 3 >= len(tokens):
        raise DefError(f"{where}: the statement ends inside a point")
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise DefError(f"{where}: expected a point ( x y ) at '{' '.join(tokens[index:index + 4])}'")
    return integer(tokens[index + 1], where), integer(tokens[index + 2], where), index + 4


# Pin statements

def parse_pin(statement, where):
    tokens = split_tokens(statement)
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"{where}: a pin statement starts with '- name', not '{statement[:40]}'")
    pin = {"name": tokens[1], "net": None, "direction": "-", "use": "-", "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"{where}: pin {pin['name']}: expected '+' at '{tokens[index]}'")
        if index + 1 >= len(tokens):
            raise DefError(f"{where}: pin {pin['name']}: the statement ends after '+'")
        keyword = tokens[index + 1]
        index += 2

        # Connection and kind
        if keyword in ("NET", "DIRECTION", "USE"):
            if index >= len(tokens) or tokens[index] == "+":
                raise DefError(f"{where}: pin {pin['name']}: {keyword} without a value")
            pin[keyword.lower()] = tokens[index]
            index += 1
        elif keyword in IGNORED_ATTRIBUTES:
            pass

        # Ports and their shapes
        elif keyword == "PORT":
            port = {"shapes": [], "placement": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "placement": None}
                pin["ports"].append(port)
            if index >= len(tokens):
                raise DefError(f"{where}: pin {pin['name']}: LAYER without a name")
            layer = tokens[index]
            if index + 1 < len(tokens) and tokens[index + 1] != "(":
                raise DefError(f"{where}: pin {pin['name']}: LAYER {layer} {tokens[index + 1]} is not read "
                               "by this table")
            x1, y1, index = point(tokens, index + 1, f"{where}: pin {pin['name']}")
            x2, y2, index = point(tokens, index, f"{where}: pin {pin['name']}")
            port["shapes"].append((layer, x1, y1, x2, y2))
        elif keyword in STATUSES:
            if port is None:
                port = {"shapes": [], "placement": None}
                pin["ports"].append(port)
            if port["placement"] is not None:
                raise DefError(f"{where}: pin {pin['name']}: a port placed twice")
            x, y, index = point(tokens, index, f"{where}: pin {pin['name']}")
            if index >= len(tokens) or tokens[index] not in ORIENTATIONS:
                raise DefError(f"{where}: pin {pin['name']}: {keyword} without an orientation")
            port["placement"] = (x, y, tokens[index], keyword)
            index += 1
        else:
            raise DefError(f"{where}: pin {pin['name']}: '+ {keyword}' is not read by this table")

    if pin["net"] is None:
        raise DefError(f"{where}: pin {pin['name']} has no NET")
    if not pin["ports"]:
        pin["ports"].append({"shapes": [], "placement": None})
    return pin


# DEF header, die area and pins

def read_def(path, say=log):
    if not os.path.isfile(path):
        raise DefError(f"cannot read {path}: no such file")
    started = time.time()
    design = units = die = None
    declared = None
    pins = []
    statement = None
    statement_line = 0
    section_ended = False
    design_ended = False
    digest = hashlib.md5()
    try:
        with open(path, "rb") as stream:
            for number, raw in enumerate(stream, 1):
                digest.update(raw)
                if design_ended:
                    if raw.strip():
                        raise DefError(f"{path}:{number}: text after END DESIGN")
                    continue
                line = raw.decode("ascii", errors="replace").strip()
                if declared is None or section_ended:
                    fields = line.split()
                    if not fields:
                        continue
                    if fields[0] == "DESIGN" and len(fields) >= 2 and design is None:
                        design = fields[1]
                    elif fields[:3] == ["UNITS", "DISTANCE", "MICRONS"] and units is None:
                        units = integer(fields[3] if len(fields) > 3 else "", f"{path}:{number}")
                    elif fields[0] == "DIEAREA":
                        tokens = split_tokens(line)
                        if tokens[-1] != ";":
                            raise DefError(f"{path}:{number}: DIEAREA does not end on its line")
                        points, index = [], 1
                        while index < len(tokens) - 1:
                            x, y, index = point(tokens, index, f"{path}:{number}")
                            points.append((x, y))
                        if len(points) < 2:
                            raise DefError(f"{path}:{number}: DIEAREA has fewer than two points")
                        die = points
                    elif fields[0] == "PINS" and declared is None:
                        if len(fields) != 3 or fields[2] != ";":
                            raise DefError(f"{path}:{number}: unparsed PINS line '{line}'")
                        declared = integer(fields[1], f"{path}:{number}")
                        say(f"PINS section at line {number}, {declared} pins declared")
                    elif fields[0] == "PINS":
                        raise DefError(f"{path}:{number}: a second PINS section")
                    elif fields[:2] == ["END", "DESIGN"]:
                        design_ended = True
                    continue

                # Statements of the PINS section, each ending with a semicolon
                if line.startswith("END PINS"):
                    if statement is not None:
                        raise DefError(f"{path}:{statement_line}: pin statement not ended before END PINS")
                    section_ended = True
                    continue
                if not line:
                    continue
                if line.startswith("-"):
                    if statement is not None:
                        raise DefError(f"{path}:{statement_line}: pin statement not ended with ';'")
                    statement, statement_line = "", number
                if statement is None:
                    raise DefError(f"{path}:{number}: unparsed line in PINS: '{line}'")
                statement += " " + line
                if line.endswith(";"):
                    pins.append(parse_pin(statement.rstrip()[:-1], f"{path}:{statement_line}"))
                    statement = None
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")

    # Hold the file to a complete DEF
    if units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS line")
    if die is None:
        raise DefError(f"{path}: no DIEAREA")
    if declared is None:
        raise DefError(f"{path}: no PINS section")
    if not section_ended:
        raise DefError(f"{path}: the PINS section has no END PINS")
    if not design_ended:
        raise DefError(f"{path}: no END DESIGN, the file is cut short")
    if not pins:
        raise DefError(f"{path}: the PINS section is empty")
    if len(pins) != declared:
        raise DefError(f"{path}: PINS declares {declared} pins and holds {len(pins)}")
    names = [pin["name"] for pin in pins]
    if len(set(names)) != len(names):
        twice = sorted({name for name in names if names.count(name) > 1})
        raise DefError(f"{path}: pins named twice: {' '.join(twice)}")
    say(f"read {len(pins)} pins of {design} from {path} in {time.time() - started:.1f} s")
    return {"design": design, "units": units, "die": die, "pins": pins, "md5": digest.hexdigest()}


# Rows of the table

def microns(value, units):
    return f"{value / units:.3f}"


def die_row(layout):
    units = layout["units"]
    dbu = " ".join(f"{x} {y}" for x, y in layout["die"])
    um = " ".join(f"{microns(x, units)} {microns(y, units)}" for x, y in layout["die"])
    return ["diearea", dbu, um]


def pin_rows(layout):
    units = layout["units"]
    rows = []
    for pin in layout["pins"]:
        for number, port in enumerate(pin["ports"], 1):
            if port["placement"] is None:
                place = ["-", "-", "-", "-", "-", "UNPLACED"]
            else:
                x, y, orientation, status = port["placement"]
                place = [str(x), str(y), microns(x, units), microns(y, units), orientation, status]
            shapes = port["shapes"] or [("-", "-", "-", "-", "-")]
            for layer, x1, y1, x2, y2 in shapes:
                rows.append([pin["name"], pin["net"], pin["direction"], pin["use"], str(number), layer,
                             str(x1), str(y1), str(x2), str(y2)] + place)
    return rows


def main():
    parser = argparse.ArgumentParser(description="Write the pins and die area of a DEF as a tab-separated table")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--release", required=True, help="release whose DEF this is, named in the header")
    parser.add_argument("--md5", required=True, help="MD5 sum that the DEF must have")
    parser.add_argument("--def-name", help="how the header names the DEF in the command, by default its path")
    args = parser.parse_args()

    try:
        log(f"reading {args.def_path}")
        layout = read_def(args.def_path)
    except DefError as error:
        log(f"FAIL, {error}")
        return 2

    # Refuse a DEF other than the release's
    if layout["md5"] != args.md5:
        log(f"FAIL, {args.def_path} has MD5 {layout['md5']}, release {args.release}'s DEF has {args.md5}")
        return 2

    # Write the header, the die area and a row for each pin shape
    command = (f"python3 scripts/pin_table.py --def {args.def_name or args.def_path} --release {args.release} "
               f"--md5 {args.md5} --output {args.output}")
    rows = pin_rows(layout)
    with open(args.output, "w") as stream:
        stream.write(f"# Pins and die area of {layout['design']}, release {args.release}\n")
        stream.write(f"# Generated by scripts/pin_table.py from the final DEF of release {args.release} "
                     f"(MD5 {layout['md5']}), so edit the generator rather than this file\n")
        stream.write(f"# Command: {command}\n")
        stream.write("# Shape corners x1 y1 x2 y2 are relative to the placement point x y, both in DEF units\n")
        stream.write(f"design\t{layout['design']}\n")
        stream.write(f"units\t{layout['units']}\n")
        stream.write("\t".join(die_row(layout)) + "\n")
        stream.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    log(f"wrote {len(layout['pins'])} pins in {len(rows)} rows to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
