#!/usr/bin/env bash
# Skew schedule table from bad reports
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
ss=${1:?usage: $0 SS_REPORT FF_REPORT}
ff=${2:?usage: $0 SS_REPORT FF_REPORT}
work=${WORK:-$repo/build/skew_schedule/cases}
generator="$repo/scripts/skew_schedule_table.py"

rm -rf "$work"
mkdir -p "$work"

# Make sure the good pair passes, so that each refusal below is due to its edit
echo "case: the reports as built must give a table"
"$generator" --ss "$ss" --ff "$ff" --run case --commit case --output "$work/good.rst" > "$work/good.log" 2>&1 || {
    cat "$work/good.log"
    echo "case: FAIL, the generator refused the reports as built"
    exit 1
}

# Expect a refusal with its message
expect_refusal() {
    local name=$1 message=$2
    shift 2
    local status=0
    "$generator" "$@" --run case --commit case --output "$work/$name.rst" > "$work/$name.log" 2>&1 || status=$?
    cat "$work/$name.log"
    if [[ $status -eq 0 ]]; then
        echo "case: FAIL, $name gave a table"
        exit 1
    fi
    if [[ -e $work/$name.rst ]]; then
        echo "case: FAIL, $name left a table behind"
        exit 1
    fi
    if ! grep -qF "$message" "$work/$name.log"; then
        echo "case: FAIL, $name was refused without '$message'"
        exit 1
    fi
    echo "case: $name refused"
}

# Drop the AO1w line at ff
grep -v '^AO1w ' "$ff" > "$work/missing_group_ff.rpt"
[[ $(diff "$ff" "$work/missing_group_ff.rpt" | grep -c '^<') -eq 1 ]] || { echo "case: FAIL, no AO1w line removed"; exit 1; }
echo "case: missing_group, AO1w removed from the ff report"
expect_refusal missing_group "group AO1w is missing" --ss "$ss" --ff "$work/missing_group_ff.rpt"

# Spoil one number of F3r at ss
sed 's/^\(F3r  *[0-9][0-9]*  *[-0-9.]*  *\)\([-0-9.]*\)/\1x\2/' "$ss" > "$work/unparsed_line_ss.rpt"
[[ $(diff "$ss" "$work/unparsed_line_ss.rpt" | grep -c '^<') -eq 1 ]] || { echo "case: FAIL, no F3r line spoilt"; exit 1; }
echo "case: unparsed_line, the F3r mean at ss no longer reads as a number"
expect_refusal unparsed_line "cannot parse 'F3r" --ss "$work/unparsed_line_ss.rpt" --ff "$ff"

# Name a report that does not exist
echo "case: missing_file, the ss report is absent"
expect_refusal missing_file "cannot read $work/absent_ss.rpt" --ss "$work/absent_ss.rpt" --ff "$ff"

echo "case: PASS, the generator refused every bad report"
