#!/usr/bin/env python3
# Layer-by-layer mask comparison

import argparse
import hashlib
import multiprocessing
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from concurrent.futures import ProcessPoolExecutor, as_completed
from pathlib import Path

import klayout.db as db

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
DEFAULT_LAYER_MAPS = [
    f"{FLOW_HOME}/platforms/sky130hd/sky130hd.lyt",
    f"{PDK_ROOT}/sky130A/libs.tech/klayout/tech/sky130A.map",
]
COLUMNS = ["layer", "name", "allowed", "base_shapes", "new_shapes", "xor_polygons", "xor_area_um2",
           "base_texts", "new_texts", "texts_base_only", "texts_new_only", "status"]


class CheckError(Exception):
    pass


def log(message):
    print(f"mask_compare: {message}", flush=True)


# Layer names

def technology_names(path):
    root = ElementTree.parse(path).getroot()
    node = root.find("reader-options/lefdef/layer-map")
    if node is None or not node.text:
        raise CheckError(f"{path} has no LEF/DEF layer map")
    entries = re.findall(r"'\s*([\w$]+)\.(\w+)\s*:\s*(\d+)/(\d+)\s*'", node.text)
    if not entries:
        raise CheckError(f"{path}: no layer in its LEF/DEF layer map")
    return [(int(layer), int(datatype), base, f"{base}.{purpose}") for base, purpose, layer, datatype in entries]


def map_file_names(path):
    entries = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            raise CheckError(f"{path}:{number}: unparsed line '{line.strip()}'")

        # The die area line names a DEF object, not a layer
        if fields[0] == "DIEAREA":
            continue
        if fields[0] == "NAME":
            base, purpose = fields[1].split(",")[0].split("/")
        else:
            base, purpose = fields[0], fields[1].split(",")[0]
        entries.append((int(fields[2]), int(fields[3]), base, f"{base}.{purpose.lower()}"))
    if not entries:
        raise CheckError(f"{path}: no layer in the map")
    return entries


def read_layer_names(paths):
    names = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"cannot read layer map {path}")
        try:
            entries = technology_names(path) if path.endswith(".lyt") else map_file_names(path)
        except (OSError, ElementTree.ParseError, ValueError) as error:
            raise CheckError(f"cannot read layer map {path}: {error}")

        # Keep the first name of each layer, and show where a later map disagrees
        added = 0
        for layer, datatype, base, name in entries:
            known = names.get((layer, datatype))
            if known is None:
                names[(layer, datatype)] = (base, name)
                added += 1
            elif known[0] != base:
                log(f"note: {path} calls {layer}/{datatype} {name}, kept {known[1]}")
        log(f"layer map {path}: {len(entries)} entries, {added} new layers")
    return names


# Layouts

def read_layout(path, top_name):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise CheckError(f"cannot read {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{path} has no cell {top_name}")
    others = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    if others:
        log(f"note: {path} has other top cells, not compared: {' '.join(others[:5])}")
    return layout, top


def placement_key(array):
    trans = array.cplx_trans
    key = (trans.angle, trans.is_mirror(), trans.mag, trans.disp.x, trans.disp.y)
    if array.is_regular_array():
        key += (array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb)
    return key


def placements(key):
    angle, mirror, magnification, x, y = key[:5]
    trans = db.ICplxTrans(magnification, angle, mirror, x, y)
    if len(key) == 5:
        yield trans
        return
    ax, ay, bx, by, na, nb = key[5:]
    for i in range(na):
        for j in range(nb):
            yield db.ICplxTrans(1.0, 0.0, False, i * ax + j * bx, i * ay + j * by) * trans


class Hierarchy:
    def __init__(self, layout, top):
        self.layout = layout
        self.top = top
        self.flat_texts_cache = {}

        # Count the placements of every cell under the top, parents first
        self.count = {top.cell_index(): 1}
        self.instances = {}
        for index in layout.each_cell_top_down():
            if index not in self.count:
                continue
            entries = []
            for instance in layout.cell(index).each_inst():
                array = instance.cell_inst
                child = array.cell_index
                self.count[child] = self.count.get(child, 0) + self.count[index] * array.size()
                entries.append((child, placement_key(array)))
            self.instances[index] = entries

        # Count shapes and texts, flat
        self.shapes = Counter()
        self.texts = Counter()
        self.own_texts = {}
        for index, count in self.count.items():
            cell = layout.cell(index)
            for layer_index in layout.layer_indexes():
                shapes = cell.shapes(layer_index)
                if shapes.is_empty():
                    continue
                texts = [(shape.text_string, shape.text_pos.x, shape.text_pos.y)
                         for shape in shapes.each(db.Shapes.STexts)]
                info = layout.get_info(layer_index)
                key = (info.layer, info.datatype)
                self.shapes[key] += count * (shapes.size() - len(texts))
                self.texts[key] += count * len(texts)
                if texts:
                    self.own_texts[(index, key)] = texts

    # Digest the texts below each cell, None where there are none
    def text_digests(self, key):
        digests = {}
        for index in self.layout.each_cell_bottom_up():
            if index not in self.count:
                continue
            own = sorted(self.own_texts.get((index, key), []))
            children = sorted((digests[child], placement)
                              for child, placement in self.instances[index] if digests.get(child))
            digests[index] = hashlib.sha256(repr((own, children)).encode()).hexdigest() \
                if own or children else None
        return digests

    # Flatten the texts below a cell into its own coordinates
    def flat_texts(self, index, key):
        cached = self.flat_texts_cache.get((index, key))
        if cached is not None:
            return cached
        texts = []
        layer_index = self.layout.find_layer(*key)
        if layer_index is not None:
            shapes = db.RecursiveShapeIterator(self.layout, self.layout.cell(index), layer_index)
            shapes.shape_flags = db.Shapes.STexts
            while not shapes.at_end():
                shape = shapes.shape()
                point = shapes.trans() * db.Point(shape.text_pos)
                texts.append((shape.text_string, point.x, point.y))
                shapes.next()
        self.flat_texts_cache[(index, key)] = texts
        return texts


# Texts only in base and only in new, as multisets of (string, x, y) at the top.
# Flattening every text of both layouts takes minutes for the SRAM macros, so
# placements of equal content at the same place cancel first and only the rest
# is flattened.
def compare_texts(base, new, key):
    digests = [base.text_digests(key), new.text_digests(key)]
    sides = [base, new]

    # Cancel equal placements
    placed = []
    for side, digest in zip(sides, digests):
        placed.append(Counter((digest[child], placement)
                              for child, placement in side.instances[side.top.cell_index()] if digest.get(child)))
    unmatched = [placed[0] - placed[1], placed[1] - placed[0]]

    # Expand the rest, with the top cell's own texts
    flat = []
    for side, digest, rest in zip(sides, digests, unmatched):
        cell_of = {value: index for index, value in digest.items() if value}
        texts = Counter(side.own_texts.get((side.top.cell_index(), key), []))
        for (value, placement), times in rest.items():
            child_texts = side.flat_texts(cell_of[value], key)
            for trans in placements(placement):
                for string, x, y in child_texts:
                    point = trans * db.Point(x, y)
                    texts[(string, point.x, point.y)] += times
        flat.append(texts)
    return sum((flat[0] - flat[1]).values()), sum((flat[1] - flat[0]).values())


# Comparison

# Each layer runs in a forked worker on the layouts read by the parent. The
# hierarchical XOR spends most of its time in the top cell on one thread, so
# the threads go to layers side by side instead.
state = {}


def compare_layer(key):
    started = time.time()
    base, new, dbu = state["base"], state["new"], state["dbu"]
    base_name, name = state["names"].get(key, (None, "unnamed"))
    row = {
        "layer": f"{key[0]}/{key[1]}", "name": name, "allowed": "yes" if base_name in state["allowed"] else "no",
        "base_shapes": base.shapes[key], "new_shapes": new.shapes[key],
        "xor_polygons": 0, "xor_area_um2": 0.0,
        "base_texts": base.texts[key], "new_texts": new.texts[key],
        "texts_base_only": 0, "texts_new_only": 0,
    }

    # XOR of the polygons, hierarchical, then flattened and merged
    if row["base_shapes"] or row["new_shapes"]:
        if "store" not in state:
            state["store"] = db.DeepShapeStore()
            state["store"].threads = 1
        store = state["store"]
        base_region = db.Region(base.top.begin_shapes_rec(base.layout.layer(*key)), store)
        new_region = db.Region(new.top.begin_shapes_rec(new.layout.layer(*key)), store)
        difference = base_region ^ new_region
        if not difference.is_empty():
            difference.flatten()
            difference.merge()
            row["xor_polygons"] = difference.count()
            row["xor_area_um2"] = difference.area() * dbu * dbu

    # Texts as (string, position)
    if row["base_texts"] or row["new_texts"]:
        row["texts_base_only"], row["texts_new_only"] = compare_texts(base, new, key)

    changed = row["xor_polygons"] or row["texts_base_only"] or row["texts_new_only"]
    row["status"] = "same" if not changed else "allowed change" if row["allowed"] == "yes" else "not allowed"
    return row, time.time() - started


def compare(args):
    started = time.time()
    names = read_layer_names(args.layer_map)
    known_bases = {base for base, _ in names.values()}
    unknown = [name for name in args.allow if name not in known_bases]
    if unknown:
        raise CheckError(f"allowed layer names that no map gives: {' '.join(unknown)}")
    allowed = set(args.allow)

    # Read both layouts
    layouts = []
    for role, path in (("base", args.base), ("new", args.new)):
        log(f"reading {role} {path}")
        layouts.append(read_layout(path, args.top))
    (base_layout, base_top), (new_layout, new_top) = layouts
    if abs(base_layout.dbu - new_layout.dbu) > 1e-12:
        raise CheckError(f"database units differ: base {base_layout.dbu} um, new {new_layout.dbu} um")
    dbu = base_layout.dbu

    # Count shapes and texts below the top cells
    base = Hierarchy(base_layout, base_top)
    new = Hierarchy(new_layout, new_top)
    log(f"base has {len(base.count)} cells under {args.top}, {len(base.instances[base_top.cell_index()])} "
        f"placements in it; new has {len(new.count)} and {len(new.instances[new_top.cell_index()])}")
    keys = sorted(key for key in set(base.shapes) | set(new.shapes)
                  if base.shapes[key] + new.shapes[key] + base.texts[key] + new.texts[key] > 0)
    if not keys:
        raise CheckError(f"no shape under {args.top} in either file")
    log(f"{len(keys)} layers to compare in {args.threads} processes, {time.time() - started:.0f} s so far")

    # Give each layout every layer, so that a missing one reads as empty
    for layout in (base_layout, new_layout):
        for key in keys:
            layout.layer(*key)

    # Compare the layers side by side, the largest first
    global state
    state = {"base": base, "new": new, "names": names, "allowed": allowed, "dbu": dbu}
    keys.sort(key=lambda key: -(base.shapes[key] + new.shapes[key]))
    rows = []
    with ProcessPoolExecutor(max_workers=args.threads, mp_context=multiprocessing.get_context("fork")) as pool:
        futures = [pool.submit(compare_layer, key) for key in keys]
        for future in as_completed(futures):
            row, seconds = future.result()
            rows.append(row)
            log(f"{row['layer']:>7} {row['name']:<22} xor {row['xor_polygons']} polygons "
                f"{row['xor_area_um2']:.3f} um2, texts {row['texts_base_only']} only in base "
                f"{row['texts_new_only']} only in new: {row['status']} ({seconds:.1f} s)")
    rows.sort(key=lambda row: tuple(int(number) for number in row["layer"].split("/")))
    return rows, time.time() - started


def print_table(rows):
    widths = {column: max(len(column), *(len(cell(row, column)) for row in rows)) for column in COLUMNS}
    print("  ".join(column.ljust(widths[column]) for column in COLUMNS))
    for row in rows:
        print("  ".join(cell(row, column).ljust(widths[column]) for column in COLUMNS))


def cell(row, column):
    value = row[column]
    return f"{value:.3f}" if isinstance(value, float) else str(value)


def write_report(rows, path):
    temporary = Path(f"{path}.partial")
    with open(temporary, "w") as report:
        report.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            report.write("\t".join(cell(row, column) for column in COLUMNS) + "\n")
    temporary.replace(path)


def describe(row):
    parts = []
    if row["xor_polygons"]:
        parts.append(f"{row['xor_polygons']} polygons, {row['xor_area_um2']:.3f} um2")
    texts = row["texts_base_only"] + row["texts_new_only"]
    if texts:
        parts.append(f"{texts} texts")
    return f"{row['name']} {row['layer']} ({', '.join(parts)})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow", nargs="+", required=True, metavar="NAME")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--layer-map", nargs="+", default=DEFAULT_LAYER_MAPS, metavar="FILE")
    args = parser.parse_args()

    # Remove an old report, so that a run that stops leaves none behind
    Path(args.report).unlink(missing_ok=True)
    try:
        rows, elapsed = compare(args)
    except CheckError as error:
        log(f"FAIL, the comparison could not run: {error}")
        return 2
    except Exception as error:
        log(f"FAIL, the comparison stopped: {type(error).__name__}: {error}")
        return 2

    print_table(rows)
    write_report(rows, args.report)
    main_gb = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 / 1024
    worker_gb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024
    log(f"report {args.report}, {elapsed:.0f} s, peak resident memory {main_gb:.2f} GB in the main process "
        f"and {worker_gb:.2f} GB in the largest worker")

    changed = [row for row in rows if row["status"] != "same"]
    refused = [row for row in rows if row["status"] == "not allowed"]
    accepted = [row for row in changed if row["status"] == "allowed change"]
    if accepted:
        log(f"allowed layers changed: {'; '.join(describe(row) for row in accepted)}")
    if refused:
        log(f"FAIL, {len(changed)} of {len(rows)} layers changed, {len(refused)} of them not allowed: "
            f"{'; '.join(describe(row) for row in refused)}")
        return 1
    if changed:
        log(f"PASS, {len(changed)} of {len(rows)} layers changed, all of them allowed: "
            f"{'; '.join(describe(row) for row in accepted)}")
    else:
        log(f"PASS, no layer changed ({len(rows)} layers compared)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
