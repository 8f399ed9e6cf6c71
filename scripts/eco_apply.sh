#!/bin/sh
# Apply patches to a copy in order; any offset, fuzz or rejected hunk fails.
# usage: eco_apply.sh NAME COPY PATCH...
name=$1
copy=$2
shift 2
for patch in "$@"; do
  out=`patch -d "$copy" -p1 -F 0 -N --no-backup-if-mismatch -r - < "$patch" 2>&1`
  status=$?
  if [ $status -ne 0 ] || printf '%s\n' "$out" | grep -q 'offset\|fuzz\|FAILED\|ignored\|malformed'; then
    printf '%s\n' "$out"
    echo "$name: $patch does not apply exactly"
    exit 1
  fi
  echo "$name: applied $patch (`grep -c '^+++ ' "$patch"` files)"
done
