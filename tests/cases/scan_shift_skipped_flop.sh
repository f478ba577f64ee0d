#!/usr/bin/env bash
# Scan shift check on a chain that skips one flip-flop
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:?usage: $0 NETLIST CHAINS}
chains=${2:?usage: $0 NETLIST CHAINS}
work=${WORK:-$repo/build/scan/case_skipped_flop}
chain=3

# Pick three flip-flops in a row near the middle of the chain, with no latch
# between them
read -r skipped next < <(awk -v chain=$chain '
    $1 != chain || /^#/ { next }
    { line++; name[line] = $3; position[line] = $2 }
    END {
        for (i = int(line / 2); i < line - 1; i++) {
            if (position[i] != "-" && position[i + 1] != "-" && position[i + 2] != "-") {
                print name[i + 1], name[i + 2]; exit
            }
        }
    }' "$chains" | tr -d '\\')
[[ -n ${next:-} ]] || { echo "case: FAIL, no three flip-flops in a row in chain $chain"; exit 1; }

# Feed the next flip-flop's scan data from what feeds the skipped one
pattern() {
    printf '^ *sky130_fd_sc_hd__sdf[a-z0-9_]* \\\\\\?%s  *(' "$(printf '%s' "$1" | sed 's#[].$*^[\\]#\\&#g')"
}
skipped_pattern=$(pattern "$skipped")
next_pattern=$(pattern "$next")
feed=$(sed -n "/$skipped_pattern/,/);/ s/.*\.SCD(\([^)]*\)).*/\1/p" "$netlist")
[[ -n $feed ]] || { echo "case: FAIL, no SCD found on $skipped"; exit 1; }
mkdir -p "$work"
sed "/$next_pattern/,/);/ s/\.SCD([^)]*)/.SCD($(printf '%s' "$feed" | sed 's#[\\&/]#\\&#g'))/" "$netlist" > "$work/skipped.v"
changed=$(diff "$netlist" "$work/skipped.v" | grep -c '^>' || true)
[[ $changed -eq 1 ]] || { echo "case: FAIL, the edit changed $changed lines"; exit 1; }
echo "case: chain $chain skips $skipped, $next now shifts from $feed"

# The check must fail, and on that chain alone
status=0
"$repo/scripts/scan_shift_sim.sh" "$work/skipped.v" "$chains" "$work/sim" > "$work/check.log" 2>&1 || status=$?
cat "$work/check.log"
if [[ $status -eq 0 ]]; then
    echo "case: FAIL, the scan shift check passed on the edited netlist"
    exit 1
fi
if ! grep -q "^scan shift: chain $chain cycle" "$work/check.log" || grep -q "^scan shift: chain [^$chain] cycle" "$work/check.log"; then
    echo "case: FAIL, the scan shift check did not fail on chain $chain alone"
    exit 1
fi
echo "case: PASS, the scan shift check refused the edited netlist"
