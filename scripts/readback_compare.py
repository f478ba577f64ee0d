#!/usr/bin/env python3
# Hand-off read-back verdict

import argparse
import hashlib
import math
import re
import sys
from pathlib import Path

# Tolerance on setup and hold slack, model against flat, in ns.
# The models differ from flat timing only where their tables interpolate:
# the output arcs are indexed by load at a few points around the SDC's 10 and
# 20 fF, and the input checks are taken at the ideal boundary slew that both
# runs use. Models that OpenSTA wrote from the routed block's views stayed
# within 5 ps of flat timing at every corner in both modes, so 20 ps leaves
# room for a changed load or table grid, while a model at the wrong corner
# (3 ns at ff) or one that carries part of the derates (100 to 400 ps at the
# inputs) fails.
TOLERANCE = 0.020

CORNERS = {
    "ss_100C_1v60": (100.0, 1.60),
    "tt_025C_1v80": (25.0, 1.80),
    "ff_n40C_1v95": (-40.0, 1.95),
}
MODELS = [("func", "ss_100C_1v60"), ("func", "tt_025C_1v80"), ("func", "ff_n40C_1v95"),
          ("shift", "ss_100C_1v60"), ("shift", "ff_n40C_1v95")]
COMPARED = [("func", "ss_100C_1v60"), ("func", "tt_025C_1v80"), ("func", "ff_n40C_1v95"),
            ("shift", "ss_100C_1v60"), ("shift", "ff_n40C_1v95")]

# Instances that the kit's Liberty has no model for and that have no signal
# pins: fill and tap cells stay black boxes in the flat netlist
PHYSICAL_ONLY = re.compile(r"module (sky130_fd_sc_hd__(fill|tapvpwrvgnd)_\d+) not found")

failures = []


def fail(message):
    failures.append(message)
    print(f"readback: FAIL {message}")


def note(message):
    print(f"readback: {message}")


def read_table(path):
    rows = {}
    if not path.is_file():
        fail(f"no table {path.name}, the session did not finish")
        return rows
    for line in path.read_text().splitlines():
        words = line.split()
        if words:
            rows.setdefault(words[0], []).append(words[1:])
    return rows


def check_log(path, session):
    if not path.is_file():
        fail(f"{session}: no log {path.name}")
        return
    text = path.read_text()
    status = path.with_suffix(".status")
    code = status.read_text().strip() if status.is_file() else "missing"
    if code != "0":
        fail(f"{session}: exit status {code}")
    black_boxes = 0
    messages = {}
    for line in text.splitlines():
        if line.startswith("readback: ERROR"):
            fail(f"{session}: {line[len('readback: ERROR '):]}")
        elif PHYSICAL_ONLY.search(line):
            black_boxes += 1
        else:
            match = re.match(r"((Warning|Error)( \d+)?|\[(WARNING|ERROR) [A-Z]+-\d+\])", line)
            if match:
                # Name the views by file, so that runs on copies elsewhere compare
                line = line.replace(f"{handoff}/", "").replace(f"{arguments.handoff}/", "")
                messages.setdefault(match.group(1), []).append(line.strip())
    for code, lines in messages.items():
        fail(f"{session}: {len(lines)} x {code}, first: {lines[0]}")
    if black_boxes:
        note(f"{session}: {black_boxes} fill and tap masters without timing, as expected")


def value(text):
    return math.inf if text == "INF" else float(text)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    return parser.parse_args()


arguments = parse_arguments()
work = arguments.work
handoff = arguments.handoff

# Each file must match its manifest entry
manifest = {}
for line in (handoff / "MANIFEST.tsv").read_text().splitlines()[1:]:
    fields = line.split("\t")
    if len(fields) >= 3:
        manifest[fields[0]] = fields
    elif line.strip():
        fail(f"MANIFEST.tsv line not understood: {line}")
checked = 0
for path, fields in manifest.items():
    file = handoff / path
    if not file.is_file():
        continue
    digest = hashlib.sha256()
    with open(file, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    if str(file.stat().st_size) != fields[1] or digest.hexdigest() != fields[2]:
        fail(f"{path} differs from its size or sha256 in MANIFEST.tsv")
    checked += 1
note(f"{checked} files checked against MANIFEST.tsv")

# Step 1: every view loaded
print("readback: step 1, loading")
check_log(work / "layout.log", "layout")
layout = read_table(work / "layout.txt")
for mode, corner in MODELS:
    check_log(work / f"model_{mode}_{corner}.log", f"model {mode} {corner}")
for mode, corner in COMPARED:
    check_log(work / f"flat_{mode}_{corner}.log", f"flat {mode} {corner}")

if layout:
    macro_class = layout.get("class", [["none"]])[0][0]
    if macro_class != "BLOCK":
        fail(f"LEF macro spadebill has class {macro_class}, not BLOCK")
    width, height = (float(number) for number in layout.get("size", [["0", "0"]])[0])
    if width <= 0 or height <= 0:
        fail("LEF macro spadebill has no SIZE")
    def_file = handoff / "spadebill.def"
    die = None
    with open(def_file, errors="replace") as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                x0, y0, x1, y1 = (int(number) for number in match.groups())
                die = ((x1 - x0) / units, (y1 - y0) / units)
                break
            if line.startswith("COMPONENTS"):
                break
    if die is None:
        fail("spadebill.def has no DIEAREA before its components")
    elif abs(die[0] - width) > 0.005 or abs(die[1] - height) > 0.005:
        fail(f"LEF SIZE {width} by {height} differs from the DEF die {die[0]} by {die[1]}")
    else:
        note(f"LEF SIZE {width} by {height} um matches the DEF die area")

# Each model's library name and nominal conditions must match its file name
models = {}
for mode, corner in MODELS:
    stem = f"spadebill_{mode}_{corner}"
    table = read_table(work / f"model_{mode}_{corner}.txt")
    models[(mode, corner)] = table
    library = table.get("library", [["none"]])[0][0]
    if library != stem:
        fail(f"{stem}.lib holds library {library}")
    text = (handoff / f"{stem}.lib").read_text(errors="replace")
    temperature, voltage = CORNERS[corner]
    found = {}
    for key in ("nom_temperature", "nom_voltage"):
        match = re.search(rf"\b{key}\s*:\s*(-?[0-9.]+)", text)
        found[key] = float(match.group(1)) if match else None
    if found["nom_temperature"] != temperature or found["nom_voltage"] != voltage:
        fail(f"{stem}.lib is characterized at {found['nom_temperature']} C and {found['nom_voltage']} V, "
             f"not {temperature} C and {voltage} V")
    else:
        note(f"{stem}.lib: library {library}, {temperature} C, {voltage} V")

# Each mode's constraints must name nothing inside the block, or they do not
# read onto a model
for mode in ("func", "shift"):
    text = (handoff / f"spadebill_{mode}.sdc").read_text(errors="replace")
    inside = sorted(set(re.findall(r"\[get_(?:pins|cells|nets)\s+(?:-\S+\s+)*(\{[^}]*\}|[^\s\]]+)", text)))
    inside = [name.strip("{}") for name in inside]
    if inside:
        fail(f"spadebill_{mode}.sdc names {len(inside)} objects inside the block, so it does not read onto "
             f"a model: {' '.join(inside[:4])}{' ...' if len(inside) > 4 else ''}; "
             f"the model runs below take their flat clock latency instead")
    else:
        note(f"spadebill_{mode}.sdc names ports and clocks only")

# Ports that each mode bounds by set_max_delay without clock latency (the
# resets), which must be timed in every run and not drop out of the comparison
bounded_ports = {}
for mode in ("func", "shift"):
    text = (handoff / f"spadebill_{mode}.sdc").read_text(errors="replace").replace("\\\n", " ")
    names = set()
    for line in text.splitlines():
        if not re.match(r"\s*set_max_delay\b", line) or "-ignore_clock_latency" not in line or " -from " not in line:
            continue
        source = re.split(r"\s-(?:to|through|rise_to|fall_to)\b", line.split(" -from ", 1)[1])[0]
        for braced, plain in re.findall(r"get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))", source):
            names.update((braced or plain).split())
    bounded_ports[mode] = sorted(names)
    note(f"spadebill_{mode}.sdc bounds {' '.join(bounded_ports[mode]) or 'no port'} by set_max_delay "
         f"without clock latency")

# Step 2: the same ports everywhere
print("readback: step 2, ports")
flats = {(mode, corner): read_table(work / f"flat_{mode}_{corner}.txt") for mode, corner in COMPARED}
reference_table = flats[("func", "ss_100C_1v60")]
reference = {name: direction for name, direction in reference_table.get("netlist", [])}
if not reference:
    fail("no port list from the netlist's module header")
else:
    note(f"netlist module header: {len(reference)} ports, bus bits expanded")

sources = {}

# The netlist with supplies must have the same ports, and the abstract's supplies
pg_ports = {}
with open(handoff / "spadebill_pg.v", errors="replace") as stream:
    inside = False
    for line in stream:
        if re.match(r"\s*module\s+spadebill\b", line):
            inside = True
            continue
        match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", line)
        if inside and match:
            direction, msb, lsb, name = match.groups()
            if msb is None:
                pg_ports[name] = direction
            else:
                step = -1 if int(msb) >= int(lsb) else 1
                for bit in range(int(msb), int(lsb) + step, step):
                    pg_ports[f"{name}[{bit}]"] = direction
        elif inside and re.match(r"\s*(endmodule|sky130_)", line):
            break
if layout:
    lef_supplies = {name for name, _, use, _ in layout.get("lef", []) if use in ("power", "ground")}
    pg_supplies = set(pg_ports) - set(reference)
    if pg_supplies != lef_supplies:
        fail(f"spadebill_pg.v adds ports {' '.join(sorted(pg_supplies))}, the LEF has supplies {' '.join(sorted(lef_supplies))}")
    else:
        note(f"spadebill_pg.v adds the LEF's supplies {' '.join(sorted(pg_supplies))}")
sources["spadebill_pg.v header"] = {name: direction for name, direction in pg_ports.items()
                                    if name in reference or name not in pg_supplies} if layout else pg_ports

if layout:
    lef_ports = {}
    for name, direction, use, shapes in layout.get("lef", []):
        if use in ("power", "ground"):
            continue
        lef_ports[name] = direction
        if int(shapes) == 0:
            fail(f"LEF pin {name} has no shapes")
    supplies = [name for name, _, use, _ in layout.get("lef", []) if use in ("power", "ground")]
    note(f"LEF supply pins not compared: {' '.join(supplies) or 'none'}")
    sources["LEF"] = lef_ports
for (mode, corner), table in models.items():
    sources[f"spadebill_{mode}_{corner}.lib"] = {name: direction for name, direction in table.get("liberty", [])
                                                 if direction not in ("power", "ground")}
    if (mode, corner) in COMPARED:
        sources[f"SDC of model {mode} {corner}"] = {name: direction for name, direction in table.get("sdc", [])}
for (mode, corner), table in flats.items():
    sources[f"netlist header, flat {mode} {corner}"] = {name: direction for name, direction in table.get("netlist", [])}
    sources[f"SDC of flat {mode} {corner}"] = {name: direction for name, direction in table.get("sdc", [])}

for source, ports in sources.items() if reference else []:
    problems = []
    for name, direction in sorted(reference.items()):
        if name not in ports:
            problems.append(f"port {name} is missing from {source}")
        elif ports[name] != direction:
            problems.append(f"port {name} is {ports[name]} in {source}, {direction} in the netlist")
    for name in sorted(set(ports) - set(reference)):
        problems.append(f"port {name} of {source} is not in the netlist")
    for problem in problems[:10]:
        fail(problem)
    if len(problems) > 10:
        fail(f"{source}: {len(problems) - 10} more port differences")
    if not problems:
        note(f"{source}: {len(ports)} ports agree")

# Step 3: model against flat timing
print("readback: step 3, model against flat timing, tolerance %.0f ps" % (TOLERANCE * 1000))
worst_rows = []
for mode, corner in COMPARED:
    session = f"{mode} {corner}"
    model_rows = {row[0]: row[1:] for row in models[(mode, corner)].get("nominal", [])}
    flat_rows = {row[0]: row[1:] for row in flats[(mode, corner)].get("nominal", [])}
    if not model_rows or not flat_rows:
        fail(f"{session}: no slack table")
        continue
    counts = {"compared": 0, "no path": 0, "clock": 0, "constant": 0, "max_delay": 0}
    untimed = []
    beyond = []
    for name in sorted(flat_rows):
        if name not in model_rows:
            fail(f"{session}: port {name} has no slack in the model run")
            continue
        flat_class, flat_setup, flat_hold = flat_rows[name]
        model_class, model_setup, model_hold = model_rows[name]
        # An unconnected port has no arcs in the model either
        if {flat_class, model_class} == {"unused", "data"}:
            if {flat_setup, flat_hold, model_setup, model_hold} == {"INF"}:
                counts["no path"] += 1
                untimed.append(name)
                continue
        if flat_class != model_class:
            fail(f"{session}: port {name} is {flat_class} in the flat run, {model_class} in the model run")
            continue
        if flat_class == "unused":
            counts["no path"] += 1
            untimed.append(name)
            continue
        if flat_class in ("clock", "constant"):
            counts[flat_class] += 1
            untimed.append(f"{name} ({flat_class})")
            continue
        timed = False
        for check, flat_text, model_text in (("setup", flat_setup, model_setup), ("hold", flat_hold, model_hold)):
            flat_slack, model_slack = value(flat_text), value(model_text)
            if math.isinf(flat_slack) and math.isinf(model_slack):
                continue
            if math.isinf(flat_slack) != math.isinf(model_slack):
                fail(f"{session}: port {name} {check} slack is {flat_text} flat, {model_text} in the model")
                continue
            timed = True
            difference = model_slack - flat_slack
            bounded = flat_class == "max_delay"
            worst_rows.append((abs(difference), session, name, check, flat_slack, model_slack, difference, bounded))
            if abs(difference) > TOLERANCE:
                beyond.append((abs(difference), f"{session}: port {name} {check} slack {model_slack:.3f} "
                               f"in the model, {flat_slack:.3f} flat, {difference * 1000:+.0f} ps"))
        if flat_class == "max_delay":
            counts["max_delay"] += 1
        elif timed:
            counts["compared"] += 1
        else:
            counts["no path"] += 1
            untimed.append(name)
    for name in bounded_ports.get(mode, []):
        if flat_rows.get(name, [""])[0] != "max_delay" or model_rows.get(name, [""])[0] != "max_delay":
            fail(f"{session}: port {name} is bounded by set_max_delay in the constraints, but its setup does "
                 f"not end at that bound in both runs")
    for _, message in sorted(beyond, reverse=True)[:10]:
        fail(message)
    if len(beyond) > 10:
        fail(f"{session}: {len(beyond) - 10} more port checks beyond the tolerance")
    note(f"{session}: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))
    note(f"{session}: untimed in both runs: {' '.join(untimed)}")

print("readback: worst differences, model minus flat (ns)")
print(f"  {'mode corner':22} {'port':18} {'check':6} {'flat':>9} {'model':>9} {'diff':>8}")
for session in [f"{mode} {corner}" for mode, corner in COMPARED]:
    rows = sorted((row for row in worst_rows if row[1] == session and not row[7]), reverse=True)
    for _, _, name, check, flat_slack, model_slack, difference, _ in rows[:3]:
        print(f"  {session:22} {name:18} {check:6} {flat_slack:9.3f} {model_slack:9.3f} {difference:+8.3f}")
print("readback: ports whose worst setup path ends at a set_max_delay bound (the resets), held to the same tolerance")
for row in sorted((row for row in worst_rows if row[7]), key=lambda row: (row[1], row[2])):
    _, session, name, check, flat_slack, model_slack, difference, _ = row
    print(f"  {session:22} {name:18} {check:6} {flat_slack:9.3f} {model_slack:9.3f} {difference:+8.3f}")

# The same comparison with the SDC's derates, which the models do not carry
print("readback: with the SDC's derates, largest model optimism (not judged)")
for mode, corner in COMPARED:
    model_rows = {row[0]: row[1:] for row in models[(mode, corner)].get("derated", [])}
    flat_rows = {row[0]: row[1:] for row in flats[(mode, corner)].get("derated", [])}
    worst = (0.0, "none", "")
    for name, (flat_class, flat_setup, flat_hold) in flat_rows.items():
        if flat_class != "data" or name not in model_rows or model_rows[name][0] != "data":
            continue
        for check, flat_text, model_text in (("setup", flat_setup, model_rows[name][1]),
                                             ("hold", flat_hold, model_rows[name][2])):
            if "INF" in (flat_text, model_text):
                continue
            difference = value(model_text) - value(flat_text)
            if difference > worst[0]:
                worst = (difference, name, check)
    print(f"  {mode} {corner:14} {worst[0] * 1000:+5.0f} ps at {worst[1]} {worst[2]}")

# Step 4: the typical model
print("readback: step 4, typical model")
note("spadebill_func_tt_025C_1v80.lib loaded, its ports agree or are listed above, "
     "and its timing was held to flat func timing at tt with the kit's typical SRAM views")

if failures:
    print(f"readback: FAIL, {len(failures)} problems")
    sys.exit(1)
print("readback: PASS")
