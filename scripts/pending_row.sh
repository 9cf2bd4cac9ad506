#!/bin/sh
# usage: pending_row.sh set KEY REASON, or pending_row.sh clear KEY
set -e
file=${PENDING_FILE:-signoff/pending}
action=$1
key=$2
reason=$3

case "$key" in
  ''|*:*|*' '*)
    echo "pending_row.sh: bad key '$key'" >&2
    exit 2
    ;;
esac

if [ ! -f "$file" ]; then
  [ "$action" = clear ] && exit 0
  mkdir -p "$(dirname "$file")"
  : > "$file"
fi

grep -v "^$key[[:space:]]" "$file" > "$file.tmp" || true
if [ "$action" = set ]; then
  printf '%s  %s\n' "$key" "$reason" >> "$file.tmp"
elif [ "$action" != clear ]; then
  rm -f "$file.tmp"
  echo "pending_row.sh: unknown action '$action'" >&2
  exit 2
fi
mv "$file.tmp" "$file"
