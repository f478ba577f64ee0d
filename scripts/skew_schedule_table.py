#!/usr/bin/env python3
# Skew schedule table

import argparse
import os
import re
import sys

GROUPS = [
    "F1w", "F2w", "F3w", "F4w",
    "F1r", "F2r", "F3r", "F4r",
    "AE0w", "AO0w", "AE1w", "AO1w",
    "AE0r", "AO0r", "AE1r", "AO1r",
    "loop_even", "loop_odd",
]
GROUP_TITLES = {"loop_even": "loop even", "loop_odd": "loop odd"}

# The six-macro derivative has no F3 or F4 macro, so their groups go
SIXMACRO_GROUPS = [name for name in GROUPS if name not in ("F3w", "F4w", "F3r", "F4r")]

# The specification's limits
OFFSET_LIMIT = 0.15
INSERTION_LIMIT = 3.5
SKEW_LIMIT = 0.6
HOLD_SHARE_LIMIT = 8.0

NUMBER = r"(-?[0-9]+(?:\.[0-9]+)?)"
FIXED_LINES = {
    "Arrivals are midway between the early and late clock arrival at each clock pin. A group",
    "passes when every member lies within the limit of its plan.",
}
HEADER = re.compile(r"Group +Members +Plan +Mean +Earliest +Latest +Limit +Result$")
TITLE = re.compile(r"Skew schedule at (ss|ff), parasitics: (.+)$")
REFERENCE = re.compile(r"Reference: mean clk_core arrival of the unscheduled flip-flops %s ns$" % NUMBER)
GROUP = re.compile(r"(\w+) +([0-9]+) +%s +%s +%s +%s +%s +(pass|FAIL)$" % ((NUMBER,) * 5))
FIGURES = [
    ("insertion", re.compile(r"clk_core insertion delay, latest register +%s ns \(limit %s\)$" % (NUMBER, NUMBER))),
    ("insertion_mean", re.compile(r"clk_core insertion delay, mean of registers +%s ns$" % NUMBER)),
    ("cfg_offset", re.compile(r"clk_cfg mean arrival from the reference +%s ns$" % NUMBER)),
    ("skew", re.compile(r"skew among ([0-9]+) unscheduled flip-flops +%s ns \(limit %s\)$" % (NUMBER, NUMBER))),
    ("cell_area", re.compile(r"standard-cell area +%s um2$" % NUMBER)),
    ("hold_area", re.compile(r"hold buffers, ([0-9]+) instances named hold\* +%s um2$" % NUMBER)),
    ("hold_share", re.compile(r"hold buffers of standard-cell area +%s %% \(limit %s\)$" % (NUMBER, NUMBER))),
]
RESULT = re.compile(r"Result: (PASS|FAIL, ([0-9]+) misses)$")

# Classes of gated flip-flops, which the low-power revision's report adds
CLASSES = ["words", "read_words", "gated"]
CLASS_TITLES = {"memory_words": "memory words", "words": "gated words", "read_words": "read registers",
                "gated": "other gated registers"}
CLASS_INTRO = "Classes of gated flip-flops, offsets from the reference, held by the skew limit below"
CLASS_HEADER = re.compile(r"Class +Members +Mean +Earliest +Latest +Spread$")
CLASS = re.compile(r"(\w+) +([0-9]+) +%s +%s +%s +%s$" % ((NUMBER,) * 4))

# The six-macro derivative's report adds the words of its flip-flop memories
SIXMACRO_CLASSES = ["memory_words"] + CLASSES


def grade_groups(grade):
    return SIXMACRO_GROUPS if grade == "sixmacro" else GROUPS


def grade_classes(grade):
    return SIXMACRO_CLASSES if grade == "sixmacro" else CLASSES


class ReportError(Exception):
    pass


def parse_report(path, corner, grade="90"):
    if not os.path.isfile(path):
        raise ReportError("cannot read %s" % path)
    with open(path) as stream:
        lines = stream.read().splitlines()
    report = {"groups": {}, "failures": []}
    in_failures = False
    classes = grade in ("lp", "sixmacro")
    groups = grade_groups(grade)
    if classes:
        report["classes"] = {}

    for number, line in enumerate(lines, 1):
        where = "%s line %d" % (path, number)
        text = line.rstrip()
        if in_failures and text.startswith("  ") and text.strip():
            report["failures"].append(text.strip())
            continue
        in_failures = False
        if text == "" or text in FIXED_LINES or HEADER.match(text):
            continue

        match = TITLE.match(text)
        if match:
            if match.group(1) != corner:
                raise ReportError("%s: the report is at %s, expected %s" % (where, match.group(1), corner))
            report["parasitics"] = match.group(2)
            continue

        match = REFERENCE.match(text)
        if match:
            report["reference"] = float(match.group(1))
            continue

        if classes and (text == CLASS_INTRO or CLASS_HEADER.match(text)):
            report["class_section"] = True
            continue
        match = CLASS.match(text) if classes else None
        if match:
            name = match.group(1)
            if name not in grade_classes(grade):
                raise ReportError("%s: class %s is not one of the %s" % (
                    where, name, "derivative's" if grade == "sixmacro" else "revision's"))
            if name in report["classes"]:
                raise ReportError("%s: class %s appears twice" % (where, name))
            mean, earliest, latest, spread = (float(match.group(i)) for i in range(3, 7))
            if abs(latest - earliest - spread) > 0.0015:
                raise ReportError("%s: class %s spreads %.3f ns, not %.3f to %.3f" % (
                    where, name, spread, earliest, latest))
            report["classes"][name] = {"members": int(match.group(2)), "mean": mean, "earliest": earliest,
                                       "latest": latest, "spread": spread}
            continue

        match = GROUP.match(text)
        if match:
            name = match.group(1)
            if name not in groups:
                raise ReportError("%s: group %s is not in the schedule" % (where, name))
            if name in report["groups"]:
                raise ReportError("%s: group %s appears twice" % (where, name))
            members = int(match.group(2))
            plan, mean, earliest, latest, limit = (float(match.group(i)) for i in range(3, 8))
            if abs(limit - OFFSET_LIMIT) > 1e-9:
                raise ReportError("%s: group %s is held to %.3f ns, not %.2f ns" % (where, name, limit, OFFSET_LIMIT))
            report["groups"][name] = {
                "members": members, "plan": plan, "mean": mean,
                "earliest": earliest, "latest": latest,
                "worst": max(abs(earliest - plan), abs(latest - plan)),
                "result": match.group(8),
            }
            continue

        for key, pattern in FIGURES:
            match = pattern.match(text)
            if match:
                if key in report:
                    raise ReportError("%s: %s appears twice" % (where, key))
                report[key] = match.groups()
                break
        else:
            match = RESULT.match(text)
            if not match:
                raise ReportError("%s: cannot parse '%s'" % (where, text))
            if "result" in report:
                raise ReportError("%s: a second result" % where)
            report["result"] = "PASS" if match.group(1) == "PASS" else "FAIL"
            in_failures = report["result"] == "FAIL"

    # Check that nothing is missing
    for name in groups:
        if name not in report["groups"]:
            raise ReportError("%s: group %s is missing" % (path, name))
    for key in ["parasitics", "reference", "result"] + [key for key, _ in FIGURES]:
        if key not in report:
            raise ReportError("%s: no line gives %s" % (path, key))
    if classes:
        if "class_section" not in report:
            raise ReportError("%s: no classes of gated flip-flops" % path)
        for name in grade_classes(grade):
            if name not in report["classes"]:
                raise ReportError("%s: class %s is missing" % (path, name))

    # Hold the summary limits to the specification's
    for key, index, limit in (("insertion", 1, INSERTION_LIMIT), ("skew", 2, SKEW_LIMIT),
                              ("hold_share", 1, HOLD_SHARE_LIMIT)):
        if abs(float(report[key][index]) - limit) > 1e-9:
            raise ReportError("%s: %s is held to %s, not %s" % (path, key, report[key][index], limit))
    return report


def parasitics_sentence(ss, ff):
    kinds = [text.split() for text in (ss, ff)]
    if all(len(words) == 2 and words[0] == "extract" for words in kinds):
        return "The parasitics were extracted with the kit's rule files, %s at ss and %s at ff." % (
            os.path.basename(kinds[0][1]), os.path.basename(kinds[1][1]))
    return "The parasitics were taken as '%s' at ss and '%s' at ff." % (ss, ff)


def within(value, limit):
    return "yes" if value <= limit + 1e-9 else "no"


def list_table(title, widths, header, rows):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", "   :widths: %s" % " ".join(map(str, widths)), ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append((("   * - %s" if index == 0 else "     - %s") % cell).rstrip())
    lines.append("")
    return lines


def class_table(ss, ff, grade):
    classes = grade_classes(grade)
    for name in classes:
        if ss["classes"][name]["members"] != ff["classes"][name]["members"]:
            raise ReportError("class %s has %d members at ss and %d at ff" % (
                name, ss["classes"][name]["members"], ff["classes"][name]["members"]))
    if grade == "sixmacro":
        kinds = ("The registers behind the derivative's small clock gates are given as four classes: the words of "
                 "the flip-flop memories F3 and F4, the words of the circular delay lines, their read registers, "
                 "and the other registers behind a gate of 64 registers or fewer that clocks no macro, among them "
                 "the memories' read address and read registers.")
    else:
        kinds = ("The registers behind the revision's small clock gates are given as three classes: the words of "
                 "the circular delay lines, their read registers, and the other registers behind a gate of 64 "
                 "registers or fewer that clocks no macro.")
    lines = [
        "Gated registers",
        "===============",
        "",
        kinds + " They have no planned offset. They are "
        "counted among the flip-flops outside the groups, so the skew limit below holds them with the rest. "
        "Offsets are from the same reference as the groups, the mean with the earliest and latest member in "
        "parentheses, and the spread is the latest less the earliest.",
        "",
    ]
    rows = []
    for name in classes:
        cells = [CLASS_TITLES[name], "{:,}".format(ss["classes"][name]["members"])]
        for report in (ss, ff):
            entry = report["classes"][name]
            cells += ["%.3f (%.3f to %.3f)" % (entry["mean"], entry["earliest"], entry["latest"]),
                      "%.3f" % entry["spread"]]
        rows.append(cells)
    lines += list_table("Offsets of the gated registers (ns)", [18, 8, 22, 8, 22, 8],
                        ["Class", "Members", "Realized at ss", "Spread at ss", "Realized at ff", "Spread at ff"],
                        rows)
    return lines


def write_table(reports, run, commit, grade="90"):
    ss, ff = reports["ss"], reports["ff"]
    groups = grade_groups(grade)

    # Both reports must come from the same layout
    for name in groups:
        if ss["groups"][name]["members"] != ff["groups"][name]["members"]:
            raise ReportError("group %s has %d members at ss and %d at ff" % (
                name, ss["groups"][name]["members"], ff["groups"][name]["members"]))
    for key in ("cell_area", "hold_area", "hold_share"):
        if ss[key] != ff[key]:
            raise ReportError("%s differs between ss and ff" % key)

    if grade == "100":
        title = "Spadebill-SPEC skew schedule, 100 MHz grade"
        level, section, suffix = "spadebill_100", "100 MHz speed grade, Skew schedule of the grade", "-100"
    elif grade == "compact":
        title = "Spadebill-SPEC skew schedule, area-reduced derivative"
        level, section, suffix = ("spadebill_compact", "Area-reduced derivative, Clock tree of the derivative",
                                  "-compact")
    elif grade == "lp":
        title = "Spadebill-SPEC skew schedule, low-power revision"
        level, section, suffix = "spadebill_lp", "Low-power revision, Clock tree of the revision", "-lp"
        report_target = "make GRADE=lp lp-mend-skew-report"
    elif grade == "sixmacro":
        title = "Spadebill-SPEC skew schedule, six-macro derivative"
        level, section, suffix = ("spadebill_sixmacro", "Six-macro derivative, Clock tree of the six-macro derivative",
                                  "-sixmacro")
        report_target = "make GRADE=sixmacro recover-skew-report"
    else:
        title = "Spadebill-SPEC skew schedule"
        level, section, suffix = "spadebill", "Clock tree and skew schedule", ""
    if grade not in ("lp", "sixmacro"):
        report_target = "make skew-report%s" % suffix
    lines = [
        "=" * (len(title) + 1),
        title,
        "=" * (len(title) + 1),
        "",
        "This is the clk_core skew schedule of ``%s`` as built in run %s, at commit %s. "
        "Each group's planned offset, and the reason for it, is given in the specification (%s). "
        "The realized offsets are read from the skew schedule report of the final layout at ss "
        "and at ff (``%s``), and this file is generated from that report by "
        "scripts/skew_schedule_table.py (``make skew-schedule%s RUN=%s COMMIT=%s``), so edit the generator "
        "or the schedule rather than this file." % (level, run, commit, section, report_target, suffix, run, commit),
        "",
        "Offsets are in ns from the mean clk_core arrival of the flip-flops outside the groups, which was "
        "%.3f ns at ss and %.3f ns at ff. An arrival is taken midway between the early and late arrival at "
        "each clock pin. %s"
        % (float(ss["reference"]), float(ff["reference"]), parasitics_sentence(ss["parasitics"], ff["parasitics"])),
        "",
        "Groups",
        "======",
        "",
        "The realized offset is the mean over the group's members, with the earliest and latest member in "
        "parentheses. The limit of %.2f ns applies to every member, so the difference given is that of the "
        "member furthest from its plan." % OFFSET_LIMIT,
        "",
    ]

    rows = []
    for name in groups:
        cells = [GROUP_TITLES.get(name, name), str(ss["groups"][name]["members"])]
        for report in (ss, ff):
            group = report["groups"][name]
            realized = "%.3f" % group["mean"]
            if group["members"] > 1:
                realized += " (%.3f to %.3f)" % (group["earliest"], group["latest"])
            cells += ["%.3f" % group["plan"], realized, "%.3f" % group["worst"]]
        # Take the report's verdict, since its figures are rounded
        passed = all(report["groups"][name]["result"] == "pass" for report in (ss, ff))
        cells += ["%.2f" % OFFSET_LIMIT, "yes" if passed else "no"]
        rows.append(cells)
    lines += list_table(
        "Planned and realized offsets (ns)", [10, 7, 7, 16, 8, 7, 16, 8, 6, 7],
        ["Group", "Members", "Plan at ss", "Realized at ss", "Difference at ss",
         "Plan at ff", "Realized at ff", "Difference at ff", "Limit", "Within"],
        rows)

    if grade in ("lp", "sixmacro"):
        lines += class_table(ss, ff, grade)

    lines += [
        "Tree and hold buffers",
        "=====================",
        "",
    ]
    insertion = [float(report["insertion"][0]) for report in (ss, ff)]
    insertion_mean = [float(report["insertion_mean"][0]) for report in (ss, ff)]
    cfg = [float(report["cfg_offset"][0]) for report in (ss, ff)]
    skew = [float(report["skew"][1]) for report in (ss, ff)]
    flops = "{:,}".format(int(ss["skew"][0]))
    cell_area = float(ss["cell_area"][0])
    hold_count, hold_area = ss["hold_area"][0], float(ss["hold_area"][1])
    share = float(ss["hold_share"][0])
    rows = [
        ["clk_core insertion delay, latest register (ns)", "%.3f" % insertion[0], "%.3f" % insertion[1],
         "%.1f" % INSERTION_LIMIT, within(max(insertion), INSERTION_LIMIT)],
        ["clk_core insertion delay, mean of registers (ns)", "%.3f" % insertion_mean[0], "%.3f" % insertion_mean[1],
         "", ""],
        ["clk_cfg mean arrival from the reference (ns)", "%.3f" % cfg[0], "%.3f" % cfg[1], "", ""],
        ["skew among the %s flip-flops outside the groups (ns)" % flops, "%.3f" % skew[0], "%.3f" % skew[1],
         "%.1f" % SKEW_LIMIT, within(max(skew), SKEW_LIMIT)],
        ["hold buffers of standard-cell area (%)", "%.2f" % share, "%.2f" % share,
         "under %.0f" % HOLD_SHARE_LIMIT, "yes" if share < HOLD_SHARE_LIMIT else "no"],
    ]
    lines += list_table("Clock tree figures", [40, 10, 10, 10, 8],
                        ["Figure", "ss", "ff", "Limit", "Within"], rows)
    lines += [
        "The hold buffers are the %s instances that hold repair named hold*, %s um2 of %s um2 "
        "of standard cells, in which fill, decap, tap and antenna cells are not counted. The skew report's "
        "verdict was %s at ss and %s at ff."
        % (hold_count, "{:,.1f}".format(hold_area), "{:,.1f}".format(cell_area), ss["result"], ff["result"]),
        "",
    ]
    for corner in ("ss", "ff"):
        for failure in reports[corner]["failures"]:
            lines.append("* Miss at %s: %s" % (corner, failure))
    if ss["failures"] or ff["failures"]:
        lines.append("")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the skew schedule table from the skew report.")
    parser.add_argument("--ss", required=True, help="skew report at ss")
    parser.add_argument("--ff", required=True, help="skew report at ff")
    parser.add_argument("--run", required=True, help="run that built the layout")
    parser.add_argument("--commit", required=True, help="commit of the layout")
    parser.add_argument("--output", required=True, help="table to write")
    parser.add_argument("--grade", default="90", choices=("90", "100", "compact", "lp", "sixmacro"), help="speed grade of the layout")
    arguments = parser.parse_args()

    for name in ("run", "commit"):
        if not re.match(r"^[\w.-]+$", getattr(arguments, name)):
            value = getattr(arguments, name)
            print("skew_schedule_table: ERROR --%s '%s' is not a plain name" % (name, value), file=sys.stderr)
            return 2

    try:
        reports = {}
        for corner in ("ss", "ff"):
            path = getattr(arguments, corner)
            print("skew_schedule_table: reading %s at %s" % (path, corner))
            reports[corner] = parse_report(path, corner, arguments.grade)
            print("skew_schedule_table: %d groups, verdict %s" % (len(reports[corner]["groups"]),
                                                                  reports[corner]["result"]))
        text = write_table(reports, arguments.run, arguments.commit, arguments.grade)
    except ReportError as error:
        print("skew_schedule_table: ERROR %s" % error, file=sys.stderr)
        return 2

    with open(arguments.output, "w") as stream:
        stream.write(text)
    print("skew_schedule_table: wrote %s for run %s at %s" % (arguments.output, arguments.run, arguments.commit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
