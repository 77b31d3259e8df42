#!/bin/bash
# Exits 0 when a failed check's log ends on its verdict and every FAIL line names a row of
# signoff/pending by its key (FAIL KEY: ...); prints the keys.
log=$1
pending=${2:-signoff/pending}
grep -q "checks: FAIL$" "$log" 2>/dev/null || exit 1
keys=$(grep "^FAIL " "$log" | awk '{print $2}' | sed 's/:$//' | sort -u)
[ -n "$keys" ] || exit 1
for key in $keys; do
  case $key in *:*) exit 1 ;; esac
  grep -q "^$key[[:space:]]" "$pending" 2>/dev/null || exit 1
done
echo $keys
