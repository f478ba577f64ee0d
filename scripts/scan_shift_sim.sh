#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-}
chains=${2:-}
work=${3:-$repo/build/scan/shift}
seed=${SEED:-1}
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
if [[ -z ${SIMULATOR:-} ]]; then
    fail "SIMULATOR is not set (run through make, which takes it from the tool settings)"
fi
command -v "${SIMULATOR%% *}" > /dev/null || fail "simulator ${SIMULATOR%% *} not found"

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

# Shift the patterns with the kit's cell models
# Registers start at random values, so nothing before the first full flush is
# judged. The simulator must be an event-driven one: a two-state compiled
# simulator let a flip-flop behind a spare gate take its neighbour's new value
# in the same edge, so that the chain lost a stage.
mkdir -p "$work"
echo "scan_shift_sim: shifting, log in $work/run.log"
status=0
# shellcheck disable=SC2086
$SIMULATOR -DFUNCTIONAL -DUNIT_DELAY= --top scan_shift_tb -initreg random:"$seed" \
    "$kit_verilog/primitives.v" "$kit_verilog/sky130_fd_sc_hd.v" "${models[@]}" \
    "$netlist" "$bench" $lengths > "$work/run.log" 2>&1 || status=$?
grep -E '^(scan shift|SCAN SHIFT)' "$work/run.log" || true
if [[ $status -ne 0 ]]; then
    fail "the simulation ended with status $status"
fi
if grep -q 'SCAN SHIFT FAIL' "$work/run.log"; then
    fail "the bench reported a failure"
fi
grep -q '^SCAN SHIFT PASS$' "$work/run.log" || fail "no pass line in $work/run.log"
echo "scan_shift_sim: PASS"
