#!/usr/bin/env python3
# Pin comparison against a pin table

import argparse
import os
import re
import sys
from collections import Counter

# Read the DEF with the table writer's parser, leaving no bytecode in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_table import COLUMNS, ORIENTATIONS, STATUSES, DefError, read_def  # noqa: E402


class TableError(Exception):
    pass


def log(message):
    print(f"pin_compare: {message}", flush=True)


def microns(value, units):
    return f"{value / units:.3f}"


# Table

def table_integer(token, where, column):
    if not re.fullmatch(r"-?\d+", token):
        raise TableError(f"{where}: {column} '{token}' is not an integer")
    return int(token)


def read_table(path):
    if not os.path.isfile(path):
        raise TableError(f"cannot read {path}: no such file")
    design = units = die = None
    header = False
    pins = {}
    rows = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            where = f"{path}:{number}"
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")

            # Header lines ahead of the pin rows
            if not header:
                if fields[0] == "design" and len(fields) == 2 and design is None:
                    design = fields[1]
                elif fields[0] == "units" and len(fields) == 2 and units is None:
                    units = table_integer(fields[1], where, "units")
                elif fields[0] == "diearea" and len(fields) == 3 and die is None:
                    values = [table_integer(value, where, "diearea") for value in fields[1].split()]
                    if len(values) < 4 or len(values) % 2:
                        raise TableError(f"{where}: diearea needs two or more x y points")
                    die = list(zip(values[0::2], values[1::2]))
                elif fields == COLUMNS:
                    if design is None or units is None or die is None:
                        raise TableError(f"{where}: the column line comes before design, units and diearea")
                    header = True
                else:
                    raise TableError(f"{where}: unparsed line '{line}'")
                continue

            # Pin rows, one for each shape of each port
            if len(fields) != len(COLUMNS):
                raise TableError(f"{where}: {len(fields)} fields, a pin row has {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            port_number = table_integer(row["port"], where, "port")
            if row["layer"] == "-":
                if any(row[column] != "-" for column in ("x1", "y1", "x2", "y2")):
                    raise TableError(f"{where}: a row without a layer has corners")
                shape = None
            else:
                shape = (row["layer"],) + tuple(table_integer(row[column], where, column)
                                                for column in ("x1", "y1", "x2", "y2"))
            if row["status"] == "UNPLACED":
                if any(row[column] != "-" for column in ("x", "y", "x_um", "y_um", "orientation")):
                    raise TableError(f"{where}: an unplaced row has a position")
                placement = None
            else:
                if row["status"] not in STATUSES:
                    raise TableError(f"{where}: status '{row['status']}' is not one of {' '.join(sorted(STATUSES))}")
                if row["orientation"] not in ORIENTATIONS:
                    raise TableError(f"{where}: orientation '{row['orientation']}' is not a DEF orientation")
                x = table_integer(row["x"], where, "x")
                y = table_integer(row["y"], where, "y")
                if row["x_um"] != microns(x, units) or row["y_um"] != microns(y, units):
                    raise TableError(f"{where}: x_um and y_um ({row['x_um']}, {row['y_um']}) do not match "
                                     f"x and y ({x}, {y})")
                placement = (x, y, row["orientation"], row["status"])

            # Gather the rows of a pin into its ports
            pin = pins.setdefault(row["name"], {"name": row["name"], "net": row["net"], "direction": row["direction"],
                                                "use": row["use"], "ports": []})
            if (pin["net"], pin["direction"], pin["use"]) != (row["net"], row["direction"], row["use"]):
                raise TableError(f"{where}: pin {row['name']} has another net, direction or use than on its "
                                 "first row")
            if port_number == len(pin["ports"]) + 1:
                pin["ports"].append({"shapes": [], "placement": placement})
            elif port_number != len(pin["ports"]):
                raise TableError(f"{where}: pin {row['name']} port {port_number} out of order")
            port = pin["ports"][-1]
            if port["placement"] != placement:
                raise TableError(f"{where}: pin {row['name']} port {port_number} has two placements")
            if shape is not None:
                port["shapes"].append(shape)
            elif port["shapes"]:
                raise TableError(f"{where}: pin {row['name']} port {port_number} mixes shapes and none")
            rows += 1

    if not header:
        raise TableError(f"{path}: no column line")
    if not pins:
        raise TableError(f"{path}: no pin rows")
    return {"design": design, "units": units, "die": die, "pins": pins, "rows": rows}


# Comparison

def position(placement, units):
    if placement is None:
        return "unplaced"
    return f"({microns(placement[0], units)}, {microns(placement[1], units)})"


def shape_text(shape, units):
    layer, x1, y1, x2, y2 = shape
    return f"{layer} ({x1} {y1}) ({x2} {y2})"


def layers_of(port):
    return " ".join(sorted({shape[0] for shape in port["shapes"]})) or "none"


def compare_pin(name, expected, found, units, differences):
    for field in ("net", "direction", "use"):
        if expected[field] != found[field]:
            differences.append(f"other {field}: {name} {expected[field]} in the table, {found[field]} in the DEF")
    if len(expected["ports"]) != len(found["ports"]):
        differences.append(f"other ports: {name} has {len(expected['ports'])} in the table, "
                           f"{len(found['ports'])} in the DEF")
        return
    for number, (table_port, def_port) in enumerate(zip(expected["ports"], found["ports"]), 1):
        label = name if len(expected["ports"]) == 1 else f"{name} port {number}"

        # Placement point, orientation and status
        table_place, def_place = table_port["placement"], def_port["placement"]
        if (table_place is None) != (def_place is None) or (table_place and table_place[:2] != def_place[:2]):
            moved = f"moved: {label} from {position(table_place, units)} to {position(def_place, units)} um"
            if table_place and def_place:
                moved += (f", by ({microns(def_place[0] - table_place[0], units)}, "
                          f"{microns(def_place[1] - table_place[1], units)})")
            differences.append(moved)
        if table_place and def_place and table_place[2] != def_place[2]:
            differences.append(f"other orientation: {label} {table_place[2]} in the table, {def_place[2]} in the DEF")
        if table_place and def_place and table_place[3] != def_place[3]:
            differences.append(f"other status: {label} {table_place[3]} in the table, {def_place[3]} in the DEF")

        # Shapes, first by layer
        if Counter(table_port["shapes"]) == Counter(def_port["shapes"]):
            continue
        if Counter(shape[0] for shape in table_port["shapes"]) != Counter(shape[0] for shape in def_port["shapes"]):
            differences.append(f"other layer: {label} on {layers_of(table_port)} in the table, "
                               f"on {layers_of(def_port)} in the DEF")
            continue
        only_table = Counter(table_port["shapes"]) - Counter(def_port["shapes"])
        only_def = Counter(def_port["shapes"]) - Counter(table_port["shapes"])
        differences.append(f"other shape: {label} "
                           f"{'; '.join(shape_text(shape, units) for shape in sorted(only_table.elements()))} "
                           f"in the table, "
                           f"{'; '.join(shape_text(shape, units) for shape in sorted(only_def.elements()))} "
                           f"in the DEF")


def compare(table, layout):
    differences = []
    units = table["units"]
    if layout["design"] != table["design"]:
        differences.append(f"other design: {table['design']} in the table, {layout['design']} in the DEF")

    # Coordinates compare only in the same units
    if layout["units"] != units:
        differences.append(f"other units: {units} per um in the table, {layout['units']} in the DEF, "
                           "positions and shapes not compared")
    elif layout["die"] != table["die"]:
        table_die = " ".join(f"({microns(x, units)}, {microns(y, units)})" for x, y in table["die"])
        def_die = " ".join(f"({microns(x, units)}, {microns(y, units)})" for x, y in layout["die"])
        differences.append(f"other die area: {table_die} um in the table, {def_die} um in the DEF")

    found = {pin["name"]: pin for pin in layout["pins"]}
    for name, expected in table["pins"].items():
        if name not in found:
            first = expected["ports"][0]
            differences.append(f"missing: {name}, in the table at {position(first['placement'], units)} um "
                               f"on {layers_of(first)}")
    for name, pin in found.items():
        if name not in table["pins"]:
            first = pin["ports"][0]
            differences.append(f"extra: {name}, in the DEF at {position(first['placement'], layout['units'])} um "
                               f"on {layers_of(first)}")

    common = [name for name in table["pins"] if name in found]
    if layout["units"] == units:
        for name in common:
            compare_pin(name, table["pins"][name], found[name], units, differences)
    return differences, len(common)


def main():
    parser = argparse.ArgumentParser(description="Compare the pins and die area of a DEF with a pin table")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    # Read both sides, and fail on anything that does not read
    try:
        log(f"reading table {args.table}")
        table = read_table(args.table)
        shapes = sum(len(port["shapes"]) for pin in table["pins"].values() for port in pin["ports"])
        log(f"table: {len(table['pins'])} pins, {shapes} shapes, {table['design']} at {table['units']} per um")
        log(f"reading DEF {args.def_path}")
        layout = read_def(args.def_path, say=log)
    except (TableError, DefError) as error:
        log(f"FAIL, the comparison could not run: {error}")
        return 2
    except Exception as error:
        log(f"FAIL, the comparison stopped: {type(error).__name__}: {error}")
        return 2

    log(f"comparing {len(layout['pins'])} pins of the DEF with {len(table['pins'])} of the table")
    differences, compared = compare(table, layout)
    for difference in differences:
        log(difference)
    if differences:
        log(f"FAIL, {len(differences)} difference{'s' if len(differences) != 1 else ''} "
            f"({compared} pins in both)")
        return 1
    log(f"PASS, {compared} pins compared ({shapes} shapes), the die area and every position, layer, shape "
        "and orientation equal to the table")
    return 0


if __name__ == "__main__":
    sys.exit(main())
