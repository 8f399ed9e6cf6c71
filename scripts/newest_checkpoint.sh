#!/bin/sh
# Prints the newest of the layout checkpoints given in flow order: the last
# one that exists and is no older than the one taken before it, so a later
# stage left over from an earlier run is passed over. Prints nothing if none
# exists.

newest=
for file in "$@"; do
  if [ -f "$file" ] && { [ -z "$newest" ] || [ ! "$file" -ot "$newest" ]; }; then
    newest=$file
  fi
done
if [ -n "$newest" ]; then
  echo "$newest"
fi
