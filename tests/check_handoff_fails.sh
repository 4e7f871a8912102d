#!/usr/bin/env bash
# The hand-off check must fail on a LEF pin that the GDS does not have and on slow models given as the fast ones.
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

if make --no-print-directory check-handoff FLOW_RESULTS="$results" HANDOFF_DIR="$bad" > "$bad/check.log" 2>&1; then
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
if ! grep -qE "^RESULT func ss [0-9]+ slacks compared, 0 outside" "$bad/check.log"; then
  echo "FAIL: the hand-off check rejected the good slow func model too"
  status=1
fi
[ $status -eq 0 ] || { grep -E "^(FAIL|RESULT)" "$bad/check.log" | head -20; exit 1; }
grep -E "^RESULT" "$bad/check.log"
echo "PASS: the hand-off check rejects a moved LEF pin and slow models given as the fast ones"
