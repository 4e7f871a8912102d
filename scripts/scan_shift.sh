#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "scan_shift: $*" >&2
  echo "METRIC scan_shift none 0 FAIL"
  exit 1
}

[ $# -eq 3 ] || fail "usage: scan_shift.sh NETLIST CHAINS OUTDIR"
netlist=$1
chains=$2
out=$3
[ -s "$netlist" ] || fail "no netlist at $netlist"
[ -s "$chains" ] || fail "no chain description at $chains"
mkdir -p "$out" || fail "cannot make $out"
command -v iverilog >/dev/null && command -v vvp >/dev/null || fail "Icarus Verilog is not installed"

# SCAN FLOPS AGAINST THE DESCRIPTION
# Each line of the description is: chain, scan_in port, scan_out port, flops, inverts (0 or 1).
described=$(awk '!/^#/ && NF { sum += $4 } END { print sum + 0 }' "$chains")
present=$(grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_(R|L|SL)\s' "$netlist")
echo "$present scan flops in the netlist, $described in the chain description"
left_out=$((present > described ? present - described : described - present))
verdict=$([ $left_out -eq 0 ] && echo PASS || echo FAIL)
echo "METRIC scan_flops_not_described $left_out 0 $verdict"
status=$([ $verdict = PASS ] && echo 0 || echo 1)

# SHIFT
models=$("$root/scripts/cell_models.sh" "$out/models") || fail "cannot prepare the models"
if ! iverilog -g2012 -s pfc_scan_tb -o "$out/scan.vvp" "$root/tb/scan/pfc_scan_tb.sv" "$netlist" $models \
    > "$out/compile.log" 2>&1; then
  grep -v 'sorry:' "$out/compile.log" | head -20 >&2
  fail "Icarus cannot compile $netlist; see $out/compile.log"
fi
vvp -n "$out/scan.vvp" +chains="$(readlink -f "$chains")" > "$out/scan.log" 2>&1 || fail "the simulation stopped; see $out/scan.log"
grep -v '^METRIC\|\$finish' "$out/scan.log"

expected=$(awk '!/^#/ && NF' "$chains" | wc -l)
results=$(grep -c '^METRIC scan_chain' "$out/scan.log")
grep '^METRIC scan_chain' "$out/scan.log"
[ "$results" -eq "$expected" ] || fail "$results results for $expected chains"
grep -q '^METRIC scan_chain.* FAIL$' "$out/scan.log" && status=1
exit $status
