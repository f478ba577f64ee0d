#!/usr/bin/env bash
# Four-state reset simulation
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
kind=${1:-}
source=${2:-}
work=${WORK:-$repo/build/scan/xprop_$kind}
kit_verilog=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
bench=$repo/tests/reset_xprop_tb.sv
models=("$repo"/models/sky130_sram_*.v)

fail() {
    echo "reset_xprop_sim: FAIL, $*"
    exit 1
}

# The four-state simulator comes from the tool settings
if [[ -z ${SIMULATOR:-} ]]; then
    fail "SIMULATOR is not set (run through make, which takes it from the tool settings)"
fi

# Gather the design: the RTL with the kit cells that it places, or a netlist
case $kind in
    rtl)
        source=${source:-$repo/rtl}
        [[ -d $source ]] || fail "missing RTL folder $source"
        shopt -s nullglob
        packages=("$source"/*_pkg.sv)
        design=("${packages[@]}")
        for file in "$source"/*.sv; do
            [[ $file == *_pkg.sv ]] || design+=("$file")
        done
        shopt -u nullglob
        [[ ${#design[@]} -gt 0 ]] || fail "no RTL in $source"
        ;;
    design)
        [[ -f $source ]] || fail "missing design description ${source:-(none given)}"
        mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$source") \
            || fail "cannot read the source list of $source"
        [[ ${#design[@]} -gt 0 ]] || fail "no sources in $source"
        for index in "${!design[@]}"; do
            design[$index]=$repo/${design[$index]}
            [[ -f ${design[$index]} ]] || fail "missing source ${design[$index]}"
        done
        ;;
    netlist)
        [[ -n $source ]] || fail "usage: $0 netlist NETLIST"
        [[ -f $source ]] || fail "missing netlist $source"
        design=("$source")
        ;;
    *)
        fail "usage: $0 rtl [RTL_FOLDER] | design DESIGN.json | netlist NETLIST"
        ;;
esac
for file in "$bench" "$kit_verilog/primitives.v" "$kit_verilog/sky130_fd_sc_hd.v" "${models[@]}"; do
    [[ -f $file ]] || fail "missing file $file"
done

mkdir -p "$work"
echo "reset_xprop_sim: $kind from $source, ${#design[@]} files"
echo "reset_xprop_sim: log in $work/run.log"

# Run from unknown register and memory contents
# The kit's functional cell models have no timing, so every register of a
# netlist starts at X as the RTL's do.
status=0
# shellcheck disable=SC2086
$SIMULATOR -DFUNCTIONAL -DUNIT_DELAY= --top reset_xprop_tb \
    "$kit_verilog/primitives.v" "$kit_verilog/sky130_fd_sc_hd.v" "${models[@]}" \
    "${design[@]}" "$bench" > "$work/run.log" 2>&1 || status=$?
grep -E '^(reset xprop|RESET XPROP)' "$work/run.log" || true
if [[ $status -ne 0 ]]; then
    grep -vE '^(reset xprop|RESET XPROP)' "$work/run.log" | tail -n 20
    fail "the simulation ended with status $status"
fi
if grep -q 'RESET XPROP FAIL' "$work/run.log"; then
    fail "the bench reported a failure"
fi
grep -q '^RESET XPROP PASS$' "$work/run.log" || fail "no pass line in $work/run.log"
echo "reset_xprop_sim: PASS"
