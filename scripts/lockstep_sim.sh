#!/usr/bin/env bash
# Lock-step simulation against a release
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
    fail "usage: $0 release|revision|sixmacro WORK_DIR [+PLUSARG ...]"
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
# The six-macro derivative goes beside release 4.0 (the revision) instead.
reference=design.json
reference_top=rtl/spadebill.sv
reference_module=spadebill_release_1_2
reference_name="release 1.2"
second_name=revision
case $side in
    release) second=design.json ;;
    revision) second=design_lp.json ;;
    sixmacro)
        second=design_sixmacro.json
        reference=design_lp.json
        reference_top=rtl/lp/spadebill.sv
        reference_module=spadebill_release_4_0
        reference_name="release 4.0"
        second_name="six-macro derivative"
        ;;
    *) fail "the side is release, revision or sixmacro, not '$side'" ;;
esac
mapfile -t release_files < <(sources "$reference")
mapfile -t second_files < <(sources "$second")
[[ ${#release_files[@]} -gt 0 ]] || fail "no sources in $reference"
[[ ${#second_files[@]} -gt 0 ]] || fail "no sources in $second"
[[ ${release_files[-1]} == "$reference_top" ]] || fail "$reference does not end on $reference_top"

mkdir -p "$work"
rm -f "$work/FIRST_DIFF.txt"

# Rename the reference's top in a build copy
# Every other unit of the reference is shared, and the second core's changed
# units have names of their own, so both tops elaborate side by side.
renamed=$work/$reference_module.sv
sed "s/^module spadebill\b/module $reference_module/" "$repo/$reference_top" > "$renamed"
[[ $(grep -c "^module $reference_module\b" "$renamed") -eq 1 ]] || fail "could not rename the top in $renamed"
[[ $(grep -c '^module ' "$renamed") -eq 1 ]] || fail "$reference_top holds more than one module"

# Gather each file once, the reference's units first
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
echo "lockstep_sim: $reference_name against the $side side from $second, ${#design[@]} sources"
echo "lockstep_sim: log in $work/run.log"

# Name the reference and the second core, watch the fine FFTs and start
# the delay words at random
names=()
if [[ $side == sixmacro ]]; then
    names=("-DLOCKSTEP_REFERENCE=$reference_module" "-DLOCKSTEP_REFERENCE_NAME=\"$reference_name\""
           "-DLOCKSTEP_SECOND_NAME=\"$second_name\"" -DLOCKSTEP_FFT_WATCH
           -DLOCKSTEP_RANDOM_DELAY_WORDS)
fi

# Run, showing the bench's progress
status=0
# shellcheck disable=SC2086
$SIMULATOR -DFUNCTIONAL -DUNIT_DELAY= --top lockstep_tb "${names[@]}" \
    "$kit_verilog/primitives.v" "$kit_verilog/sky130_fd_sc_hd.v" "${models[@]}" \
    "${design[@]}" "$renamed" "$bench" "$@" 2>&1 \
    | tee "$work/run.log" | grep --line-buffered -E '^(lockstep|LOCKSTEP)' || status=${PIPESTATUS[0]}

# Keep the first difference
if grep -q '^LOCKSTEP FAIL at' "$work/run.log"; then
    {
        echo "Lock-step run: $reference_name against the $side side ($second)"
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
