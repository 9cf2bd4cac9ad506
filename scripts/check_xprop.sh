#!/bin/sh
# usage: check_xprop.sh [RTL_DIR [TILE_NETLIST]]
# PLATFORM_DIR comes from the environment of make when a netlist is given
rtl=${1:-rtl}
tile_netlist=$2
work=build/checks/xprop
failures=0

# run one harness in the four-state simulator and hold its control outputs to no unknown cycle
check() {
  key=$1
  kind=$2
  top=$3
  outputs=$4
  shift 4
  log=$work/$key.log
  for file in "$@"; do
    if [ ! -s "$file" ]; then
      result "$key" 1 "missing input $file"
      return
    fi
  done
  if ! tools/four_state_sim.sh "$kind" "$top" "$work/$key" "$@" > "$log" 2>&1; then
    result "$key" 1 "the simulator stopped, see $log"
    return
  fi
  grep '^output \|^unknown ' "$log"
  checked=$(grep -c '^output .* unknown in [0-9]* of [1-9][0-9]* ' "$log")
  unknown=$(awk '/^output .* unknown in/ && $5 > 0 { printf "%s%s in %s of %s cycles", sep, $2, $5, $7; sep = ", " }' "$log")
  if [ "$checked" -ne "$outputs" ]; then
    result "$key" 1 "$checked of $outputs control outputs reported in $log"
  elif [ -n "$unknown" ]; then
    result "$key" 1 "unknown after reset: $unknown"
  else
    result "$key" 0 "no control output unknown once the resets have been released for 8 cycles"
  fi
}

result() {
  if [ "$2" -eq 0 ]; then
    echo "PASS  $1: $3"
    scripts/pending_row.sh clear "$1"
  else
    echo "FAIL  $1: $3"
    scripts/pending_row.sh set "$1" "$3"
    failures=$((failures + 1))
  fi
}

mkdir -p $work
echo "note: idle inputs and one seed of RAM contents only, data outputs are not checked, the tile netlist has no clock tree"
check spg_engine_xprop rtl xprop_harness 7 "$rtl/spg_pkg.sv" $(ls $rtl/lib/*.sv $rtl/tile/*.sv $rtl/top/*.sv) \
  "$rtl/spg_engine.sv" $(ls $rtl/models/*.v) tests/checks/cell_models.v tests/checks/xprop_monitor.sv tests/checks/xprop_harness.sv

if [ -n "$tile_netlist" ]; then
  scripts/kit_cells.sh $work/cells tables || result spg_tile_xprop 1 "no cell models under $PLATFORM_DIR"
  check spg_tile_xprop netlist xprop_tile_harness 7 $work/cells/*.v $(ls $rtl/models/*.v) "$tile_netlist" \
    tests/checks/xprop_monitor.sv tests/checks/xprop_tile_harness.sv
fi

[ "$failures" -eq 0 ]
