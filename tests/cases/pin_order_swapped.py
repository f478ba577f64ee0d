#!/usr/bin/env python3
# Pin order comparison on bad copies of a DEF or LEF abstract

import argparse
import os
import re
import subprocess
import sys
from decimal import Decimal

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
ORDER = os.path.join(REPOSITORY, "scripts", "pin_order.py")

# Read the good file with the comparison's parsers, leaving no bytecode
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(REPOSITORY, "scripts"))
from lef_abstract import LefError, read_lef  # noqa: E402
from pin_table import DefError, read_def  # noqa: E402

SIDES = ("west", "east", "north", "south")
SUPPLY_USES = {"POWER", "GROUND"}
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def log(message):
    print(f"pin-order-case: {message}", flush=True)


def stop(message):
    log(f"FAIL, {message}")
    sys.exit(1)


def quiet(message):
    pass


def side_of(rectangle, outline):
    x1, y1, x2, y2 = rectangle
    touched = [side for side, touches in (("west", x1 <= outline[0]), ("east", x2 >= outline[2]),
                                          ("south", y1 <= outline[1]), ("north", y2 >= outline[3])) if touches]
    return touched[0] if len(touched) == 1 else None


def along(side, rectangle):
    return (rectangle[1] + rectangle[3]) / 2 if side in ("west", "east") else (rectangle[0] + rectangle[2]) / 2


# Signal pins of the table, by side in order

def table_sides(table):
    columns = outline = None
    rows = {}
    with open(table) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#"):
                continue
            if fields[0] == "diearea" and not columns:
                values = [int(value) for value in fields[1].split()]
                outline = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif fields[0] == "name" and not columns:
                columns = fields
            elif columns and len(fields) == len(columns):
                row = dict(zip(columns, fields))
                if row["use"] not in SUPPLY_USES:
                    if row["name"] in rows:
                        stop(f"signal pin {row['name']} has more than one row in {table}")
                    rows[row["name"]] = row
    if outline is None or columns is None or not rows:
        stop(f"the table {table} has no diearea, column line or signal pins")

    sides = {side: [] for side in SIDES}
    for name, row in rows.items():
        if row["orientation"] != "N":
            stop(f"{name} has orientation {row['orientation']} in the table, this case reads N only")
        x, y = int(row["x"]), int(row["y"])
        rectangle = (x + int(row["x1"]), y + int(row["y1"]), x + int(row["x2"]), y + int(row["y2"]))
        side = side_of(rectangle, outline)
        if side is None:
            stop(f"{name} is on no single edge of the table's die")
        sides[side].append((along(side, rectangle), name))
    return {side: [name for _, name in sorted(pins)] for side, pins in sides.items()}, rows


def side_name(sides, name):
    return next(side for side, names in sides.items() if name in names)


# Pins of the good file: outline, rectangle and layer of each signal pin

def def_pins(path):
    layout = read_def(path, say=quiet)
    xs = [x for x, _ in layout["die"]]
    ys = [y for _, y in layout["die"]]
    outline = (min(xs), min(ys), max(xs), max(ys))
    pins = {}
    for pin in layout["pins"]:
        if pin["use"] in SUPPLY_USES:
            continue
        if len(pin["ports"]) != 1 or pin["ports"][0]["placement"] is None or len(pin["ports"][0]["shapes"]) != 1:
            stop(f"{pin['name']} is not one placed shape in {path}")
        x, y, orientation, status = pin["ports"][0]["placement"]
        layer, x1, y1, x2, y2 = pin["ports"][0]["shapes"][0]
        if orientation != "N":
            stop(f"{pin['name']} has orientation {orientation} in {path}, this case reads N only")
        pins[pin["name"]] = {"layer": layer, "rectangle": (x + x1, y + y1, x + x2, y + y2),
                             "placement": (x, y), "shape": (x1, y1, x2, y2)}
    return outline, pins, len(layout["pins"])


def lef_pins(path):
    macro = read_lef(path, say=quiet)
    outline = (Decimal(0), Decimal(0), Decimal(str(float(macro["size"][0]))), Decimal(str(float(macro["size"][1]))))
    origin = [Decimal(str(float(value))) for value in macro["origin"]]
    pins = {}
    for pin in macro["pins"]:
        if (pin["use"] or "SIGNAL") in SUPPLY_USES:
            continue
        shapes = [shape for port in pin["ports"] for shape in port]
        if len(shapes) != 1:
            stop(f"{pin['name']} has {len(shapes)} rectangles in {path}, this case moves one")
        layer, x1, y1, x2, y2 = shapes[0]
        corners = [Decimal(str(float(value))) for value in (x1, y1, x2, y2)]
        pins[pin["name"]] = {"layer": layer, "rectangle": (corners[0] + origin[0], corners[1] + origin[1],
                                                           corners[2] + origin[0], corners[3] + origin[1])}
    return outline, pins, len(macro["pins"])


# Where a pin goes on another side: the middle of that edge's widest gap

def new_place(pin, side, outline, others):
    x1, y1, x2, y2 = pin["rectangle"]
    ends = (outline[1], outline[3]) if side in ("west", "east") else (outline[0], outline[2])
    places = [ends[0]] + sorted(along(side, other["rectangle"]) for other in others) + [ends[1]]
    low, high = max(zip(places, places[1:]), key=lambda pair: pair[1] - pair[0])
    middle = (low + high) / 2
    if side in ("west", "east"):
        by_x = outline[0] - x1 if side == "west" else outline[2] - x2
        by_y = middle - along(side, pin["rectangle"])
    else:
        by_y = outline[1] - y1 if side == "south" else outline[3] - y2
        by_x = middle - along(side, pin["rectangle"])
    if isinstance(outline[0], int):
        return int(by_x), int(by_y)

    # Keep the moved rectangle on the manufacturing grid
    step = Decimal("0.005")
    return (by_x / step).to_integral_value() * step, (by_y / step).to_integral_value() * step


# Copies of a DEF, one case at a time

def placement_of(statement, name):
    matches = list(PLACEMENT.finditer(statement))
    if len(matches) != 1:
        stop(f"{name} has {len(matches)} placements in its statement")
    return matches[0]


def placed_at(statement, name, x, y):
    match = placement_of(statement, name)
    return (statement[:match.start()] + f"+ {match.group(1)} ( {x} {y} ) {match.group(4)}"
            + statement[match.end():])


def edit_def(case, name, statement, plan):
    if case == "swapped" and name in plan["pair"]:
        other = plan["pair"][1 - plan["pair"].index(name)]
        return placed_at(statement, name, *plan["pins"][other]["placement"])
    if case == "same_place" and name == plan["pair"][1]:
        return placed_at(statement, name, *plan["pins"][plan["pair"][0]]["placement"])
    if case == "other_side" and name == plan["moved"]:
        x, y = plan["pins"][name]["placement"]
        return placed_at(statement, name, x + plan["by"][0], y + plan["by"][1])
    if case == "other_layer" and name == plan["relayered"]:
        layer = plan["pins"][name]["layer"]
        edited, count = re.subn(rf"\+ LAYER {re.escape(layer)} ", f"+ LAYER {plan['layer']} ", statement)
        if count != 1:
            stop(f"{name} has {count} LAYER {layer} shapes in its statement")
        return edited
    if case == "removed" and name == plan["removed"]:
        return ""
    if case == "garbled" and name == plan["garbled"]:
        match = placement_of(statement, name)
        return statement[:match.start(2)] + match.group(2) + "x" + statement[match.end(2):]
    return statement


def copy_def(source, target, case, plan, count):
    section = "head"
    statement = None

    def flush():
        if statement and case not in ("no_pins", "empty"):
            output.write(edit_def(case, statement[0], "".join(statement[1]), plan))

    with open(source) as stream, open(target, "w") as output:
        for line in stream:
            stripped = line.strip()
            if section == "head":
                if stripped.startswith("PINS "):
                    section = "pins"
                    if case == "removed":
                        line = f"PINS {count - 1} ;\n"
                    elif case == "empty":
                        line = "PINS 0 ;\n"
                    if case != "no_pins":
                        output.write(line)
                    if case == "unparsed":
                        output.write("    JUNK\n")
                    continue
                output.write(line)
                continue
            if section == "pins":
                if stripped.startswith("- ") or stripped.startswith("END PINS"):
                    flush()
                    statement = None
                if stripped.startswith("END PINS"):
                    section = "tail"
                    if case != "no_pins":
                        output.write(line)
                    continue
                if stripped.startswith("- "):
                    statement = (stripped.split()[1], [line])
                    if case == "truncated" and statement[0] == plan["truncated"]:
                        return
                elif statement:
                    statement[1].append(line)
                elif case not in ("no_pins", "empty"):
                    output.write(line)
                continue
            output.write(line)
    if section != "tail":
        stop(f"no complete PINS section in {source}")


# Copies of a LEF abstract, one case at a time

def rectangle_line(line, name):
    words = line.split()
    if words[:1] != ["RECT"] or len(words) != 6 or words[5] != ";":
        stop(f"cannot read the rectangle '{line.strip()}' of {name}")
    return line[:len(line) - len(line.lstrip())], [Decimal(word) for word in words[1:5]]


def rectangle_text(indent, corners):
    return f"{indent}RECT  {' '.join(str(corner) for corner in corners)} ;\n"


def edit_lef(case, name, lines, plan):
    rectangles = [index for index, line in enumerate(lines) if line.split()[:1] == ["RECT"]]
    if case == "swapped" and name in plan["pair"]:
        other = plan["pair"][1 - plan["pair"].index(name)]
        lines[rectangles[0]] = plan["rectangles"][other]
    elif case == "same_place" and name == plan["pair"][1]:
        lines[rectangles[0]] = plan["rectangles"][plan["pair"][0]]
    elif case == "other_side" and name == plan["moved"]:
        indent, corners = rectangle_line(lines[rectangles[0]], name)
        by_x, by_y = plan["by"]
        lines[rectangles[0]] = rectangle_text(indent, [corners[0] + by_x, corners[1] + by_y,
                                                       corners[2] + by_x, corners[3] + by_y])
    elif case == "other_layer" and name == plan["relayered"]:
        layers = [index for index, line in enumerate(lines) if line.split()[:1] == ["LAYER"]]
        if len(layers) != 1:
            stop(f"{name} has {len(layers)} LAYER statements in its ports")
        lines[layers[0]] = lines[layers[0]].replace(plan["pins"][name]["layer"], plan["layer"])
    elif case == "removed" and name == plan["removed"]:
        return []
    elif case == "garbled" and name == plan["garbled"]:
        first = lines[rectangles[0]].split()[1]
        lines[rectangles[0]] = lines[rectangles[0]].replace(first, first + "x", 1)
    elif case == "unparsed" and name == plan["garbled"]:
        lines.insert(1, "    JUNK 1 ;\n")
    elif case == "no_pins":
        return []
    return lines


def lef_blocks(source):
    blocks = []
    pin = None
    with open(source) as stream:
        for line in stream:
            words = line.split()
            if pin is None and words[:1] == ["PIN"] and len(words) == 2:
                pin = (words[1], [line])
                continue
            if pin is not None:
                pin[1].append(line)
                if words == ["END", pin[0]]:
                    blocks.append(pin)
                    pin = None
                continue
            blocks.append((None, [line]))
    if pin is not None:
        stop(f"PIN {pin[0]} is not closed in {source}")
    return blocks


def copy_lef(blocks, target, case, plan):
    with open(target, "w") as output:
        for name, lines in blocks:
            if name is None:
                output.write("".join(lines))
                continue
            if case == "truncated" and name == plan["truncated"]:
                output.write(lines[0])
                return
            output.write("".join(edit_lef(case, name, list(lines), plan)))


# Run the comparison and judge its ending

def run_case(case, kind, path, table, expected, work, passes=False):
    log(f"{case}: comparing {path}")
    result = subprocess.run([sys.executable, ORDER, f"--{kind}", path, "--table", table],
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    with open(os.path.join(work, f"{case}.log"), "w") as stream:
        stream.write(output)
    lines = output.splitlines()
    for line in lines:
        if re.match(r"pin_order: (PASS|FAIL)", line) or any(text in line for text in expected):
            log(f"{case}: {line}")
    status = 0 if passes else 1
    if result.returncode != status:
        stop(f"{case}: the comparison ended with status {result.returncode}, not {status}")
    for text in expected:
        if not any(text in line for line in lines):
            stop(f"{case}: no line holds '{text}'")
    if not passes and any(line.startswith("pin_order: PASS") for line in lines):
        stop(f"{case}: the comparison printed PASS")
    if path.startswith(work) and os.path.isfile(path):
        os.remove(path)


def main():
    parser = argparse.ArgumentParser(description="Show the pin order comparison failing on bad copies of a DEF "
                                                 "or a LEF abstract")
    good_file = parser.add_mutually_exclusive_group(required=True)
    good_file.add_argument("--def", dest="def_path", help="DEF whose pin order equals the table's")
    good_file.add_argument("--lef", dest="lef_path", help="LEF abstract whose pin order equals the table's")
    parser.add_argument("--table", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--side", choices=SIDES, default="west", help="side of the swapped and moved pins")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    kind, label, good = ("def", "DEF", args.def_path) if args.def_path else ("lef", "LEF", args.lef_path)
    if not os.path.isfile(good):
        stop(f"no good {label} {good}")
    sides, rows = table_sides(args.table)
    log(f"table: {', '.join(f'{side} {len(sides[side])}' for side in SIDES)} signal pins")
    line = sides[args.side]
    if len(line) < 4:
        stop(f"the {args.side} edge has {len(line)} signal pins in the table, the case needs four")

    # Swap the middle two of the side, move its first pin to the side with the fewest pins
    middle = len(line) // 2 - 1
    pair = (line[middle], line[middle + 1])
    moved = line[0]
    target = min((side for side in SIDES if side != args.side), key=lambda side: len(sides[side]))
    rest = sorted(name for name in rows if name not in pair and name != moved)
    relayered, removed, garbled, truncated = rest[0], rest[1], rest[2], rest[len(rest) // 2]

    # Read the good file and plan the edits
    try:
        outline, pins, count = def_pins(good) if kind == "def" else lef_pins(good)
    except (DefError, LefError) as error:
        stop(f"cannot read the good {label}: {error}")
    missing = [name for name in (*pair, moved, relayered, removed, garbled, truncated) if name not in pins]
    if missing:
        stop(f"{' '.join(missing)} not among the signal pins of {good}")
    others = [pins[name] for name in sides[target]]
    plan = {"pins": pins, "pair": pair, "moved": moved, "relayered": relayered, "removed": removed,
            "garbled": garbled, "truncated": truncated, "by": new_place(pins[moved], target, outline, others)}
    plan["layer"] = "met4" if pins[relayered]["layer"] != "met4" else "met3"
    axis = "y" if args.side in ("west", "east") else "x"
    start = "south" if axis == "y" else "west"
    log(f"swapping {pair[0]} and {pair[1]}, places {middle + 1} and {middle + 2} of {len(line)} on the "
        f"{args.side} edge; moving {moved} to the {target} edge by {plan['by'][0]} {plan['by'][1]}; "
        f"{relayered} to {plan['layer']}; removing {removed}; garbling {garbled}; cutting at {truncated}")

    # Write each bad copy and run it
    blocks = lef_blocks(good) if kind == "lef" else None
    if blocks is not None:
        plan["rectangles"] = {}
        for name, lines in blocks:
            if name in pair:
                plan["rectangles"][name] = next(line for line in lines if line.split()[:1] == ["RECT"])
    expected = {
        "swapped": [f"swapped: {pair[0]} and {pair[1]}, places {middle + 1} and {middle + 2} of {len(line)} on "
                    f"the {args.side} edge counted from the {start}", "FAIL, 1 difference ("],
        "other_side": [f"other side: {moved} on the {args.side} edge in the table, on the {target} edge in the "
                       f"{label}", "FAIL, 1 difference ("],
        "other_layer": [f"other layer: {relayered} on {pins[relayered]['layer']} in the table, on "
                        f"{plan['layer']} in the {label}", "FAIL, 1 difference ("],
        "same_place": [f"same place: {' and '.join(sorted(pair))} at {axis} = ",
                       f"on the {args.side} edge of the {label}", "FAIL, 1 difference ("],
        "removed": [f"missing: {removed}, on the {side_name(sides, removed)} edge in the table",
                    "FAIL, 1 difference ("],
    }
    if kind == "def":
        expected.update({
            "truncated": ["could not run", "the PINS section has no END PINS"],
            "garbled": ["could not run", f"'{pins[garbled]['placement'][0]}x' is not an integer"],
            "unparsed": ["could not run", "unparsed line in PINS: 'JUNK'"],
            "no_pins": ["could not run", "no PINS section"],
            "empty": ["could not run", "the PINS section is empty"],
        })
    else:
        expected.update({
            "truncated": ["could not run", f"the file ends inside PIN {truncated}, it is cut short"],
            "garbled": ["could not run", "x' is not a number"],
            "unparsed": ["could not run", f"PIN {garbled}: JUNK is not read by this comparison"],
            "no_pins": ["could not run", "has no pins"],
        })
    for case, texts in expected.items():
        path = os.path.join(args.work, f"{case}.{kind}")
        if kind == "def":
            copy_def(good, path, case, plan, count)
        else:
            copy_lef(blocks, path, case, plan)
        run_case(case, kind, path, args.table, texts, args.work)

    # No file, a garbled table, then the file as given
    run_case("missing_file", kind, os.path.join(args.work, f"absent.{kind}"), args.table,
             ["could not run", "no such file"], args.work)
    bad_table = os.path.join(args.work, "bad_table.tsv")
    with open(args.table) as source, open(bad_table, "w") as output:
        for text in source:
            fields = text.rstrip("\n").split("\t")
            if fields[0] == garbled and len(fields) > 10:
                fields[10] += "x"
                text = "\t".join(fields) + "\n"
            output.write(text)
    run_case("bad_table", kind, good, bad_table, ["could not run", f"x '{rows[garbled]['x']}x' is not an integer"],
             args.work)
    run_case("unmodified", kind, good, args.table, [f"PASS, {len(rows)} signal pins"], args.work, passes=True)
    log(f"PASS, every bad copy was refused for its own reason and {good} passed")


if __name__ == "__main__":
    main()
