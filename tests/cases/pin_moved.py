#!/usr/bin/env python3
# Pin comparison on bad copies of a DEF

import argparse
import os
import re
import subprocess
import sys
from collections import Counter

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
COMPARE = os.path.join(REPOSITORY, "scripts", "pin_compare.py")


def log(message):
    print(f"pin-compare-case: {message}", flush=True)


def stop(message):
    log(f"FAIL, {message}")
    sys.exit(1)


# Pick the pin to move from the table

def table_pin(table, wanted):
    columns = die = units = chosen = None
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
                xs, ys = values[0::2], values[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif fields[0] == "name" and not columns:
                columns = fields
            elif columns and len(fields) == len(columns):
                row = dict(zip(columns, fields))
                names.add(row["name"])
                placed = row["status"] != "UNPLACED" and row["use"] == "SIGNAL"
                if chosen is None and placed and wanted in (None, row["name"]):
                    chosen = row
    if units is None or die is None:
        stop(f"the table {table} has no units or diearea line")
    if chosen is None:
        stop(f"the table {table} has no placed signal pin{' ' + wanted if wanted else ''}")
    return chosen, die, units, len(names)


# Copy the DEF several ways in one pass

def write_copies(source, work, row, die):
    name = row["name"]
    x, y = int(row["x"]), int(row["y"])

    # Pins on the west and east edges move along y, the others along x
    axis = "Y" if x in (die[0], die[2]) else "X"
    paths = {case: os.path.join(work, f"{case}.def") for case in ("moved", "removed", "truncated", "garbled", "empty")}
    outputs = {case: open(path, "w") for case, path in paths.items()}
    step = None
    section = "head"
    inside = False
    placed = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    moved_to = None
    edits = Counter()

    def write(text, cases):
        for case in cases:
            if outputs[case] is not None:
                outputs[case].write(text)

    with open(source) as stream:
        for line in stream:
            stripped = line.strip()
            everyone = [case for case in outputs if outputs[case] is not None]
            if section == "head":
                fields = stripped.split()
                if fields[:1] == ["TRACKS"] and fields[1] == axis and fields[-2:] == [row["layer"], ";"]:
                    step = int(fields[fields.index("STEP") + 1])
                if fields[:1] == ["PINS"]:
                    if step is None:
                        stop(f"no {axis} tracks of {row['layer']} ahead of the PINS section")
                    section = "pins"
                    count = int(fields[1])
                    write(line, ["moved", "truncated", "garbled"])
                    write(f"PINS {count - 1} ;\n", ["removed"])
                    write("PINS 0 ;\n", ["empty"])
                    continue
                write(line, everyone)
                continue
            if section == "pins":
                if stripped.startswith("END PINS"):
                    section = "tail"
                    write(line, everyone)
                    continue
                if stripped.startswith("- "):
                    inside = stripped.split()[1] == name
                    if inside:
                        edits["statement"] += 1
                        outputs["truncated"].close()
                        outputs["truncated"] = None
                if inside:
                    match = placed.search(line)
                    if match:
                        edits["placement"] += 1
                        before = (int(match.group(2)), int(match.group(3)))
                        if before != (x, y):
                            stop(f"{name} is at {before} in the DEF, not at the table's ({x}, {y})")
                        new_x, new_y = (x, y + step) if axis == "Y" else (x + step, y)
                        if not (die[0] <= new_x <= die[2] and die[1] <= new_y <= die[3]):
                            new_x, new_y = (x, y - step) if axis == "Y" else (x - step, y)
                        moved_to = (new_x, new_y)
                        write(line[:match.start()] + f"+ {match.group(1)} ( {new_x} {new_y} )" + line[match.end():],
                              ["moved"])
                        write(line[:match.start()] + f"+ {match.group(1)} ( {x}x {y} )" + line[match.end():],
                              ["garbled"])
                        continue
                    write(line, ["moved", "garbled"])
                    continue
                write(line, ["moved", "removed", "truncated", "garbled"])
                continue
            write(line, everyone)

    for output in outputs.values():
        if output is not None:
            output.close()
    if section != "tail" or edits["statement"] != 1 or edits["placement"] != 1:
        stop(f"could not edit {source}: pin {name} found {edits['statement']} times, "
             f"its placement {edits['placement']} times, PINS section {'read' if section == 'tail' else 'not closed'}")
    return paths, axis, step, moved_to


# Run the comparison and judge its ending

def run_case(case, definition, table, status, expected, work, keep):
    log(f"{case}: comparing {definition}")
    result = subprocess.run([sys.executable, COMPARE, "--def", definition, "--table", table],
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
    if not keep and definition.startswith(work) and os.path.isfile(definition):
        os.remove(definition)


def main():
    parser = argparse.ArgumentParser(description="Show the pin comparison failing on bad copies of a DEF")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF whose pins equal the table")
    parser.add_argument("--table", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--pin", help="pin to move and remove, by default the table's first placed signal pin")
    parser.add_argument("--keep", action="store_true", help="keep the DEF copies")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    row, die, units, pin_count = table_pin(args.table, args.pin)
    name = row["name"]
    log(f"copying {args.def_path} with {name} moved, removed, cut short and garbled, and with no pins")
    paths, axis, step, moved_to = write_copies(args.def_path, args.work, row, die)
    before = f"({int(row['x']) / units:.3f}, {int(row['y']) / units:.3f})"
    after = f"({moved_to[0] / units:.3f}, {moved_to[1] / units:.3f})"
    log(f"{name} on {row['layer']} moves one {axis} track of {step} DEF units, from {before} to {after} um")

    # Bad table: one coordinate that does not read
    bad_table = os.path.join(args.work, "bad_table.tsv")
    with open(args.table) as source, open(bad_table, "w") as target:
        edited = False
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if not edited and fields[0] == name:
                fields[10] += "x"
                line = "\t".join(fields) + "\n"
                edited = True
            target.write(line)

    # Cases that must fail, then the DEF as given, which must pass
    run_case("moved", paths["moved"], args.table, 1,
             [f"moved: {name} from {before} to {after} um", "FAIL, 1 difference "], args.work, args.keep)
    run_case("removed", paths["removed"], args.table, 1,
             [f"missing: {name},", "FAIL, 1 difference "], args.work, args.keep)
    run_case("truncated", paths["truncated"], args.table, 2,
             ["could not run", "the PINS section has no END PINS"], args.work, args.keep)
    run_case("garbled", paths["garbled"], args.table, 2,
             ["could not run", f"'{row['x']}x' is not an integer"], args.work, args.keep)
    run_case("empty", paths["empty"], args.table, 2,
             ["could not run", "the PINS section is empty"], args.work, args.keep)
    run_case("missing_file", os.path.join(args.work, "absent.def"), args.table, 2,
             ["could not run", "no such file"], args.work, args.keep)
    run_case("bad_table", args.def_path, bad_table, 2,
             ["could not run", f"x '{row['x']}x' is not an integer"], args.work, args.keep)
    run_case("unmodified", args.def_path, args.table, 0,
             [f"PASS, {pin_count} pins compared"], args.work, args.keep)
    log(f"PASS, every bad input failed the comparison and {args.def_path} passed")


if __name__ == "__main__":
    main()
