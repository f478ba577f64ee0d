#!/usr/bin/env bash
# Frame-taken assertions on faulty RTL
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-$repo/build/frame_taken_case}
# The runs start inside the work folder, so a relative WORK counts from here
mkdir -p "$work"
work=$(cd "$work" && pwd)
kit_verilog=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
models=("$repo"/models/sky130_sram_*.v)
bench=("$repo/model/spadebill_model.sv" "$repo/tb/spadebill_tb_pkg.sv" "$repo/tb/axil_master.sv"
    "$repo/tb/readout_monitor.sv" "$repo/tb/spadebill_tb.sv")
run_args=(+test=lost_window +period_ns=11.111)

fail() {
    echo "case: FAIL, $*"
    exit 1
}

[[ -n ${SIMULATOR:-} ]] || fail "SIMULATOR is not set (run through make, which takes it from the tool settings)"
for file in "$kit_verilog/primitives.v" "$kit_verilog/sky130_fd_sc_hd.v" "${models[@]}" "${bench[@]}"; do
    [[ -f $file ]] || fail "missing file $file"
done

# Take the design files in the order of design.json
mapfile -t design < <(sed -n 's/^ *"rtl\/\([^"]*\)",\{0,1\}$/\1/p' "$repo/design.json")
[[ ${#design[@]} -gt 0 ]] || fail "no RTL listed in design.json"

# Find the two assertions in the sources, the toggle one by its reset
toggle_line=$(grep -n 'assert property (@(posedge rd_clk) disable iff (rd_core_rst_n' "$repo/rtl/rd_fifo.sv" | cut -d: -f1 || true)
take_line=$(grep -n '^ *!frame_taken || outstanding);' "$repo/rtl/dump.sv" | cut -d: -f1 || true)
[[ $toggle_line =~ ^[0-9]+$ ]] || fail "no single toggle assertion found in rtl/rd_fifo.sv"
[[ $take_line =~ ^[0-9]+$ ]] || fail "no single take assertion found in rtl/dump.sv"
take_line=$((take_line - 1))
sed -n "${take_line}p" "$repo/rtl/dump.sv" | grep -q 'assert property' \
    || fail "the take assertion in rtl/dump.sv does not start at line $take_line"
toggle_site=rd_fifo.sv:$toggle_line
take_site=dump.sv:$take_line
echo "case: toggle assertion at $toggle_site, take assertion at $take_site"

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

# List the file and line of every failed assertion in a log
assertion_sites() {
    grep -i 'assertion' "$1" | grep -oE '[A-Za-z0-9_]+\.sv:[0-9]+' | sort | uniq -c | sort -rn || true
}

# Require a failed run that names the expected assertion
expect_failure() {
    local name=$1 site=$2 only=$3 sites first others
    [[ $status -ne 0 ]] || fail "$name passed, the assertion at $site did not fire"
    sites=$(assertion_sites "$work/$name/run.log")
    first=$(grep -i 'assertion' "$work/$name/run.log" | grep -m 1 -E "(^|/)$site([^0-9]|$)" || true)
    if [[ -z $first ]]; then
        tail -n 20 "$work/$name/run.log"
        fail "$name ended with status $status, but not on the assertion at $site"
    fi
    echo "case: $name failed with status $status, first at $site:"
    echo "    $first"
    echo "case: $name assertion failures by source line:"
    printf '%s\n' "$sites" | sed 's/^ */    /'
    others=$(printf '%s\n' "$sites" | awk -v site="$site" 'NF == 2 && $2 != site { print $2 }')
    if [[ $only == only && -n $others ]]; then
        fail "$name also fired assertions at ${others//$'\n'/ }"
    fi
}

# The clean RTL must pass with no assertion failure
prepare clean "" ""
simulate clean
[[ $status -eq 0 ]] || { tail -n 20 "$work/clean/run.log"; fail "the clean RTL ended with status $status"; }
grep -q '^BENCH PASS$' "$work/clean/run.log" || fail "no pass line in $work/clean/run.log"
[[ -z $(assertion_sites "$work/clean/run.log") ]] || fail "an assertion failed on the clean RTL"
echo "case: clean RTL passed with no failed assertion"

# Toggle on every word taken, so that it changes on consecutive clk_rd edges
prepare toggle_every_word rd_fifo.sv 's/end else if (taken_last \&\& !rd_in_reset) begin/end else if (taken \&\& !rd_in_reset) begin/'
simulate toggle_every_word
expect_failure toggle_every_word "$toggle_site" any

# Drop the outstanding frame when the dump finishes, before its last word is taken
prepare outstanding_cleared_early dump.sv 's/end else if (lost || frame_taken) begin/end else if (lost || frame_taken || dump_finish) begin/'
simulate outstanding_cleared_early
expect_failure outstanding_cleared_early "$take_site" only

echo "case: PASS, both assertions caught their fault and the clean RTL passed ($((SECONDS - start)) s)"
