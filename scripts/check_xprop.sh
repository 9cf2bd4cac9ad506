#!/bin/sh
# usage: check_xprop.sh [RTL_DIR]
rtl=${1:-rtl}
work=build/checks/xprop/$(echo "$rtl" | tr / _)
key=spg_engine_xprop
outputs=7

fail() {
  echo "FAIL  xprop: $1"
  scripts/pending_row.sh set $key "$1"
  exit 1
}

for file in "$rtl/spg_pkg.sv" "$rtl/spg_engine.sv"; do
  [ -f "$file" ] || fail "missing input $file"
done

sources="$rtl/spg_pkg.sv $(ls $rtl/lib/*.sv $rtl/tile/*.sv $rtl/top/*.sv) $rtl/spg_engine.sv $(ls $rtl/models/*.v)"
tools/four_state_sim.sh rtl xprop_harness "$work" $sources tests/checks/icg_cell.v tests/checks/xprop_harness.sv \
  > "$work.log" 2>&1 || fail "the simulator stopped, see $work.log"
grep '^output \|^unknown ' "$work.log"

checked=$(grep -c '^output .* unknown in [0-9]* of [1-9][0-9]* ' "$work.log")
[ "$checked" -eq $outputs ] || fail "$checked of $outputs control outputs reported in $work.log"
unknown=$(awk '/^output .* unknown in/ && $5 > 0 { printf "%s%s in %s of %s cycles", sep, $2, $5, $7; sep = ", " }' "$work.log")
[ -z "$unknown" ] || fail "unknown after reset: $unknown"

echo "PASS  xprop: no control output unknown once the resets have been released for 8 cycles"
scripts/pending_row.sh clear $key
