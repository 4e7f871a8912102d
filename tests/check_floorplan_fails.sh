#!/usr/bin/env bash
set -euo pipefail

good=$1
work=build/tests/check_floorplan
mkdir -p "$work"

# BAD INPUT
cat > "$work/rotate.tcl" <<'TCL'
read_db $env(PFC_DB)
set bank [[ord::get_db_block] findInst {u_rsp_cdc.g_bank\[3\].u_line.u_macro}]
$bank setPlacementStatus PLACED
$bank setOrient R180
$bank setPlacementStatus LOCKED
write_db $env(PFC_BAD)
TCL
PFC_DB=$good PFC_BAD=$work/rotated.odb openroad -no_splash -exit "$work/rotate.tcl" > "$work/rotate.log" 2>&1

# CHECK
if PFC_DB=$work/rotated.odb openroad -no_splash -exit scripts/check_floorplan.tcl > "$work/check.log" 2>&1; then
  echo "FAIL: check_floorplan passed a rotated macro"
  exit 1
fi
if ! grep -q "FAIL orientation: u_rsp_cdc.g_bank.*3.*u_line.u_macro is R180" "$work/check.log"; then
  echo "FAIL: check_floorplan failed, but not on the rotated macro"
  tail -5 "$work/check.log"
  exit 1
fi
echo "PASS: check_floorplan rejects a rotated macro"
