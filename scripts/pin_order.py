#!/usr/bin/env python3
# Pin order against a pin table

import argparse
import os
import sys
from fractions import Fraction

# Read the table, DEF and LEF with the pin comparison's parsers, leaving no bytecode
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef_abstract import LefError, read_lef  # noqa: E402
from pin_compare import SUPPLY_USES, TURNS, TableError, read_table  # noqa: E402
from pin_table import DefError, read_def  # noqa: E402

SIDES = ("west", "east", "north", "south")
ALONG = {"west": ("y", "south"), "east": ("y", "south"), "north": ("x", "west"), "south": ("x", "west")}
SHOWN = 20


class OrderError(Exception):
    pass


def log(message):
    print(f"pin_order: {message}", flush=True)


def um(value):
    return f"{float(value):.3f}"


# Outline and pin rectangles in um

def outline_of(points, label):
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
        raise OrderError(f"the die area of the {label} is no rectangle: "
                         f"{' '.join(f'({um(x)}, {um(y)})' for x, y in points)} um")
    return xs[0], ys[0], xs[1], ys[1]


def bounding(rectangles):
    return (min(rectangle[0] for rectangle in rectangles), min(rectangle[1] for rectangle in rectangles),
            max(rectangle[2] for rectangle in rectangles), max(rectangle[3] for rectangle in rectangles))


def placed_pin(pin, units):
    layers = {shape[0] for port in pin["ports"] for shape in port["shapes"]}
    if any(port["placement"] is None for port in pin["ports"]):
        return {"use": pin["use"], "layers": layers, "rectangle": None, "missing": "is unplaced"}
    rectangles = []
    for port in pin["ports"]:
        x, y, orientation = port["placement"][:3]
        for layer, x1, y1, x2, y2 in port["shapes"]:
            corners = [TURNS[orientation](corner_x, corner_y) for corner_x, corner_y in ((x1, y1), (x2, y2))]
            xs = [Fraction(x + corner[0], units) for corner in corners]
            ys = [Fraction(y + corner[1], units) for corner in corners]
            rectangles.append((min(xs), min(ys), max(xs), max(ys)))
    return {"use": pin["use"], "layers": layers, "rectangle": bounding(rectangles) if rectangles else None,
            "missing": "has no shape"}


def lef_pin(pin, origin):
    shapes = [(layer, x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1])
              for port in pin["ports"] for layer, x1, y1, x2, y2 in port]
    return {"use": pin["use"] or "SIGNAL", "layers": {shape[0] for shape in shapes},
            "rectangle": bounding([shape[1:] for shape in shapes]) if shapes else None, "missing": "has no shape"}


# Side and place along it

def judge(pin, outline):
    if pin["rectangle"] is None:
        return None, None, pin["missing"]
    x1, y1, x2, y2 = pin["rectangle"]
    edges = [side for side, touches in (("west", x1 <= outline[0]), ("east", x2 >= outline[2]),
                                        ("south", y1 <= outline[1]), ("north", y2 >= outline[3])) if touches]
    where = f"({um(x1)}, {um(y1)})-({um(x2)}, {um(y2)}) um"
    if not edges:
        return None, None, f"touches no edge of the outline, at {where}"
    if len(edges) > 1:
        return None, None, f"touches the {' and '.join(edges)} edges, at {where}"
    side = edges[0]
    place = (y1 + y2) / 2 if ALONG[side][0] == "y" else (x1 + x2) / 2
    return side, place, None


def view(label, outline, pins):
    signal = {}
    supply = set()
    for name, pin in pins.items():
        if pin["use"] in SUPPLY_USES:
            supply.add(name)
            continue
        pin["side"], pin["place"], pin["problem"] = judge(pin, outline)
        signal[name] = pin
    if not signal:
        raise OrderError(f"the {label} has no signal pins")
    counts = {side: sum(pin["side"] == side for pin in signal.values()) for side in SIDES}
    return {"label": label, "outline": outline, "pins": signal, "supply": supply, "counts": counts}


def counts_text(counts):
    return ", ".join(f"{side} {counts[side]}" for side in SIDES)


# Comparison

def same_places(side_view, differences):
    for side in SIDES:
        places = {}
        for name, pin in side_view["pins"].items():
            if pin["side"] == side:
                places.setdefault(pin["place"], []).append(name)
        axis = ALONG[side][0]
        for place, names in sorted(places.items()):
            if len(names) > 1:
                differences.append(f"same place: {' and '.join(sorted(names))} at {axis} = {um(place)} um "
                                   f"on the {side} edge of the {side_view['label']}")


def order_differences(side, expected, found, label, differences):
    axis, start = ALONG[side]
    count = len(expected)
    index = 0
    while index < count:
        if expected[index] == found[index]:
            index += 1
            continue
        if index + 1 < count and (expected[index], expected[index + 1]) == (found[index + 1], found[index]):
            differences.append(f"swapped: {expected[index]} and {expected[index + 1]}, places {index + 1} and "
                               f"{index + 2} of {count} on the {side} edge counted from the {start}, "
                               f"are in the other order by {axis} in the {label}")
            index += 2
            continue
        differences.append(f"out of order: place {index + 1} of {count} on the {side} edge counted from the "
                           f"{start} is {expected[index]} in the table, {found[index]} in the {label}")
        index += 1


def compare(table, layout):
    differences = []
    label = layout["label"]
    same_places(table, differences)
    same_places(layout, differences)

    # Pins of one side only
    for name in sorted(set(table["pins"]) - set(layout["pins"])):
        also = ", a supply pin there" if name in layout["supply"] else ""
        differences.append(f"missing: {name}, on the {table['pins'][name]['side'] or 'no'} edge in the table, "
                           f"not among the signal pins of the {label}{also}")
    for name in sorted(set(layout["pins"]) - set(table["pins"])):
        also = ", a supply pin there" if name in table["supply"] else ""
        differences.append(f"extra: {name}, on the {layout['pins'][name]['side'] or 'no'} edge in the {label}, "
                           f"not among the signal pins of the table{also}")

    # Side and layer of each pin in both
    common = [name for name in sorted(table["pins"]) if name in layout["pins"]]
    same_side = []
    for name in common:
        expected, found = table["pins"][name], layout["pins"][name]
        for pin, where in ((expected, "table"), (found, label)):
            if pin["problem"]:
                differences.append(f"no side: {name} {pin['problem']} in the {where}")
        if expected["side"] and found["side"]:
            if expected["side"] != found["side"]:
                differences.append(f"other side: {name} on the {expected['side']} edge in the table, "
                                   f"on the {found['side']} edge in the {label}")
            else:
                same_side.append(name)
        if expected["layers"] and found["layers"] and expected["layers"] != found["layers"]:
            differences.append(f"other layer: {name} on {' '.join(sorted(expected['layers'])) or 'none'} in the "
                               f"table, on {' '.join(sorted(found['layers'])) or 'none'} in the {label}")

    # Order along each side, pins at one place kept in the table's order
    for side in SIDES:
        names = [name for name in same_side if table["pins"][name]["side"] == side]
        expected = sorted(names, key=lambda name: (table["pins"][name]["place"], name))
        rank = {name: index for index, name in enumerate(expected)}
        found = sorted(names, key=lambda name: (layout["pins"][name]["place"], rank[name]))
        order_differences(side, expected, found, label, differences)
    return differences, len(common)


# Reading

def read_side(args):
    if args.def_path:
        log(f"reading DEF {args.def_path}")
        layout = read_def(args.def_path, say=log)
        outline = outline_of([(Fraction(x, layout["units"]), Fraction(y, layout["units"]))
                              for x, y in layout["die"]], "DEF")
        pins = {pin["name"]: placed_pin(pin, layout["units"]) for pin in layout["pins"]}
        log(f"DEF: design {layout['design']}, die ({um(outline[0])}, {um(outline[1])}) to "
            f"({um(outline[2])}, {um(outline[3])}) um")
        return view("DEF", outline, pins)

    log(f"reading LEF {args.lef_path}")
    macro = read_lef(args.lef_path, say=log)
    outline = (Fraction(0), Fraction(0)) + tuple(macro["size"])
    pins = {pin["name"]: lef_pin(pin, macro["origin"]) for pin in macro["pins"]}
    log(f"LEF: MACRO {macro['name']}, SIZE {um(outline[2])} BY {um(outline[3])} um")
    return view("LEF", outline, pins)


def main():
    parser = argparse.ArgumentParser(description="Compare the sides, layers and order along each side of the "
                                                 "signal pins of a DEF or a LEF abstract with a pin table")
    layout_file = parser.add_mutually_exclusive_group(required=True)
    layout_file.add_argument("--def", dest="def_path")
    layout_file.add_argument("--lef", dest="lef_path")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    # Read both sides, and fail on anything that does not read
    try:
        log(f"reading table {args.table}")
        table_file = read_table(args.table)
        units = table_file["units"]
        outline = outline_of([(Fraction(x, units), Fraction(y, units)) for x, y in table_file["die"]], "table")
        table = view("table", outline, {name: placed_pin(pin, units) for name, pin in table_file["pins"].items()})
        log(f"table: {len(table['pins'])} signal pins and {len(table['supply'])} supply pins of "
            f"{table_file['design']}, die {um(outline[2])} by {um(outline[3])} um")
        layout = read_side(args)
    except (TableError, DefError, LefError, OrderError) as error:
        log(f"FAIL, the order comparison could not run: {error}")
        return 1
    except Exception as error:
        log(f"FAIL, the order comparison stopped: {type(error).__name__}: {error}")
        return 1

    # Sides, layers and order
    label = layout["label"]
    log(f"signal pins by side in the table: {counts_text(table['counts'])}")
    log(f"signal pins by side in the {label}: {counts_text(layout['counts'])}")
    log(f"comparing {len(layout['pins'])} signal pins of the {label} with {len(table['pins'])} of the table, "
        f"supply pins aside ({len(layout['supply'])} in the {label})")
    differences, compared = compare(table, layout)
    for difference in differences[:SHOWN]:
        log(difference)
    if len(differences) > SHOWN:
        log(f"and {len(differences) - SHOWN} more differences")
    if differences:
        log(f"FAIL, {len(differences)} difference{'s' if len(differences) != 1 else ''} "
            f"({compared} signal pins in both)")
        return 1
    log(f"PASS, {compared} signal pins on the same sides and layers and in the same order along each side as "
        f"the table ({counts_text(layout['counts'])})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
