#!/usr/bin/env bash
set -euo pipefail

out=${1:?usage: cell_models.sh OUTDIR}
root=$(cd "$(dirname "$0")/.." && pwd)
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
mkdir -p "$out"

# STANDARD CELLS
# Only RVT models ship, so LVT and SLVT copies are made by renaming the modules. The primitives stay in
# the RVT copy alone, because Icarus rejects a second definition.
# Flop and latch outputs get 10 ps. In a zero-delay netlist a flop behind a deeper clock tree would
# otherwise capture the new value of a flop behind a shallower one.
cells=$(ls "$kit"/stdcell/asap7sc7p5t_*_RVT_*.v 2>/dev/null) || true
if [ -z "$cells" ]; then
  echo "no RVT cell models under $kit/stdcell" >&2
  exit 1
fi
for file in $cells "$kit/stdcell/empty.v"; do
  name=$(basename "$file" .v)
  sed -E 's/^(\s*)buf \((Q|QN),/\1buf #0.01 (\2,/' "$file" > "$out/${name}_R.v"
  for flavour in L SL; do
    sed -E -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
      "$out/${name}_R.v" > "$out/${name}_$flavour.v"
  done
done
# Icarus needs the primitives ahead of the LVT and SLVT copies that use them.
printf "%s\n" "$out"/*_R.v "$out"/*_L.v "$out"/*_SL.v

# MACROS
# Our own model is used where sram/ has one. The kit's models have a specify block that Icarus cannot
# parse, and they OR the write data into the old word, so a row cleared to zero from X would stay X.
# The copies drop the specify block and write plainly. Everything else, X at power-up included, is kept.
macros=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['macros']))")
for macro in $macros; do
  if [ -f "$root/sram/$macro.v" ]; then
    echo "$root/sram/$macro.v"
  elif [ -f "$kit/$macro.v" ]; then
    sed -e '/^\s*specify/,/^\s*endspecify/d' \
      -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      "$kit/$macro.v" > "$out/$macro.v"
    if ! grep -q 'mem\[addr_in\] <= wd_in;' "$out/$macro.v"; then
      echo "the kit's model of $macro has an unexpected write statement" >&2
      exit 1
    fi
    echo "$out/$macro.v"
  else
    echo "no simulation model of $macro" >&2
    exit 1
  fi
done
