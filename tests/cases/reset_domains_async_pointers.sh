#!/usr/bin/env bash
# Reset-domain check on the FIFO with asynchronous pointer resets
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-$repo/build/reset_domains/case}
patch_file=$repo/tests/cases/reset_domains_async_pointers.patch
expected=(u_dump.issue_valid u_dump.header_pending u_dump.issuing u_dump.next_word u_dump.outstanding
    u_rd_fifo.rd_valid u_rd_fifo.rd_last u_rd_fifo.rd_abort u_rd_fifo.rd_data u_rd_fifo.frame_taken_toggle)

fail() {
    echo "reset-domains-case: FAIL, $*"
    exit 1
}

# Copy the RTL and put the asynchronous pointer resets back
rm -rf "$work"
mkdir -p "$work/source"
cp -r "$repo/rtl" "$work/source/rtl"
(cd "$work/source" && patch -s -p1 < "$patch_file") || fail "the patch does not apply to rtl/"
echo "reset-domains-case: asynchronous pointer resets restored in $work/source"

# The check must fail on it
status=0
RESET_DOMAINS_RTL_ROOT=$work/source "$repo/scripts/reset_domains.sh" "$repo/design.json" "$work/plain" \
    > "$work/plain.log" 2>&1 || status=$?
tail -n 1 "$work/plain.log"
[[ $status -eq 1 ]] || fail "the check ended with status $status on the restored RTL, not 1"

# And list every register that samples the flushed pointers
expects=()
for name in "${expected[@]}"; do
    expects+=(--expect "$name")
done
RESET_DOMAINS_RTL_ROOT=$work/source "$repo/scripts/reset_domains.sh" "$repo/design.json" "$work/expect" \
    "${expects[@]}" > "$work/expect.log" 2>&1 || { cat "$work/expect.log"; fail "an expected crossing is missing"; }
grep '^reset_domains: crossing into' "$work/expect.log" | sed 's/^reset_domains: /reset-domains-case: /'
echo "reset-domains-case: PASS, the check lists the ${#expected[@]} registers that sample the flushed pointers"
