#!/bin/sh
# Early sign-off of every level

status=0
for level in ring_lane tile_queues ring_stop; do
  echo "early sign-off of $level"
  if ! make --no-print-directory early-$level; then
    echo "early sign-off of $level failed"
    status=1
  fi
done
exit $status
