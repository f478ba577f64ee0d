#!/usr/bin/env python3
# Pin comparison against a pin table

import argparse
import os
import re
import sys
from collections import Counter
from fractions import Fraction

# Read the DEF with the table writer's parser and the LEF with the abstract reader, leaving no bytecode
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_table import COLUMNS, ORIENTATIONS, STATUSES, DefError, read_def  # noqa: E402
from lef_abstract import LefError, read_lef  # noqa: E402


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


# Comparison with a LEF abstract, in um at the LEF's precision

SUPPLY_USES = {"POWER", "GROUND"}

# Corner (x, y) of a shape turned by a DEF orientation, as the database turns it
TURNS = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
         "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
         "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x)}


class Grid:
    def __init__(self, table_units, lef_units):
        self.table_units = table_units
        self.lef_units = lef_units
        self.digits = next(digits for digits in range(12) if 10 ** digits % lef_units == 0)
        self.rounded = 0

    def from_table(self, value):
        exact = Fraction(value, self.table_units)
        on_grid = Fraction(round(exact * self.lef_units), self.lef_units)
        self.rounded += on_grid != exact
        return on_grid

    def text(self, value):
        return f"{float(value):.{self.digits}f}"

    def point(self, x, y):
        return f"({self.text(x)}, {self.text(y)})"

    def rectangle(self, shape):
        layer, x1, y1, x2, y2 = shape
        return f"{layer} {self.point(x1, y1)}-{self.point(x2, y2)}"


def table_rectangles(port, grid):
    if port["placement"] is None:
        return None
    x, y, orientation = port["placement"][:3]
    rectangles = []
    for layer, x1, y1, x2, y2 in port["shapes"]:
        corners = [TURNS[orientation](corner_x, corner_y) for corner_x, corner_y in ((x1, y1), (x2, y2))]
        xs = [grid.from_table(x + corner[0]) for corner in corners]
        ys = [grid.from_table(y + corner[1]) for corner in corners]
        rectangles.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return rectangles


def lef_rectangles(port, origin):
    return [(layer, x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1])
            for layer, x1, y1, x2, y2 in port]


def compare_kind(name, expected, pin, differences):
    for field in ("direction", "use"):
        if expected[field] != "-" and expected[field] != pin[field]:
            differences.append(f"other {field}: {name} {expected[field]} in the table, "
                               f"{pin[field] or 'none'} in the LEF")


def compare_rectangles(label, table_side, lef_side, grid, differences):
    if Counter(table_side) == Counter(lef_side):
        return
    table_layers = " ".join(sorted({shape[0] for shape in table_side})) or "none"
    lef_layers = " ".join(sorted({shape[0] for shape in lef_side})) or "none"
    if Counter(shape[0] for shape in table_side) != Counter(shape[0] for shape in lef_side):
        differences.append(f"other layer: {label} on {table_layers} in the table, on {lef_layers} in the LEF")
        return
    only_table = sorted((Counter(table_side) - Counter(lef_side)).elements())
    only_lef = sorted((Counter(lef_side) - Counter(table_side)).elements())

    # One rectangle of the same size elsewhere on its layer
    if len(only_table) == 1 and len(only_lef) == 1:
        before, after = only_table[0], only_lef[0]
        if (before[3] - before[1], before[4] - before[2]) == (after[3] - after[1], after[4] - after[2]):
            differences.append(f"moved: {label}, its {before[0]} rectangle from {grid.point(before[1], before[2])} "
                               f"to {grid.point(after[1], after[2])} um, by "
                               f"{grid.point(after[1] - before[1], after[2] - before[2])}")
            return
    shown = 4
    table_text = "; ".join(grid.rectangle(shape) for shape in only_table[:shown])
    lef_text = "; ".join(grid.rectangle(shape) for shape in only_lef[:shown])
    if len(only_table) > shown:
        table_text += f" and {len(only_table) - shown} more"
    if len(only_lef) > shown:
        lef_text += f" and {len(only_lef) - shown} more"
    differences.append(f"other shape: {label} {table_text or 'none'} in the table, {lef_text or 'none'} "
                       "in the LEF, in um")


def compare_signal_pin(name, expected, pin, macro, grid, differences):
    compare_kind(name, expected, pin, differences)
    if len(expected["ports"]) != len(pin["ports"]):
        differences.append(f"other ports: {name} has {len(expected['ports'])} in the table, "
                           f"{len(pin['ports'])} in the LEF")
        return
    for number, (table_port, lef_port) in enumerate(zip(expected["ports"], pin["ports"]), 1):
        label = name if len(expected["ports"]) == 1 else f"{name} port {number}"
        table_side = table_rectangles(table_port, grid)
        if table_side is None:
            differences.append(f"unplaced: {label} has no position in the table to compare the LEF's with")
            continue
        compare_rectangles(label, table_side, lef_rectangles(lef_port, macro["origin"]), grid, differences)


def compare_supply_pin(name, expected, pin, macro, grid, differences, notes):
    compare_kind(name, expected, pin, differences)
    table_side = []
    for port in expected["ports"]:
        table_side += table_rectangles(port, grid) or []
    lef_side = [shape for port in pin["ports"] for shape in lef_rectangles(port, macro["origin"])]
    table_layers = sorted({shape[0] for port in expected["ports"] for shape in port["shapes"]})
    lef_layers = sorted({shape[0] for shape in lef_side})
    if table_layers != lef_layers:
        differences.append(f"other layer: {name} on {' '.join(table_layers) or 'none'} in the table, "
                           f"on {' '.join(lef_layers) or 'none'} in the LEF")
        return False

    # Describe the straps, and compare them in full where they stand one for one with the table's shapes
    xs = sorted({value for shape in lef_side for value in (shape[1], shape[3])})
    heights = sorted({shape[4] - shape[2] for shape in lef_side})
    notes.append(f"{name}: {len(lef_side)} straps on {' '.join(lef_layers)} in {len(pin['ports'])} PORT, "
                 f"x from {grid.text(xs[0])} to {grid.text(xs[-1])} um, "
                 f"{' or '.join(grid.text(height) for height in heights)} um high")
    if len(table_side) == len(lef_side) and len(expected["ports"]) == len(pin["ports"]):
        notes.append(f"{name}: one strap for each of the table's {len(table_side)} shapes, compared in full")
        compare_rectangles(name, table_side, lef_side, grid, differences)
        return True
    notes.append(f"{name}: {len(lef_side)} straps in {len(pin['ports'])} PORT against {len(table_side)} "
                 f"shapes in {len(expected['ports'])} in the table, compared by name, layer, "
                 "direction and use only")
    return False


def compare_lef(table, macro):
    differences = []
    notes = []
    units = table["units"]
    grid = Grid(units, macro["units"])
    if macro["name"] != table["design"]:
        differences.append(f"other design: {table['design']} in the table, MACRO {macro['name']} in the LEF")

    # The macro spans (0, 0) to its size once its ORIGIN is added
    xs = sorted({x for x, _ in table["die"]})
    ys = sorted({y for _, y in table["die"]})
    table_die = " ".join(grid.point(grid.from_table(x), grid.from_table(y)) for x, y in table["die"])
    if len(table["die"]) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
        differences.append(f"other die area: {table_die} um in the table is no rectangle, the LEF has "
                           f"SIZE {grid.text(macro['size'][0])} BY {grid.text(macro['size'][1])}")
    else:
        corners = [grid.from_table(value) for value in (xs[0], ys[0], xs[1], ys[1])]
        if corners != [0, 0, macro["size"][0], macro["size"][1]]:
            differences.append(f"other die area: {grid.point(corners[0], corners[1])} to "
                               f"{grid.point(corners[2], corners[3])} um in the table, (0, 0) to SIZE "
                               f"{grid.text(macro['size'][0])} BY {grid.text(macro['size'][1])} in the LEF")

    found = {pin["name"]: pin for pin in macro["pins"]}
    for name, expected in table["pins"].items():
        if name not in found:
            first = expected["ports"][0]
            differences.append(f"missing: {name}, in the table at {position(first['placement'], units)} um "
                               f"on {layers_of(first)}")
    for name, pin in found.items():
        if name not in table["pins"]:
            layers = " ".join(sorted({shape[0] for port in pin["ports"] for shape in port})) or "no layer"
            differences.append(f"extra: {name}, USE {pin['use'] or 'none'} in the LEF on {layers}")

    summary = {"signal": 0, "rectangles": 0, "supply": [], "in_full": []}
    for name in [name for name in table["pins"] if name in found]:
        expected = table["pins"][name]
        if expected["use"] in SUPPLY_USES:
            summary["supply"].append(name)
            if compare_supply_pin(name, expected, found[name], macro, grid, differences, notes):
                summary["in_full"].append(name)
        else:
            summary["signal"] += 1
            summary["rectangles"] += sum(len(port) for port in found[name]["ports"])
            compare_signal_pin(name, expected, found[name], macro, grid, differences)
    return differences, notes, summary, grid


def main():
    parser = argparse.ArgumentParser(description="Compare the pins and die area of a DEF, or the pins and size "
                                                 "of a LEF abstract, with a pin table")
    layout_file = parser.add_mutually_exclusive_group(required=True)
    layout_file.add_argument("--def", dest="def_path")
    layout_file.add_argument("--lef", dest="lef_path")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()
    if args.lef_path:
        return main_lef(args)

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


def main_lef(args):
    # Read both sides, and fail on anything that does not read
    try:
        log(f"reading table {args.table}")
        table = read_table(args.table)
        shapes = sum(len(port["shapes"]) for pin in table["pins"].values() for port in pin["ports"])
        log(f"table: {len(table['pins'])} pins, {shapes} shapes, {table['design']} at {table['units']} per um")
        log(f"reading LEF {args.lef_path}")
        macro = read_lef(args.lef_path, say=log)
    except (TableError, LefError) as error:
        log(f"FAIL, the comparison could not run: {error}")
        return 2
    except Exception as error:
        log(f"FAIL, the comparison stopped: {type(error).__name__}: {error}")
        return 2

    grid_step = 1 / macro["units"]
    log(f"comparing {len(macro['pins'])} pins and SIZE {float(macro['size'][0])} BY {float(macro['size'][1])} "
        f"of MACRO {macro['name']} with {len(table['pins'])} pins and the die area of the table, "
        f"in um on the LEF's grid of {grid_step:g} um")
    differences, notes, summary, grid = compare_lef(table, macro)
    compared = summary["signal"] + len(summary["supply"])
    for note in notes:
        log(note)
    if grid.rounded:
        log(f"{grid.rounded} table coordinates are finer than the LEF's grid and were rounded to it")
    for difference in differences:
        log(difference)
    if differences:
        log(f"FAIL, {len(differences)} difference{'s' if len(differences) != 1 else ''} "
            f"({compared} pins in both)")
        return 1
    by_name = [name for name in summary["supply"] if name not in summary["in_full"]]
    supply_text = (f"supply pins {' '.join(summary['in_full'])} in full" if summary["in_full"] else "")
    if by_name:
        supply_text += f"{', ' if supply_text else ''}supply pins {' '.join(by_name)} by name, layer, direction and use"
    log(f"PASS, {compared} pins compared ({summary['signal']} signal pins with {summary['rectangles']} rectangles, "
        f"{supply_text or 'no supply pins'}), the macro size and every layer, rectangle, direction and use "
        "equal to the table")
    return 0


if __name__ == "__main__":
    sys.exit(main())
