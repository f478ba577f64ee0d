#!/usr/bin/env python3
# clk_cfg alignment window check

import argparse
import math
import os
import sys

COLUMNS = ["mode", "corner", "figure", "check", "slack_ns", "startpoint", "endpoint"]
SLOW = "ss_100C_1v60"
FAST = "ff_n40C_1v95"

# Setup is judged at the slow corner and hold at the fast one, in the
# functional mode. clk_cfg arriving late at the pins comes off the clk_core to
# clk_cfg hold and the clk_cfg to clk_core setup, and arriving early off the
# other two.
CROSSINGS = [
    ("clk_core to clk_cfg", "hold", FAST, "lag"),
    ("clk_cfg to clk_core", "setup", SLOW, "lag"),
    ("clk_cfg to clk_core", "hold", FAST, "lead"),
    ("clk_core to clk_cfg", "setup", SLOW, "lead"),
]


class FiguresError(Exception):
    pass


def log(message):
    print(f"crossing_window: {message}", flush=True)


def read_crossings(path):
    if not os.path.isfile(path):
        raise FiguresError(f"cannot read {path}: no such file")
    wanted = {(figure, check, corner) for figure, check, corner, _ in CROSSINGS}
    rows = {}
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise FiguresError(f"{path}: the first line is not the timing figures' header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise FiguresError(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        key = (row["figure"], row["check"], row["corner"])
        if row["mode"] != "func" or key not in wanted:
            continue
        if key in rows:
            raise FiguresError(f"{path}:{number}: a second row for {row['figure']} {row['check']} at {row['corner']}")
        rows[key] = row
    return rows


def slack_of(row):
    text = row["slack_ns"]
    if text in ("untimed", "unconstrained"):
        return None, text
    try:
        slack = float(text)
    except ValueError:
        return None, f"'{text}', not a slack"
    if not math.isfinite(slack):
        return None, f"'{text}', not a slack"
    if row["startpoint"] in ("", "-") or row["endpoint"] in ("", "-"):
        return None, f"{text} with no start or end point"
    return slack, None


def main():
    parser = argparse.ArgumentParser(description="Hold the clk_core and clk_cfg crossings to the alignment window")
    parser.add_argument("figures", help="timing.tsv of the timing figures")
    parser.add_argument("--window", type=float, default=0.17, help="alignment window in ns (default 0.17)")
    arguments = parser.parse_args()
    window = arguments.window
    if not math.isfinite(window) or window < 0:
        log(f"FAIL, the window {window} ns is not a length")
        return 2

    # Read the four crossing figures
    log(f"{arguments.figures}, window {window:.3f} ns")
    try:
        rows = read_crossings(arguments.figures)
    except (FiguresError, OSError, UnicodeDecodeError) as error:
        log(f"FAIL, {error}")
        return 2

    # Judge each against the window
    short = []
    unread = []
    margin = {"lag": None, "lead": None}
    for figure, check, corner, side in CROSSINGS:
        label = f"{figure} {check} at {corner}"
        row = rows.get((figure, check, corner))
        if row is None:
            log(f"  {label:<42} missing")
            unread.append(f"{label} is missing")
            continue
        slack, text = slack_of(row)
        if slack is None:
            log(f"  {label:<42} {text}")
            unread.append(f"{label} is {text}")
            continue
        verdict = "ok" if slack >= window else f"under {window:.3f}"
        log(f"  {label:<42} {slack:+.3f} ns  {row['startpoint']} -> {row['endpoint']}  {verdict}")
        if slack < window:
            short.append(f"{label} {slack:+.3f} ns ({row['startpoint']} -> {row['endpoint']})")
        if margin[side] is None or slack < margin[side]:
            margin[side] = slack

    # Verdict
    if unread:
        log(f"FAIL, {'; '.join(unread)}")
        return 2
    log(f"clk_cfg may lag clk_core by {margin['lag']:.3f} ns and lead it by {margin['lead']:.3f} ns")
    if short:
        log(f"FAIL, under the {window:.3f} ns window: {'; '.join(short)}")
        return 1
    log(f"PASS, every crossing leaves at least {window:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
