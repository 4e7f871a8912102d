#!/usr/bin/env bash
# The ECO planner must plan a good change exactly and refuse or expose bad ones.
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases
nldm=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
liberty=()
for group in SIMPLE_RVT_TT_nldm_211120.lib.gz AO_RVT_TT_nldm_211120.lib.gz OA_RVT_TT_nldm_211120.lib.gz \
    INVBUF_RVT_TT_nldm_220122.lib.gz SEQ_RVT_TT_nldm_220123.lib; do
  liberty+=("$nldm/asap7sc7p5t_$group")
done
scan_map=(DFFHQNx1_ASAP7_75t_L=SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L=SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L=SDFHx3_ASAP7_75t_L)

# TOOLS AND FILES
for tool in python3 yosys yosys-abc timeout; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
python3 -c "import numpy" 2> /dev/null || { echo "FAIL: numpy not found"; exit 1; }
for file in "${liberty[@]}"; do
  [ -r "$file" ] || { echo "FAIL: $file not found"; exit 1; }
done

# numpy would otherwise start a BLAS thread for every core.
export OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

run_planner() {
  local name=$1 new=$2 chains=$3
  mkdir -p "$work/$name"
  timeout 300 python3 scripts/eco_cones.py --routed $cases/eco_routed.txt --new "$new" --liberty "${liberty[@]}" \
    --inserted 'scan_out*' --scan-map "${scan_map[@]}" --chains "$chains" \
    --chains-out "$work/$name/scan_chains.txt" --work "$work/$name" \
    --report "$work/$name/report.txt" --plan "$work/$name/plan.txt" > "$work/$name/log" 2>&1
}

pass() {
  echo "PASS $1: $2"
  passed=$((passed + 1))
}

miss() {
  echo "FAIL $1: $2"
  sed 's/^/    /' "$work/$1/log" | tail -4
  failed=$((failed + 1))
}

listed() {
  sed -n "s/^  $2 //p" "$work/$1/report.txt" | tr '\n' ' ' | sed 's/ $//'
}

# Every source of the wide AND must be an input of a copied cell.
reaches_sources() {
  local net
  for net in 'mask[0]' 'mask[1]' 'mask[2]' 'mask[3]' 'mask[4]' 'mask[5]' 'mask[6]' 'mask[7]' \
      _20_ _21_ _22_ _23_ _24_ _25_ _26_ _27_; do
    grep -qxE "connect eco1_[0-9]+ [A-E] $(printf '%s' "$net" | sed 's/[][]/\\&/g')" "$work/$1/plan.txt" || return 1
  done
}

# The planner's own message, not a crash or a timeout.
refused() {
  local name=$1 status=$2 pattern=$3
  [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && ! grep -q '^Traceback' "$work/$name/log" \
    && grep -qE "^eco_cones: .*$pattern" "$work/$name/log"
}

# GOOD CHANGE
# fire's AND2 becomes an OR2 with the new register limit, loaded from fire and done, on one input.
run_planner good $cases/eco_new_good.v $cases/eco_chains.txt
status=$?
if [ $status -ne 0 ]; then
  miss good "the planner exited $status"
elif [ "$(listed good changed)" != 'fire$_DFF_P_/D' ] || [ "$(listed good new)" != 'limit$_DFF_P_' ]; then
  miss good "changed '$(listed good changed)', new '$(listed good new)'; expected fire\$_DFF_P_/D and limit\$_DFF_P_"
elif ! sed 's/^\(cell [^ ]* [^ ]*\) .*/\1/' "$work/good/plan.txt" | diff -q - $cases/eco_plan_good.txt > /dev/null; then
  sed 's/^\(cell [^ ]* [^ ]*\) .*/\1/' "$work/good/plan.txt" | diff $cases/eco_plan_good.txt - | head -8 >> "$work/good/log"
  miss good "the plan differs from $cases/eco_plan_good.txt"
elif ! grep -qx 'cut points, attempt 1: 1 to prove, 0 not proved' "$work/good/log"; then
  miss good "the one cut on a gate output (hold) was not proved on the first attempt"
elif [ "$(cat "$work/good/scan_chains.txt")" != '0 scan_in[0] scan_out[0] 5 1' ]; then
  miss good "chain description out is '$(cat "$work/good/scan_chains.txt")', expected 5 registers, inverting"
else
  pass good "fire\$_DFF_P_/D changed, limit\$_DFF_P_ new, 4 cells copied and _12_ removed as in $cases/eco_plan_good.txt"
fi

# FALSE CUT
# One input of fire's new OR2 is hold OR a 16-input AND of mixed polarity, which no pattern sets.
run_planner false-cut $cases/eco_new_bad_false_cut.v $cases/eco_chains.txt
status=$?
if [ $status -ne 0 ]; then
  miss false-cut "the planner exited $status"
elif ! grep -qx 'cut points, attempt 1: 1 to prove, 1 not proved' "$work/false-cut/log"; then
  miss false-cut "the cut of hold OR the wide AND at routed net _03_ was not rejected by the proof"
elif ! reaches_sources false-cut; then
  miss false-cut "the copy stops above the 16 sources of the wide AND"
else
  pass false-cut "the false cut at _03_ was rejected and the copy reaches all 16 sources of the wide AND"
fi

# FALSE ENDPOINT
# done's D is fire OR the same wide AND, where the routed block has plain fire.
run_planner false-endpoint $cases/eco_new_bad_false_end.v $cases/eco_chains.txt
status=$?
if refused false-endpoint $status 'done'; then
  pass false-endpoint "the planner refused the unproved endpoint done\$_DFF_P_/D"
elif [ $status -ne 0 ]; then
  miss false-endpoint "the planner exited $status without its own message on done\$_DFF_P_"
elif [ "$(listed false-endpoint changed)" = 'done$_DFF_P_/D' ] && reaches_sources false-endpoint; then
  pass false-endpoint "done\$_DFF_P_/D changed and its copy reaches all 16 sources of the wide AND"
else
  changed=$(listed false-endpoint changed)
  miss false-endpoint "the planner passed, changed endpoints: ${changed:-none}. done\$_DFF_P_/D = fire OR a 16-input AND looks unchanged on the patterns and is never proved"
fi

# LOST REGISTER
run_planner lost $cases/eco_new_bad_lost.v $cases/eco_chains.txt
status=$?
if refused lost $status 'done\$_DFF_P_'; then
  pass lost "$(grep -m1 '^eco_cones: ' "$work/lost/log")"
else
  miss lost "the planner exited $status without its own message on the missing register done\$_DFF_P_"
fi

# CHAIN DESCRIPTIONS
for fault in length inversion; do
  run_planner "chain-$fault" $cases/eco_new_good.v "$cases/eco_chains_bad_$fault.txt"
  status=$?
  if refused "chain-$fault" $status 'chain 0: traced 4 registers, inverting 0; described'; then
    pass "chain-$fault" "$(grep -m1 '^eco_cones: ' "$work/chain-$fault/log")"
  else
    miss "chain-$fault" "the planner exited $status without its own message on chain 0"
  fi
done

echo "eco_cones: $passed passed, $failed failed"
[ $failed -eq 0 ]
