#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-}
chains=${2:-}
work=${3:-$repo/build/scan/shift}
threads=${THREADS:-4}
seed=${SEED:-1}
verilator=${VERILATOR:-verilator}
kit_verilog=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
bench=$repo/tests/scan_shift_tb.sv
models=("$repo"/models/sky130_sram_*.v)

fail() {
    echo "scan_shift_sim: FAIL, $*"
    exit 1
}

if [[ -z $netlist || -z $chains ]]; then
    fail "usage: $0 NETLIST CHAINS [WORK_DIR]"
fi
for file in "$netlist" "$chains" "$bench" "$kit_verilog/primitives.v" "$kit_verilog/sky130_fd_sc_hd.v" "${models[@]}"; do
    [[ -f $file ]] || fail "missing file $file"
done
command -v "$verilator" > /dev/null || fail "simulator $verilator not found"

# Read the chain lengths
# Every line but comments is "chain position instance cell tree", with the
# positions of each chain's flip-flops counting up from 1 and "-" for a latch.
lengths=$(awk '
    /^#/ || NF == 0 { next }
    NF != 5 || $1 !~ /^[0-9]+$/ || ($2 != "-" && $2 !~ /^[0-9]+$/) {
        printf "unparsed line %d: %s\n", NR, $0; bad = 1; exit
    }
    $2 == "-" { next }
    $2 != count[$1] + 1 {
        printf "chain %s: position %s follows %d at line %d\n", $1, $2, count[$1], NR; bad = 1; exit
    }
    { count[$1] = $2 }
    END {
        if (bad) exit 1
        for (chain = 0; chain < 8; chain++) {
            if (!(chain in count)) { printf "chain %d is missing\n", chain; exit 1 }
            printf "+chain_length%d=%d ", chain, count[chain]
        }
        for (chain in count) if (chain + 0 >= 8) { printf "chain %s is extra\n", chain; exit 1 }
    }' "$chains") || fail "chain file $chains: $lengths"
echo "scan_shift_sim: netlist $netlist"
echo "scan_shift_sim: chains $chains: ${lengths//+chain_length/}"

# Build the bench with the kit's cell models
# The C++ is compiled without optimization: at the default level the netlist
# took four minutes to build, and unoptimized it runs in seconds all the same.
mkdir -p "$work"
echo "scan_shift_sim: building in $work"
if ! "$verilator" --binary --timing -j "$threads" --top-module scan_shift_tb --Mdir "$work/obj" \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        -DFUNCTIONAL -DUNIT_DELAY= --x-assign unique --x-initial unique \
        -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
        "$kit_verilog/primitives.v" "$kit_verilog/sky130_fd_sc_hd.v" "${models[@]}" \
        "$netlist" "$bench" > "$work/build.log" 2>&1; then
    tail -n 30 "$work/build.log"
    fail "the bench did not build (log $work/build.log)"
fi

# Shift the patterns
# Registers start at random values, so nothing before the first full flush is
# judged.
echo "scan_shift_sim: shifting"
status=0
# shellcheck disable=SC2086
"$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" $lengths 2>&1 \
    | tee "$work/run.log" || status=$?
if [[ $status -ne 0 ]]; then
    fail "the simulation ended with status $status"
fi
if grep -q 'SCAN SHIFT FAIL' "$work/run.log"; then
    fail "the bench reported a failure"
fi
grep -q '^SCAN SHIFT PASS$' "$work/run.log" || fail "no pass line in $work/run.log"
echo "scan_shift_sim: PASS"
