#!/usr/bin/env bash
# Lock-step simulation against release 1.2
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
side=${1:-}
work=${2:-}
shift 2 || true
kit_verilog=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
bench=$repo/tests/lockstep_tb.sv
models=("$repo"/models/sky130_sram_*.v)

fail() {
    echo "lockstep_sim: FAIL, $*"
    exit 1
}

if [[ -z $side || -z $work ]]; then
    fail "usage: $0 release|revision WORK_DIR [+PLUSARG ...]"
fi
if [[ -z ${SIMULATOR:-} ]]; then
    fail "SIMULATOR is not set (run through make, which takes it from the tool settings)"
fi
command -v "${SIMULATOR%% *}" > /dev/null || fail "simulator ${SIMULATOR%% *} not found"

# Read a description's source list
sources() {
    sed -n 's/^ *"\(rtl\/[^"]*\)",\{0,1\}$/\1/p' "$repo/$1"
}

# Choose the second core: release 1.2 itself, or the revision
case $side in
    release) second=design.json ;;
    revision) second=design_lp.json ;;
    *) fail "the side is release or revision, not '$side'" ;;
esac
mapfile -t release_files < <(sources design.json)
mapfile -t second_files < <(sources "$second")
[[ ${#release_files[@]} -gt 0 ]] || fail "no sources in design.json"
[[ ${#second_files[@]} -gt 0 ]] || fail "no sources in $second"
[[ ${release_files[-1]} == rtl/spadebill.sv ]] || fail "design.json does not end on rtl/spadebill.sv"

mkdir -p "$work"
rm -f "$work/FIRST_DIFF.txt"

# Rename release 1.2's top in a build copy
# Every other unit of release 1.2 is shared, and the revision's changed units
# have names of their own, so both tops elaborate side by side.
renamed=$work/spadebill_release_1_2.sv
sed 's/^module spadebill\b/module spadebill_release_1_2/' "$repo/rtl/spadebill.sv" > "$renamed"
[[ $(grep -c '^module spadebill_release_1_2\b' "$renamed") -eq 1 ]] || fail "could not rename the top in $renamed"
[[ $(grep -c '^module ' "$renamed") -eq 1 ]] || fail "rtl/spadebill.sv holds more than one module"

# Gather each file once, release 1.2's units first
declare -A listed=()
design=()
for file in "${release_files[@]:0:${#release_files[@]}-1}" "${second_files[@]}"; do
    [[ -n ${listed[$file]:-} ]] && continue
    listed[$file]=1
    [[ -f $repo/$file ]] || fail "missing source $file"
    design+=("$repo/$file")
done
for file in "$bench" "$kit_verilog/primitives.v" "$kit_verilog/sky130_fd_sc_hd.v" "${models[@]}"; do
    [[ -f $file ]] || fail "missing file $file"
done
echo "lockstep_sim: release 1.2 against the $side side from $second, ${#design[@]} sources"
echo "lockstep_sim: log in $work/run.log"

# Run, showing the bench's progress
status=0
# shellcheck disable=SC2086
$SIMULATOR -DFUNCTIONAL -DUNIT_DELAY= --top lockstep_tb \
    "$kit_verilog/primitives.v" "$kit_verilog/sky130_fd_sc_hd.v" "${models[@]}" \
    "${design[@]}" "$renamed" "$bench" "$@" 2>&1 \
    | tee "$work/run.log" | grep --line-buffered -E '^(lockstep|LOCKSTEP)' || status=${PIPESTATUS[0]}

# Keep the first difference
if grep -q '^LOCKSTEP FAIL at' "$work/run.log"; then
    {
        echo "Lock-step run: release 1.2 against the $side side ($second)"
        echo "Command: $0 $side $work $*"
        echo
        grep -E '^(LOCKSTEP FAIL|lockstep: (seed [0-9]+,|planted|difference|edges|stimulus|last AXI|  ))' "$work/run.log"
    } > "$work/FIRST_DIFF.txt"
    echo "lockstep_sim: first difference in $work/FIRST_DIFF.txt"
fi
if [[ $status -ne 0 ]]; then
    grep -vE '^(lockstep|LOCKSTEP)' "$work/run.log" | tail -n 20
    fail "the simulation ended with status $status"
fi
if grep -q 'LOCKSTEP FAIL' "$work/run.log"; then
    fail "the bench reported a failure"
fi
grep -q '^LOCKSTEP PASS' "$work/run.log" || fail "no pass line in $work/run.log"
echo "lockstep_sim: PASS"
