#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: xprop_run.sh [--sources DIR] NETLIST OUTDIR | xprop_run.sh [--sources DIR] --rtl OUTDIR"

# The testbench and, with --rtl, the design come from DIR (a patched copy of the sources), else from the
# repository.
sources=$root
if [ "${1:-}" = --sources ]; then
  sources=$(cd "${2:-}" 2>/dev/null && pwd) || { echo "xprop_run: no source folder ${2:-}" >&2; sources=; }
  shift 2 || shift $#
fi
if [ "${1:-}" = --rtl ]; then
  prefix=xprop_rtl
else
  prefix=xprop
fi
figures="unknown_samples:0 reads_answered:all axi_answered:all"

fail() {
  echo "$prefix: $*" >&2
  for figure in $figures; do
    echo "METRIC ${prefix}_${figure%%:*} none ${figure#*:} FAIL"
  done
  exit 1
}

[ $# -eq 2 ] && [ -n "$sources" ] || fail "$usage"
out=$2
mkdir -p "$out" || fail "cannot make $out"
command -v iverilog >/dev/null && command -v vvp >/dev/null || fail "Icarus Verilog is not installed"

# SOURCES
if [ "$prefix" = xprop_rtl ]; then
  design=$(cd "$sources" && python3 -c "import json; print(' '.join('$sources/' + f for f in json.load(open('design.json'))['files']))") \
    || fail "cannot read $sources/design.json"
else
  [ -s "$1" ] || fail "no netlist at $1"
  design=$(readlink -f "$1")
fi

# MODELS
# The macros start as X, as Icarus leaves every memory, because unwritten rows are what this run is about.
models=$("$root/scripts/cell_models.sh" "$out/models") || fail "cannot prepare the models"

# COMPILE
if ! iverilog -g2012 -I "$sources/tb" -s pfc_xprop_tb -o "$out/xprop.vvp" "$sources/tb/xprop/pfc_xprop_tb.sv" $design $models \
    > "$out/compile.log" 2>&1; then
  grep -v 'sorry:' "$out/compile.log" | head -20 >&2
  fail "Icarus cannot compile the $([ $prefix = xprop ] && echo netlist || echo RTL); see $out/compile.log"
fi

# RUN
vvp -n "$out/xprop.vvp" +prefix=$prefix > "$out/xprop.log" 2>&1 || fail "the simulation stopped; see $out/xprop.log"
grep -v '^METRIC\|\$finish' "$out/xprop.log"
status=0
for figure in $figures; do
  line=$(grep "^METRIC ${prefix}_${figure%%:*} " "$out/xprop.log")
  if [ -z "$line" ]; then
    echo "$prefix: the testbench gave no ${figure%%:*}" >&2
    echo "METRIC ${prefix}_${figure%%:*} none ${figure#*:} FAIL"
    status=1
    continue
  fi
  echo "$line"
  [ "${line##* }" = PASS ] || status=1
done
exit $status
