#!/usr/bin/env bash
# Hand-off views with three faults: the LEF pin of lnk_req_valid one M7 track east of the GDS pin, the slow func
# models delivered as the fast ones, as a session with both corners loaded would write them, and the early arcs of
# lnk_rsp_data[0] in the slow func minimum model 20 ps late, which hides 19 ps of hold at that port.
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

awk '/^ *pin\(/ { pin = ($0 ~ /"lnk_rsp_data\[0\]"/) }
     pin && /cell_(rise|fall)\(/ { delay = 1 }
     pin && /_transition\(/ { delay = 0 }
     pin && delay && /values\("/ {
       split($0, parts, "\"")
       count = split(parts[2], values, ",")
       line = ""
       for (i = 1; i <= count; i++) line = line (i > 1 ? "," : "") sprintf("%.5f", values[i] + 20)
       $0 = parts[1] "\"" line "\"" parts[3]
     }
     { print }' "$good/pfc_func_ss_min.lib" > "$bad/pfc_func_ss_min.lib"
if cmp -s "$good/pfc_func_ss_min.lib" "$bad/pfc_func_ss_min.lib"; then
  echo "handoff_bad_views: lnk_rsp_data[0] not found in the minimum model"
  exit 1
fi
