#!/bin/sh
# usage: judge_targets.sh LOG PENDING_BEFORE
# A target check that misses writes its own row, so the rows are read from the list as it stood before the
# checks ran: a miss passes only where that list already names its key.
log=$1
before=$2
[ -f "$log" ] && [ -f "$before" ] || { echo "FAIL  target checks: no log or no list to judge"; exit 1; }
keys=$(sed -n 's/^FAIL  \([A-Za-z0-9_]*\): .*/\1/p' "$log" | sort -u)
[ -n "$keys" ] || { echo "FAIL  target checks: a check failed without naming its target"; exit 1; }
status=0
for key in $keys; do
  if grep -q "^$key[[:space:]]" "$before"; then
    echo "open  $key: listed in signoff/pending"
  else
    echo "FAIL  $key: missed and not listed in signoff/pending"
    status=1
  fi
done
exit $status
