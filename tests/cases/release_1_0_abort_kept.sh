#!/usr/bin/env bash
# Release 1.0's sources with an abort word that is owed for ever
#
# Release 1.0's readout FIFO owes an abort word from the readout reset on and
# clears that debt when the output stage takes the abort word. With the clear
# taken out, the port presents nothing but abort words after every reset. The
# testbench, run on release 1.0's own source list, must fail on that at the
# ports of spadebill, and pass the same run on the sources as they stand.
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-$repo/build/release_1_0_abort_case}
# The runs start inside the work folder, so a relative WORK counts from here
mkdir -p "$work"
work=$(cd "$work" && pwd)
kit_verilog=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
models=("$repo"/models/sky130_sram_*.v)
bench=("$repo/model/spadebill_model.sv" "$repo/tb/spadebill_tb_pkg.sv" "$repo/tb/axil_master.sv"
    "$repo/tb/readout_monitor.sv" "$repo/tb/spadebill_tb.sv")
run_args=(+test=reset_rd +period_ns=11.111)
source_list=$repo/design_1_0.json
fifo=release_1_0/rd_fifo.sv
expected='abort word after 0 words with no reset to explain it'

fail() {
    echo "case: FAIL, $*"
    exit 1
}

[[ -n ${SIMULATOR:-} ]] || fail "SIMULATOR is not set (run through make, which takes it from the tool settings)"
for file in "$kit_verilog/primitives.v" "$kit_verilog/sky130_fd_sc_hd.v" "${models[@]}" "${bench[@]}" \
    "$source_list" "$repo/rtl/$fifo"; do
    [[ -f $file ]] || fail "missing file $file"
done

# Take the design files in the order of release 1.0's source list, which
# must name its own readout FIFO
mapfile -t design < <(sed -n 's/^ *"rtl\/\([^"]*\)",\{0,1\}$/\1/p' "$source_list")
[[ ${#design[@]} -gt 0 ]] || fail "no RTL listed in $source_list"
printf '%s\n' "${design[@]}" | grep -qx "$fifo" || fail "$source_list does not list rtl/$fifo"

# Find the clear of the owed abort word: the only line that clears it
clear_lines=$(grep -n "^ *abort_pending <= 1'b0;$" "$repo/rtl/$fifo" | cut -d: -f1 || true)
[[ $clear_lines =~ ^[0-9]+$ ]] || fail "no single clear of abort_pending found in rtl/$fifo"
sed -n "$((clear_lines - 1))p" "$repo/rtl/$fifo" | grep -q 'else if (take_abort) begin' \
    || fail "the clear of abort_pending at rtl/$fifo:$clear_lines is not under take_abort"
echo "case: abort_pending cleared at rtl/$fifo:$clear_lines"

rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

# Copy the RTL and plant a fault by a one-line edit
prepare() {
    local name=$1 file=$2 edit=$3 changed
    mkdir -p "$work/$name"
    cp -r "$repo/rtl" "$work/$name/rtl"
    [[ -n $file ]] || return 0
    sed -i "$edit" "$work/$name/rtl/$file"
    changed=$(diff "$repo/rtl/$file" "$work/$name/rtl/$file" | grep -c '^>' || true)
    [[ $changed -eq 1 ]] || fail "the $name edit changed $changed lines of $file"
    diff "$repo/rtl/$file" "$work/$name/rtl/$file" | sed -n 's/^> */case: '"$name"' now reads: /p' || true
}

# Run the bench on one copy, leaving its status in status
simulate() {
    local name=$1 files=() file
    for file in "${design[@]}"; do
        files+=("$work/$name/rtl/$file")
    done
    echo "case: $name, ${run_args[*]}, log in $work/$name/run.log"
    status=0
    # shellcheck disable=SC2086
    (cd "$work/$name" && $SIMULATOR -DFUNCTIONAL -DUNIT_DELAY= --top spadebill_tb \
        "$kit_verilog/primitives.v" "$kit_verilog/sky130_fd_sc_hd.v" "${models[@]}" \
        "${files[@]}" "${bench[@]}" "${run_args[@]}") > "$work/$name/run.log" 2>&1 || status=$?
    grep -E '^BENCH (PASS|FAIL)' "$work/$name/run.log" || true
}

# Release 1.0's sources as they stand must pass the run
prepare clean "" ""
simulate clean
[[ $status -eq 0 ]] || { tail -n 20 "$work/clean/run.log"; fail "release 1.0's sources ended with status $status"; }
grep -q '^BENCH PASS$' "$work/clean/run.log" || fail "no pass line in $work/clean/run.log"
! grep -q 'BENCH FAIL' "$work/clean/run.log" || fail "a BENCH FAIL line in $work/clean/run.log"
echo "case: release 1.0's sources passed"

# Leave the owed abort word owed after it is taken
prepare abort_kept "$fifo" "${clear_lines}s/abort_pending <= 1'b0;/;/"
simulate abort_kept
# The bench reports a failure by its BENCH FAIL line and ends the run there
! grep -q '^BENCH PASS$' "$work/abort_kept/run.log" || fail "abort_kept passed: the testbench did not see endless abort words"
first=$(grep -m 1 'BENCH FAIL' "$work/abort_kept/run.log" || true)
if [[ $first != *"$expected"* ]]; then
    tail -n 20 "$work/abort_kept/run.log"
    fail "abort_kept ended with status $status, but not on '$expected'"
fi
echo "case: abort_kept failed (simulator status $status):"
echo "    $first"

echo "case: PASS, the testbench caught the abort word owed for ever on release 1.0's sources, which passed ($((SECONDS - start)) s)"
