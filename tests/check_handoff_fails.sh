#!/usr/bin/env bash
# The hand-off check must fail on a LEF pin that the GDS does not have, on slow models given as the fast ones and
# on an output arc moved by 20 ps.
set -euo pipefail

good=$1
results=$2
bad=$good/fails
rm -rf "$bad"
mkdir -p "$bad/check"

# Views that the faults leave alone, and the block's own timing, which does not depend on the views.
ln -s "$good/pfc.gds" "$bad/pfc.gds"
cp -p "$good/pfc.v" "$good"/pfc_*.lib "$good"/pfc_*.sdc "$bad/"
cp -p "$good"/check/block_*.tsv "$bad/check/" 2>/dev/null || true
tests/cases/handoff_bad_views.sh "$good" "$bad"

if make --no-print-directory check-handoff HANDOFF_RESULTS="$results" HANDOFF_DIR="$bad" > "$bad/check.log" 2>&1; then
  echo "FAIL: the hand-off check passed the bad views"
  exit 1
fi
status=0
if ! grep -q "lnk_req_valid" "$bad/check.log"; then
  echo "FAIL: the hand-off check did not name the moved pin lnk_req_valid"
  status=1
fi
if ! grep -qE "^RESULT func ff [0-9]+ slacks compared, [1-9][0-9]* outside" "$bad/check.log"; then
  echo "FAIL: the hand-off check did not reject the slow models given as the fast ones"
  status=1
fi
# The check names only its first 20 failures, so the moved arc is looked up in its comparison table.
if ! awk -F'\t' '$1 == "lnk_rsp_data[0]" && $2 == "hold" && $5 > 12 { found = 1 } END { exit !found }' \
    "$bad/check/compare_func_ss.tsv"; then
  echo "FAIL: the hand-off check did not reject the lnk_rsp_data[0] arc moved by 20 ps"
  status=1
fi
if ! grep -qE "^RESULT shift ff [0-9]+ slacks compared, 0 outside" "$bad/check.log"; then
  echo "FAIL: the hand-off check rejected the good fast shift model too"
  status=1
fi
[ $status -eq 0 ] || { grep -E "^(FAIL|RESULT)" "$bad/check.log" | head -20; exit 1; }
grep -E "^RESULT" "$bad/check.log"
echo "PASS: the hand-off check rejects a moved LEF pin, slow models given as the fast ones and a moved output arc"
