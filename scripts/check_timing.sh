#!/bin/sh
# usage: check_timing.sh LEVEL BUILD_DIR REPORT LOG TARGET_PS
level=$1
build=$2
stage=$3
log=$build/logs/$4.log
target=$5
reports=$build/reports
failures=0

pending() {
  [ -f signoff/pending ] && grep -q "^$1[[:space:]]" signoff/pending
}

fail() {
  if pending "$1"; then
    echo "open  $1: $2 (listed in signoff/pending)"
  else
    echo "FAIL  $1: $2"
    failures=$((failures + 1))
  fi
}

wns=$(awk '/worst slack max/ { print $4 }' "$reports/$stage.wns")
if [ -z "$wns" ]; then
  fail "${level}_${stage}_setup" "no slack in $reports/$stage.wns"
elif awk -v wns="$wns" -v target="$target" 'BEGIN { exit !(wns < target) }'; then
  fail "${level}_${stage}_setup" "worst setup slack $wns ps, target $target ps"
else
  echo "pass  ${level}_${stage}_setup: worst setup slack $wns ps, target $target ps"
fi

unconstrained=$(grep -c 'Warning' "$reports/$stage.check_setup")
if [ "$unconstrained" -gt 0 ]; then
  fail "${level}_${stage}_constrained" "check_setup warns of unconstrained endpoints, unclocked registers or loops"
  sed -n 1,20p "$reports/$stage.check_setup"
else
  echo "pass  ${level}_${stage}_constrained: check_setup is clean"
fi

unmatched=$(grep -E 'STA-[0-9]+' "$log" | grep -ciE 'not found|does nothing')
if [ "$unmatched" -gt 0 ]; then
  fail "${level}_${stage}_sdc" "$unmatched constraint objects match nothing"
  grep -E 'STA-[0-9]+' "$log" | grep -iE 'not found|does nothing' | sort -u | head -10
else
  echo "pass  ${level}_${stage}_sdc: every constraint object matches"
fi

# after routing: hold, router violations and unrouted nets
if [ -f "$reports/$stage.hold" ]; then
  hold=$(awk '/worst slack min/ { print $4 }' "$reports/$stage.hold")
  if [ -z "$hold" ] || awk -v hold="$hold" 'BEGIN { exit !(hold < 0) }'; then
    fail "${level}_${stage}_hold" "worst hold slack ${hold:-unknown} ps"
  else
    echo "pass  ${level}_${stage}_hold: worst hold slack $hold ps"
  fi
fi

if [ -f "$reports/$stage.drc" ]; then
  violations=$(grep -c '^violation type' "$reports/$stage.drc")
  if [ "$violations" -gt 0 ]; then
    fail "${level}_${stage}_drc" "$violations router violations in $reports/$stage.drc"
  else
    echo "pass  ${level}_${stage}_drc: no router violation"
  fi
fi

if [ -f "$reports/$stage.unrouted" ]; then
  unrouted=$(awk '/^unrouted nets/ { print $3 }' "$reports/$stage.unrouted")
  if [ "${unrouted:-1}" -gt 0 ]; then
    fail "${level}_${stage}_unrouted" "${unrouted:-unknown} signal nets without wire"
  else
    echo "pass  ${level}_${stage}_unrouted: every signal net is routed"
  fi
fi

[ "$failures" -eq 0 ]
