#!/usr/bin/env bash
# eco_route.tcl again after each stop on a pin without access, with that pin's net added
set -u
stage_dir="$BUILD_DIR/eco_route"
mkdir -p "$stage_dir"
pins="$stage_dir/access_pins.txt"
rm -f "$pins"

for attempt in 1 2 3 4 5 6; do
  echo "eco_route attempt $attempt"
  "$@" 2>&1 | tee "$stage_dir/attempt.log"
  status=${PIPESTATUS[0]}
  if [ "$status" -ne 3 ]; then
    exit "$status"
  fi
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$stage_dir/attempt.log" | head -n 1)
  if [ -z "$pin" ] || grep -qxF "$pin" "$pins" 2>/dev/null; then
    echo "eco_route: no new pin without access in the log of attempt $attempt"
    exit 1
  fi
  echo "$pin" >> "$pins"
done
echo "eco_route: six stops on pins without access"
exit 1
