#!/usr/bin/env python3
# Spare cell document

import argparse
import hashlib
import re
import sys

LIST_HEADER = ["instance", "master", "kind", "cluster", "near", "x_um", "y_um", "area_um2"]
TILE_HEADER = ["column", "row", "x_um", "y_um", "logic_cells", "clusters"]
KINDS = {
    "inv": "Inverter",
    "nand2": "NAND2",
    "nor2": "NOR2",
    "a21oi": "AND-OR-invert, 2-1 inputs",
    "o21ai": "OR-AND-invert, 2-1 inputs",
    "a22oi": "AND-OR-invert, 2-2 inputs",
    "mux2": "Multiplexer, 2 inputs",
    "sdfxtp": "Scan flip-flop",
    "sdfrtp": "Scan flip-flop with reset",
    "tie": "Tie cell",
}
# Every spare is one row high
ROW_HEIGHT = 2.72
LIST_NAME = "spare_cells.tsv"

NAME = re.compile(r"spare_(c[0-9]+)_(?:([a-z0-9]+)_([0-9]+)|tie)$")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|FIRM) \( (-?[0-9]+) (-?[0-9]+) \) (F?[NSEW])\b")


class ListError(Exception):
    pass


def read_table(path, header, optional=()):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise ListError("cannot read %s: %s" % (path, error.strerror))
    if lines and lines[0].split("\t") == header + list(optional):
        header = header + list(optional)
    if not lines or lines[0].split("\t") != header:
        raise ListError("%s: the header is not %s" % (path, "\t".join(header)))
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise ListError("%s line %d: %d fields, expected %d" % (path, number, len(fields), len(header)))
        rows.append((number, dict(zip(header, fields))))
    if not rows:
        raise ListError("%s: no entries" % path)
    return rows


def number(path, line, text):
    try:
        return float(text)
    except ValueError:
        raise ListError("%s line %d: %r is not a number" % (path, line, text))


def read_spares(path):
    clusters = {}
    seen = set()
    for line, row in read_table(path, LIST_HEADER, ["drives"]):
        match = NAME.match(row["instance"])
        if not match:
            raise ListError("%s line %d: %s is not a spare name" % (path, line, row["instance"]))
        cluster, kind = match.group(1), match.group(2) or "tie"
        if cluster != row["cluster"] or kind != row["kind"] or kind not in KINDS:
            raise ListError("%s line %d: name, kind and cluster disagree" % (path, line))
        if not row["master"].startswith("sky130_fd_sc_hd__"):
            raise ListError("%s line %d: master %s is not of the cell library" % (path, line, row["master"]))
        if row["instance"] in seen:
            raise ListError("%s line %d: %s is listed twice" % (path, line, row["instance"]))
        seen.add(row["instance"])
        entry = clusters.setdefault(cluster, {"near": row["near"], "cells": []})
        if entry["near"] != row["near"]:
            raise ListError("%s line %d: cluster %s is near two units" % (path, line, cluster))
        entry["cells"].append({
            "instance": row["instance"],
            "drives": [net for net in row.get("drives", "").split(",") if net],
            "kind": kind,
            "master": row["master"],
            "x": number(path, line, row["x_um"]),
            "y": number(path, line, row["y_um"]),
            "area": number(path, line, row["area_um2"]),
        })
    for cluster, entry in clusters.items():
        ties = [cell for cell in entry["cells"] if cell["kind"] == "tie"]
        if len(ties) != 1:
            raise ListError("%s: cluster %s has %d tie cells" % (path, cluster, len(ties)))

    # Every cluster holds the same cells as most of them
    contents = {cluster: tuple(sorted((cell["kind"], cell["master"]) for cell in entry["cells"]))
                for cluster, entry in clusters.items()}
    usual = max(set(contents.values()), key=list(contents.values()).count)
    for cluster in sorted(clusters):
        if len(contents[cluster]) != len(usual):
            raise ListError("%s: cluster %s holds %d cells, the others %d" % (
                path, cluster, len(contents[cluster]), len(usual)))
        if contents[cluster] != usual:
            raise ListError("%s: cluster %s holds other kinds or masters than the others" % (path, cluster))
    return clusters


def read_log(path, stage):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise ListError("cannot read %s: %s" % (path, error.strerror))
    figures = {}
    patterns = {
        "moved": r"^spares: ([0-9]+) existing instances moved$",
        "check": r"^spares: (check_placement passed)$",
        "summary": r"^spares: ([0-9]+) cells in ([0-9]+) clusters, ([0-9.]+) um2, widest cluster ([0-9.]+) um, "
                   r"([0-9.]+) s$",
        "total": r"^spares_trial: done in ([0-9.]+) s$",
    }
    for name, pattern in patterns.items():
        match = re.search(pattern, text, re.MULTILINE)
        if not match and name == "total":
            # Neither the ECO round of a release nor a placement step writes a
            # trial total
            match = re.search(r"^eco: (wrote) .*$", text, re.MULTILINE)
            if not match and stage == "placement":
                continue
        if not match:
            raise ListError("%s: no line matches %s" % (path, pattern))
        figures[name] = match.groups()
    if figures["moved"][0] != "0":
        raise ListError("%s: %s existing instances moved" % (path, figures["moved"][0]))
    held = re.search(r"^spares: clusters held to ([0-9]+)$", text, re.MULTILINE)
    figures["held"] = held.group(1) if held else None
    return figures


def read_placements(path):
    try:
        stream = open(path)
    except OSError as error:
        raise ListError("cannot read %s: %s" % (path, error.strerror))
    units = None
    expected = None
    seen = 0
    placed = {}
    statement = []
    with stream:
        for line in stream:
            if expected is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS ([0-9]+) ;", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"COMPONENTS ([0-9]+) ;", line)
                if match:
                    if not units:
                        raise ListError("%s: no UNITS DISTANCE MICRONS line ahead of the components" % path)
                    expected = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            seen += 1
            fields = text.split()
            if len(fields) < 3 or fields[0] != "-":
                raise ListError("%s: component %d cannot be read: %s" % (path, seen, text[:80]))
            if not fields[1].startswith("spare_"):
                continue
            match = PLACEMENT.search(text)
            location = None
            if match:
                location = (int(match.group(1)) / units, int(match.group(2)) / units)
            placed[fields[1]] = (fields[2], location)
        else:
            if expected is None:
                raise ListError("%s: no COMPONENTS section" % path)
            raise ListError("%s: the file ends inside its components, after %d of %d" % (path, seen, expected))
    if seen != expected:
        raise ListError("%s: %d components, the header gives %d" % (path, seen, expected))
    return placed


def compare_final(clusters, placed, path):
    listed = {cell["instance"]: cell for entry in clusters.values() for cell in entry["cells"]}
    for name in sorted(listed):
        if name not in placed:
            raise ListError("%s: listed spare %s is not in the layout" % (path, name))
        master, location = placed[name]
        if master != listed[name]["master"]:
            raise ListError("%s: %s is a %s, the list gives %s" % (path, name, master, listed[name]["master"]))
        if location is None:
            raise ListError("%s: %s is not placed" % (path, name))
    for name in sorted(placed):
        if name not in listed:
            raise ListError("%s: %s is in the layout but not in the list" % (path, name))
    moves = []
    for cluster in sorted(clusters):
        for cell in clusters[cluster]["cells"]:
            x, y = placed[cell["instance"]][1]
            if abs(x - cell["x"]) > 0.0005 or abs(y - cell["y"]) > 0.0005:
                moves.append((cluster, cell, x, y))
    return moves


def checksum(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_tiles(path):
    tiles = {}
    for line, row in read_table(path, TILE_HEADER):
        try:
            key = (int(row["column"]), int(row["row"]))
            cells, clusters = int(row["logic_cells"]), int(row["clusters"])
        except ValueError:
            raise ListError("%s line %d: column, row and counts must be whole numbers" % (path, line))
        tiles[key] = (number(path, line, row["x_um"]), number(path, line, row["y_um"]), cells, clusters)
    return tiles


def table(title, header, rows, widths=None):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: %s" % " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines.extend("     - %s" % cell for cell in row[1:])
    return lines + [""]


def document(clusters, tiles, figures, options, final):
    cells = [cell for entry in clusters.values() for cell in entry["cells"]]
    area = sum(cell["area"] for cell in cells)
    template = {}
    for cell in cells:
        template.setdefault((cell["kind"], cell["master"]), []).append(cell["area"])
    first = sorted(clusters)[0]
    per_cluster = {}
    for cell in clusters[first]["cells"]:
        per_cluster[cell["kind"]] = per_cluster.get(cell["kind"], 0) + 1
    logic = sum(tile[2] for tile in tiles.values())
    columns = max(key[0] for key in tiles) + 1
    rows = max(key[1] for key in tiles) + 1
    tile_width = tiles.get((1, 0), (0.0,))[0] - tiles.get((0, 0), (0.0,))[0]
    tile_height = tiles.get((0, 1), (0, 0.0))[1] - tiles.get((0, 0), (0, 0.0))[1]

    run = options.run
    placement = options.stage == "placement"
    if options.added_by:
        added_by = options.added_by
    elif placement:
        added_by = "the detailed placement step"
    else:
        added_by = "the ECO round (flow/eco/eco.tcl)" if figures["total"][0] == "wrote" else "flow/eco/spares_trial.tcl"
    if final:
        source = ("Its figures come from run %s, in which %s added the spares to %s. Its locations come from the "
                  "final layout of run %s, whose DEF (MD5 sum %s) holds every spare of the list with its "
                  "master." % (run, added_by, options.database, options.final_run, final["md5"]))
    else:
        source = "Its figures and locations come from run %s, in which %s added the spares to %s." % (
            run, added_by, options.database)
    share = (len(cells), len(clusters), area, 100.0 * len(cells) / logic, "{:,}".format(logic))
    if placement:
        added = (
            "``%s`` carries %d spare cells in %d clusters, %.1f um2 in all, so that a later fix can be made in "
            "the metal and via layers alone. They are added after detailed placement and before the clock tree, "
            "with ``place_spare_cells`` from flow/eco/spares.tcl, and they are %.2f%% of the %s placed standard "
            "cells that the script counts (fill, taps, decap and diodes left out). The scan chains are stitched "
            "by then, so no spare flip-flop is on a chain. Every placement of the grade writes its own list, and "
            "this file is generated again from it." % ((options.design,) + share))
    else:
        added = (
            "``%s`` carries %d spare cells in %d clusters, %.1f um2 in all, so that a later fix can be made "
            "in the metal and via layers alone. They are added by the ECO session of a release after its functional "
            "patch and before its detailed placement, with ``place_spare_cells`` from flow/eco/spares.tcl, and they "
            "are %.2f%% of the %s placed standard cells that the script counts (fill, taps, decap and diodes left "
            "out). A release that adds the spares writes its own list, and this file is generated again from it." % (
                (options.design,) + share))

    out = [
        "=" * (len(options.title) + 1),
        options.title,
        "=" * (len(options.title) + 1),
        "",
        "This file is generated by scripts/spare_list.py from the spare list that flow/eco/spares.tcl writes "
        "(%s and its tile table), so edit the generator or the script rather than this file. %s" % (
            LIST_NAME, source) + (" The metal-only ECO (flow/metal_eco/metal_eco.tcl) writes the list again with "
                                  "the nets that each spare in use drives." if any(cell["drives"] for cell in cells)
                                  else ""),
        "",
        added,
        "",
        "Clusters",
        "========",
        "",
        "Every cluster holds the same gates and one tie cell. Each input of each spare, the clock and reset pins "
        "of the flip-flops included, is held low by the tie cell's LO output on the cluster's own net, and "
        "every output is left open. A spare sdfrtp is therefore held in reset, and its output is 0. The gates "
        "and tie cells are dont_touch, so that timing repair leaves them alone. The flip-flops are not, because "
        "the clock tree builder stops on a dont_touch flip-flop.",
        "",
    ]
    kind_rows = []
    for (kind, master), areas in sorted(template.items(), key=lambda item: list(KINDS).index(item[0][0])):
        kind_rows.append([KINDS[kind], "``%s``" % kind, master, str(per_cluster.get(kind, 0)), str(len(areas)),
                          "%.1f" % sum(areas)])
    out += table("Cells of each cluster", ["Function", "Kind", "Master", "Per cluster", "In all", "Area (um2)"],
                 kind_rows)
    out += table("Names", ["Object", "Name"], [
        ["Spare gate or flip-flop", "``spare_<cluster>_<kind>_<n>``, such as ``spare_%s_nand2_1``" % first],
        ["Tie cell", "``spare_<cluster>_tie``"],
        ["Tie net, on the tie cell's LO output", "``spare_<cluster>_lo``"],
    ])
    out += [
        "The tie cell's HI output is left open. Take a logic 1 from it where a fix needs one.",
        "",
        "Placement",
        "=========",
        "",
        "The core is cut into %d by %d tiles of about %.0f by %.0f um. The clusters are shared among the tiles in "
        "proportion to their placed standard cells, by largest remainder. Each tile also gets at least one "
        "cluster for each anchor that lies in it.%s The anchors are the readout port registers "
        "(``u_rd_fifo.rd_*``), the AXI port registers (``u_cfg_regs.axil_*``), and the densest spot of each "
        "unit's flip-flops, found by instance name. In a tile the clusters go on its anchors first, and the "
        "rest where a k-means over the tile's cells puts them. A cluster is named after the unit with the most "
        "flip-flops within 100 um of it, or after its anchor." % (
            columns, rows, tile_width, tile_height,
            " The count is then held to %s clusters, taken from the tiles with the most clusters beyond their "
            "anchors or given to the largest remainders." % figures["held"] if figures["held"] else ""),
        "",
        "Each cluster takes the nearest window of 27.6 by 27.2 um that lies clear of every placement blockage "
        "and has three times the sites that the cluster needs free. Its cells go into the free gaps there, the "
        "largest first and nearest the window's centre first, with two free sites beside each cell, as the "
        "flow's padding leaves between its own cells. Only the spares are then legalised, with every other "
        "placed cell locked, and the script fails if any existing cell has moved or the placement check fails.",
        "",
        "In run %s no existing cell moved, the placement check passed, and the widest cluster spans %s um. "
        "The script took %s s in the grade's detailed placement step. To try it alone on a routed database, "
        "which it reads with its fill cells removed, run ``SPARES_DB=DATABASE SPARES_OUT=FOLDER $OPENROAD_EXE "
        "-exit -no_init -threads 4 flow/eco/spares_trial.tcl`` with the layout tool that tools/tools.mk names "
        "as ``OPENROAD_EXE``. flow/eco/spares_case.tcl, with ``SPARES_CASE`` set to ``fill``, ``moved`` or "
        "``overlap``, shows the script failing on fill cells left in place, on an existing cell moved by the "
        "legaliser, and on a spare left on top of another cell." % (
            run, figures["summary"][3], figures["summary"][4]) if placement else
        "The trial reads a routed database, removes its fill cells and runs the script, with the layout tool "
        "that tools/tools.mk names as ``OPENROAD_EXE``: ``SPARES_DB=DATABASE SPARES_OUT=FOLDER $OPENROAD_EXE "
        "-exit -no_init -threads 4 flow/eco/spares_trial.tcl``. In run %s no existing cell moved, the "
        "placement check passed, and the widest cluster spans %s um. The script took %s s%s. "
        "flow/eco/spares_case.tcl, with ``SPARES_CASE`` set to ``fill``, ``moved`` or ``overlap``, shows "
        "the script failing on fill cells left in place, on an existing cell moved by the legaliser, and on a "
        "spare left on top of another cell." % (
            run, figures["summary"][3], figures["summary"][4],
            " in the ECO round (``make eco``)" if figures["total"][0] == "wrote"
            else " and the whole trial %s s" % figures["total"][0]),
        "",
    ]
    if final and final["moves"]:
        moves = final["moves"]
        shifts = [max(abs(x - cell["listed"][0]), abs(y - cell["listed"][1])) for _, cell, x, y in moves]
        out += [
            "The spares are not fixed in place, so the flow's later legalisation and repair can shift them as they "
            "shift any other cell. In the final layout %d spares of %d clusters lie elsewhere than the list gives, "
            "by at most %.1f um in x or y (table below). Every location in this file is the final layout's." % (
                len(moves), len({cluster for cluster, _, _, _ in moves}), max(shifts)),
            "",
        ]
        out += table("Spares moved after the list was written", ["Cell", "Listed x, y (um)", "Final x, y (um)"], [
            ["``%s``" % cell["instance"], "%.2f, %.2f" % cell["listed"], "%.2f, %.2f" % (x, y)]
            for _, cell, x, y in moves])
    elif final:
        out += [
            "In the final layout every spare lies where the list gives it.",
            "",
        ]
    grid_rows = []
    for row in reversed(range(rows)):
        line = ["%d (y from %.0f)" % (row, tiles.get((0, row), (0, 0.0))[1])]
        for column in range(columns):
            tile = tiles.get((column, row))
            line.append("{:,} / {}".format(tile[2], tile[3]) if tile else "")
        grid_rows.append(line)
    header = ["Tile row"] + ["%d (x from %.0f)" % (column, tiles.get((column, 0), (0.0,))[0])
                             for column in range(columns)]
    out += table("Logic cells and clusters by tile (um), north at the top", header, grid_rows)
    out += [
        "Using a spare gate",
        "==================",
        "",
        "To use a spare gate in a metal-only fix, take it from the cluster nearest the logic that you change "
        "(table below, or the cluster labels in the layout picture of a release with spares) and work on the "
        "routed database of the release:",
        "",
        "#. Clear its dont_touch (``$inst setDoNotTouch 0``). The database refuses to reconnect a pin of a "
        "dont_touch instance.",
        "#. Cut each input that the fix uses from ``spare_<cluster>_lo`` and connect it to its new net, and "
        "connect the output to its loads. Inputs that the function does not need stay on the tie net, at 0, "
        "and an input that must be 1 goes to the tie cell's HI output.",
        "#. Destroy the wires of every net whose pins changed, the tie net included, and route them again "
        "incrementally: ``global_route -start_incremental``, the edits, ``odb::dbWire_destroy`` on each such "
        "net, ``global_route -end_incremental`` and ``detailed_route``. No cell moves, so only the metal and "
        "via masks change, though the router may also move wires of neighbouring nets.",
        "#. Repeat the antenna repair and the sign-off checks on the result as for any release.",
        "",
        "Using a spare flip-flop",
        "=======================",
        "",
        "A spare flip-flop is clocked from the nearest leaf net of its clock's tree. Cut CLK from the tie net "
        "and connect it to a leaf net that the tree's last buffer drives and that already clocks flip-flops of "
        "the same clock within about 50 um of the cluster. Its arrival is then that of those flip-flops, which "
        "keeps the skew and hold of the new paths near those of its neighbours. The extra wire and pin load "
        "delay that leaf a little, so time setup and hold at ss and ff afterwards. Connect D and Q as the fix "
        "needs. The RESET_B pin of an sdfrtp goes to the synchronized reset of its clock domain, the net that "
        "resets the flip-flops beside it, or to the tie cell's HI output if the register needs no reset.",
        "",
        "The scan-enable (SCE) and scan-data (SCD) pins are tied low. Used as it is, a spare flip-flop therefore "
        "stays out of the scan chains. It captures D in shift mode too, and its faults are not tested by scan. "
        "To put it into a chain, cut one link of the chain, from a flip-flop's Q (or a lockup latch) to the "
        "next one's SCD, route the link's source to the spare's SCD and the spare's Q to that next SCD, and "
        "connect SCE to the scan-enable net of its neighbours. Choose a link between two flip-flops of the "
        "spare's own clock tree, so that no lockup latch is needed. The chain is then one flip-flop longer, so the scan shift test, which flushes every "
        "chain in simulation of the final netlist, must expect the new length, and so must the chain table in the Spadebill-SPEC "
        "integration notes (Scan).",
        "",
    ]
    used = [(cluster, cell) for cluster in sorted(clusters) for cell in clusters[cluster]["cells"] if cell["drives"]]
    if used:
        out += [
            "Spares in use",
            "=============",
            "",
            "%d spares of this list drive logic now, each listed with the nets on its outputs. %s They keep "
            "their names and stay in the list. A spare flip-flop that is freed by a fix would join the list "
            "under its own name." % (len(used), options.used_note),
            "",
        ]
        out += table("Spares in use", ["Cell", "Cluster", "Master", "Drives"], [
            ["``%s``" % cell["instance"], cluster, cell["master"],
             ", ".join("``%s``" % net for net in cell["drives"])] for cluster, cell in used])
    out += [
        "Cluster list",
        "============",
        "",
        "Locations are the centre of the cluster's cells in um from the block origin%s, and the extent is the "
        "width and height of the box round them." % (" in the final layout" if final else ""),
        "",
    ]
    cluster_rows = []
    for cluster in sorted(clusters):
        entry = clusters[cluster]
        xs = [cell["x"] for cell in entry["cells"]]
        ys = [cell["y"] for cell in entry["cells"]]
        right = max(cell["x"] + cell["area"] / ROW_HEIGHT for cell in entry["cells"])
        top = max(ys) + ROW_HEIGHT
        cluster_rows.append([
            cluster,
            entry["near"],
            "%.1f, %.1f" % ((min(xs) + right) / 2, (min(ys) + top) / 2),
            "%.1f x %.1f" % (right - min(xs), top - min(ys)),
            str(len(entry["cells"])),
            "``spare_%s_lo``" % cluster,
        ])
    out += table("Spare clusters", ["Cluster", "Near", "Location x, y (um)", "Extent (um)", "Cells", "Tie net"],
                 cluster_rows, [8, 26, 18, 14, 6, 18])
    if options.make_target:
        out += [
            "Regenerate this file after a new placement or route of the grade with:",
            "",
            ".. code-block:: sh",
            "",
            "   make %s RUN=PLACEMENT_RUN FINAL_RUN=FINAL_RUN" % options.make_target,
            "",
        ]
    else:
        out += [
            "Regenerate this file from a new spare list with:",
            "",
            ".. code-block:: sh",
            "",
            "   scripts/spare_list.py --list LIST.tsv --tiles LIST_tiles.tsv --log LOG --run RUN \\",
            "       --database 'the routed database of release 1.0' --output doc/spare_cells.rst",
            "",
        ]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Write the spare cell document from the spare list")
    parser.add_argument("--list", required=True, help="spare list written by flow/eco/spares.tcl")
    parser.add_argument("--tiles", required=True, help="tile table written beside it")
    parser.add_argument("--log", required=True, help="log of the run that wrote the list")
    parser.add_argument("--run", required=True, help="name of the run that wrote the list")
    parser.add_argument("--database", required=True, help="the database that the run read, in words")
    parser.add_argument("--stage", choices=["eco", "placement"], default="eco",
                        help="the spares were added by a release's ECO round or at detailed placement")
    parser.add_argument("--added-by", help="the step that added the spares, in words")
    parser.add_argument("--title", default="Spadebill-SPEC spare cells", help="document title")
    parser.add_argument("--design", default="spadebill", help="design or grade name")
    parser.add_argument("--used-note", default="", help="sentence on the fix that uses spares")
    parser.add_argument("--final-def", help="final layout, which must hold every listed spare")
    parser.add_argument("--final-run", help="name of the run of the final layout")
    parser.add_argument("--allow-moved", action="store_true",
                        help="document the final locations of spares that moved after the list was written")
    parser.add_argument("--make-target", help="make target that regenerates the document")
    parser.add_argument("--output", required=True, help="document to write")
    args = parser.parse_args()
    if args.final_def and not args.final_run:
        parser.error("--final-def needs --final-run")
    try:
        clusters = read_spares(args.list)
        tiles = read_tiles(args.tiles)
        figures = read_log(args.log, args.stage)
    except ListError as error:
        print("spare_list: ERROR %s" % error, file=sys.stderr)
        return 1
    cells = sum(len(entry["cells"]) for entry in clusters.values())
    print("spare_list: %d spares in %d clusters in %s" % (cells, len(clusters), args.list))
    planned = sum(tile[3] for tile in tiles.values())
    if planned != len(clusters):
        print("spare_list: ERROR the tiles plan %d clusters and the list holds %d" % (planned, len(clusters)),
              file=sys.stderr)
        return 1
    if figures["summary"][:2] != (str(cells), str(len(clusters))):
        print("spare_list: ERROR the log counts %s cells in %s clusters and the list %d in %d" % (
            figures["summary"][0], figures["summary"][1], cells, len(clusters)), file=sys.stderr)
        return 1
    area = sum(cell["area"] for entry in clusters.values() for cell in entry["cells"])
    if figures["summary"][2] != "%.1f" % area:
        print("spare_list: ERROR the log gives %s um2 of spares and the list %.1f" % (figures["summary"][2], area),
              file=sys.stderr)
        return 1

    # Hold the list to the final layout, which is what ships
    final = None
    if args.final_def:
        print("spare_list: reading %s" % args.final_def)
        try:
            placed = read_placements(args.final_def)
            moves = compare_final(clusters, placed, args.final_def)
        except ListError as error:
            print("spare_list: ERROR %s" % error, file=sys.stderr)
            return 1
        print("spare_list: all %d spares are in the final layout with their masters, %d of them moved" % (
            cells, len(moves)))
        for _, cell, x, y in moves:
            print("spare_list:   %-22s listed at (%.3f, %.3f), placed at (%.3f, %.3f)" % (
                cell["instance"], cell["x"], cell["y"], x, y))
        if moves and not args.allow_moved:
            print("spare_list: ERROR %d spares are not where the list places them" % len(moves), file=sys.stderr)
            return 1
        for _, cell, x, y in moves:
            cell["listed"] = (cell["x"], cell["y"])
            cell["x"], cell["y"] = x, y
        final = {"md5": checksum(args.final_def), "moves": moves}

    content = document(clusters, tiles, figures, args, final)
    with open(args.output, "w") as stream:
        stream.write(content)
    print("spare_list: %d clusters, %d cells, wrote %s" % (len(clusters), cells, args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
