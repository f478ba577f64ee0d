#!/usr/bin/env bash
# Reset check on RTL that lost the reset of axil_bvalid
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-$repo/build/scan/case_bvalid_reset_lost}

# Patch a copy of the RTL
rm -rf "$work"
mkdir -p "$work"
cp -r "$repo/rtl" "$work/rtl"
patch -s -d "$work/rtl" -p1 < "$repo/tests/cases/reset_xprop_bvalid_reset_lost.patch"
echo "case: axil_bvalid has no reset in $work/rtl"

# The check must fail, and on axil_bvalid
status=0
WORK=$work/sim "$repo/scripts/reset_xprop_sim.sh" rtl "$work/rtl" > "$work/check.log" 2>&1 || status=$?
cat "$work/check.log"
if [[ $status -eq 0 ]]; then
    echo "case: FAIL, the reset check passed on the patched RTL"
    exit 1
fi
if ! grep -q 'axil_bvalid is' "$work/check.log"; then
    echo "case: FAIL, the reset check failed without naming axil_bvalid"
    exit 1
fi
echo "case: PASS, the reset check refused the patched RTL"
