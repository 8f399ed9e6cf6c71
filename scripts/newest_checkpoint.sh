#!/bin/sh
# Prints the newest of the layout checkpoints given in flow order: the last
# one that exists and is no older than the one taken before it, so a later
# stage left over from an earlier run is passed over. Prints nothing if none
# exists.

# Times are compared in whole seconds: a stage that copies the database
# before it through keeps its time only to the second.
newest=
newest_time=0
for file in "$@"; do
  if [ -f "$file" ]; then
    time=`stat -c %Y "$file"`
    if [ -z "$newest" ] || [ "$time" -ge "$newest_time" ]; then
      newest=$file
      newest_time=$time
    fi
  fi
done
if [ -n "$newest" ]; then
  echo "$newest"
fi
