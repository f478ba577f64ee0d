#!/usr/bin/env bash
# Capture-mode clock simulation
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
source=${1:-}
plant=${2:-none}
work=${WORK:-$repo/build/scan_clock/run}
kit_verilog=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
bench=$repo/tests/scan_clock_tb.sv
models=("$repo"/models/sky130_sram_*.v)

fail() {
    echo "scan_clock_sim: FAIL, $*"
    exit 1
}

# The four-state simulator comes from the tool settings
if [[ -z ${SIMULATOR:-} ]]; then
    fail "SIMULATOR is not set (run through make, which takes it from the tool settings)"
fi

# Read the design description's source list
[[ -f $source ]] || fail "missing design description ${source:-(none given)}"
mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$source") \
    || fail "cannot read the source list of $source"
[[ ${#design[@]} -gt 0 ]] || fail "no sources in $source"
for index in "${!design[@]}"; do
    design[$index]=$repo/${design[$index]}
    [[ -f ${design[$index]} ]] || fail "missing source ${design[$index]}"
done
for file in "$bench" "$kit_verilog/primitives.v" "$kit_verilog/sky130_fd_sc_hd.v" "${models[@]}"; do
    [[ -f $file ]] || fail "missing file $file"
done

rm -rf "$work"
mkdir -p "$work"

# Find the multiplexer and the top among the sources
mux_index=
top_index=
for index in "${!design[@]}"; do
    grep -q '^module clock_mux ' "${design[$index]}" && mux_index=$index
    grep -q '^module spadebill ' "${design[$index]}" && top_index=$index
done
[[ -n $mux_index ]] || fail "no clock_mux among the sources of $source"
[[ -n $top_index ]] || fail "no spadebill among the sources of $source"

# Plant a multiplexer whose scan_clk input is inverted, in every instance or
# in one. For one instance the top is copied with that instance renamed to a
# copy of the multiplexer.
invert_scan_clock() {
    sed -e "s/^module clock_mux (/module $2 (/" -e 's/\.A1 (scan_clk)/.A1 (~scan_clk)/' \
        "${design[$mux_index]}" > "$1"
    grep -q '\.A1 (~scan_clk)' "$1" && grep -q "^module $2 (" "$1" \
        || fail "the inverted scan_clk did not go into $1"
}

case $plant in
    none)
        ;;
    all)
        invert_scan_clock "$work/clock_mux.sv" clock_mux
        design[$mux_index]=$work/clock_mux.sv
        ;;
    core|cfg|rd)
        invert_scan_clock "$work/clock_mux_inverted.sv" clock_mux_inverted
        sed "s/^\( *\)clock_mux u_clock_mux_$plant (/\1clock_mux_inverted u_clock_mux_$plant (/" \
            "${design[$top_index]}" > "$work/spadebill.sv"
        [[ $(grep -c '^ *clock_mux_inverted u_clock_mux_' "$work/spadebill.sv") -eq 1 ]] \
            || fail "u_clock_mux_$plant was not renamed in the copy of the top"
        design[$top_index]=$work/spadebill.sv
        design+=("$work/clock_mux_inverted.sv")
        ;;
    *)
        fail "usage: $0 DESIGN.json [none|all|core|cfg|rd]"
        ;;
esac

echo "scan_clock_sim: ${#design[@]} sources of $source, scan_clk inverted in: $plant"
echo "scan_clock_sim: log in $work/run.log"

# Run both cores in capture mode
start=$(date +%s)
status=0
# shellcheck disable=SC2086
$SIMULATOR -DFUNCTIONAL -DUNIT_DELAY= --top scan_clock_tb \
    "$kit_verilog/primitives.v" "$kit_verilog/sky130_fd_sc_hd.v" "${models[@]}" \
    "${design[@]}" "$bench" > "$work/run.log" 2>&1 || status=$?
grep -E '^(scan clock|SCAN CLOCK)' "$work/run.log" || true
echo "scan_clock_sim: $(( $(date +%s) - start )) s"
if [[ $status -ne 0 ]]; then
    grep -vE '^(scan clock|SCAN CLOCK)' "$work/run.log" | tail -n 20
    fail "the simulation ended with status $status"
fi
if grep -q 'SCAN CLOCK FAIL' "$work/run.log"; then
    fail "the bench reported a failure"
fi
grep -q '^SCAN CLOCK PASS$' "$work/run.log" || fail "no pass line in $work/run.log"
echo "scan_clock_sim: PASS"
