#!/usr/bin/env bash
# Hand-off views with two faults: the LEF pin of lnk_req_valid one M7 track east of the GDS pin, and the slow
# func models delivered as the fast ones, as a session with both corners loaded would write them.
set -euo pipefail

good=$1
bad=$2

awk '/^ *PIN lnk_req_valid$/ { pin = 1 }
     pin && $1 == "RECT" && !moved { $2 = sprintf("%.3f", $2 + 0.08); $4 = sprintf("%.3f", $4 + 0.08); moved = 1 }
     /^ *END lnk_req_valid$/ { pin = 0 }
     { print }' "$good/pfc.lef" > "$bad/pfc.lef"
cmp -s "$good/pfc.lef" "$bad/pfc.lef" && { echo "handoff_bad_views: lnk_req_valid not found in the LEF"; exit 1; }

sed 's/^library (pfc_func_ss)/library (pfc_func_ff)/' "$good/pfc_func_ss.lib" > "$bad/pfc_func_ff.lib"
sed 's/^library (pfc_func_ss_min)/library (pfc_func_ff_min)/' "$good/pfc_func_ss_min.lib" > "$bad/pfc_func_ff_min.lib"
