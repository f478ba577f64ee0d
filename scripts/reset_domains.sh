#!/usr/bin/env bash
# Reset-domain check of a design's RTL
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
design=${1:-}
work=${2:-}
shift 2 || true
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v
rtl_root=${RESET_DOMAINS_RTL_ROOT:-$repo}

fail() {
    echo "reset_domains: FAIL, $*"
    exit 1
}

[[ -f $design ]] || fail "missing design description ${design:-(none given)}"
[[ -n $work ]] || fail "no work folder given"
[[ -f $kit ]] || fail "missing the kit's cell interfaces $kit"

# Gather the sources of the design
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design") \
    || fail "cannot read the top of $design"
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
    || fail "cannot read the source list of $design"
sources=()
for file in "${files[@]}"; do
    [[ -f $rtl_root/$file ]] || fail "missing source $rtl_root/$file"
    sources+=("$rtl_root/$file")
done
macros=("$repo"/models/sky130_sram_*.v)
[[ -f ${macros[0]} ]] || fail "no SRAM models in $repo/models"

# Elaborate and flatten
mkdir -p "$work"
sed -e "s|@BLACKBOXES@|$kit ${macros[*]}|" -e "s|@FILES@|${sources[*]}|" -e "s|@TOP@|$top|" -e "s|@OUT@|$work|" \
    "$repo/scripts/reset_domains.ys.in" > "$work/elaborate.ys"
echo "reset_domains: elaborating $top from $design, log in $work/elaborate.log"
yosys -q -l "$work/elaborate.log" -s "$work/elaborate.ys" > /dev/null 2>&1 \
    || { tail -n 20 "$work/elaborate.log"; fail "elaboration of $design failed"; }

# Judge every register
storage=()
for macro in "${macros[@]}"; do
    storage+=(--storage "$(basename "$macro" .v)")
done
python3 "$repo/scripts/reset_domains.py" --flat "$work/flat.json" --hierarchy "$work/hierarchy.json" --top "$top" \
    --constant test_mode --constant scan_en \
    --combinational sky130_fd_sc_hd__mux2_2 --storage sky130_fd_sc_hd__sdlclkp_1 "${storage[@]}" \
    --home clk_core=rst_core_n --home clk_cfg=rst_cfg_n --home clk_rd=rst_rd_n \
    --report "$work/report.txt" "$@"
