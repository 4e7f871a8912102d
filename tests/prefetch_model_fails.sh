#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

bad=tests/cases/prefetch_model_bad.txt
work=${WORK:-build/tests/prefetch_model}
threads=${THREADS:-2}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# MODEL CHECK
if python3 model/prefetch.py tests/cases/prefetch_trace.hex --offset-trace tests/cases/prefetch_offset_trace.hex \
    --check "$bad" > "$work/model.log" 2>&1; then
  echo "FAIL: model/prefetch.py accepted $bad"
  exit 1
fi
if ! grep -q "degree after policy window 5 is 8, the model gives 16" "$work/model.log" \
    || ! grep -q "learned offset is 6, the model gives 3" "$work/model.log"; then
  echo "FAIL: model/prefetch.py rejected $bad, but not on the degree of policy window 5 and the learned offset"
  tail -5 "$work/model.log"
  exit 1
fi

# TESTBENCH COMPARISON
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j "$threads" \
  --top-module pfc_tb --Mdir "$work/obj" -o bench -Itb sram/*.v \
  -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  $rtl tb/pfc_tb.sv > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }
# The bench's own run against the bad figures must fail, and on both named checks. The prefetch phase alone
# from power-up takes another action than the model after policy window 7, so the run is the bench's spp run.
"$work/obj/bench" +test=spp +prefetch_model="$bad" +period_ns=1.176 > "$work/spp.log" 2>&1 || true
if grep -q "^BENCH PASS" "$work/spp.log"; then
  echo "FAIL: the spp run passed against $bad"
  exit 1
fi
for check in "action differs from the model's after 1 of 12 policy windows:the action of policy window 5" \
    "BOP learned an offset of 3 lines, the model 6:the learned offset"; do
  if ! grep -q "BENCH ERROR.*${check%%:*}" "$work/spp.log"; then
    echo "FAIL: the spp run failed, but not on ${check#*:}"
    grep -E "BENCH (ERROR|FAIL)" "$work/spp.log" | head -5
    exit 1
  fi
done
echo "PASS: the model check and the testbench both reject a wrong degree after policy window 5 and a wrong learned offset"
