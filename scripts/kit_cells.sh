#!/bin/sh
# usage: kit_cells.sh DIR [tables|no-tables]
# copies the kit's cell models into DIR, renamed for the LVT and SLVT cells of the netlists; without
# tables the sequential cells and their UDPs are left out, for Verilator
set -e
dir=$1
tables=${2:-tables}
kit=$PLATFORM_DIR/verilog/stdcell
groups="SIMPLE AO OA INVBUF"
[ "$tables" = tables ] && groups="$groups SEQ"
mkdir -p "$dir"
for vt in L SL; do
  for group in $groups; do
    if [ "$tables" = tables ]; then
      cat "$kit"/asap7sc7p5t_${group}_RVT_TT_*.v
    else
      awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$kit"/asap7sc7p5t_${group}_RVT_TT_*.v
    fi | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" > "$dir/${group}_$vt.v"
  done
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$kit/empty.v" > "$dir/empty_$vt.v"
done
