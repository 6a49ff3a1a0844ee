#!/bin/bash
# ============================================================================
# flat_timing.sh : flat timing of the hierarchy, one session a corner
# ============================================================================

# Usage: scripts/flat_timing.sh DIR [CORNER ...]
set -uo pipefail

dir=$1
shift
corners=("$@")
if [ ${#corners[@]} -eq 0 ]; then
  corners=(slow fast)
fi

# A session that has not ended after this long has failed.
session_limit=3600

cd "$(dirname "$0")/.."
rm -rf "$dir"
mkdir -p "$dir"

# Corners
# Each corner is timed in a session of its own, because with several corners
# loaded the clock latencies of one leak into the other.
verdict=PASS
for corner in "${corners[@]}"; do
  start=$(date +%s)
  FLAT_CORNER=$corner FLAT_OUT="$dir/$corner" \
    timeout $session_limit sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl \
    > "$dir/$corner.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))

  if [ -f "$dir/$corner/summary.txt" ]; then
    cat "$dir/$corner/summary.txt"
  fi
  if [ $status -eq 124 ]; then
    echo "Corner $corner: timed out after $session_limit s"
  elif ! grep -q "^Corner $corner: " "$dir/$corner/summary.txt" 2>/dev/null; then
    echo "Corner $corner: session ended early (exit $status), log in $dir/$corner.log"
    tail -5 "$dir/$corner.log"
  fi
  echo "Corner $corner: $seconds s"
  if [ $status -ne 0 ]; then
    verdict=FAIL
  fi
done

# Verdict
echo "Flat timing: $verdict"
[ $verdict = PASS ]
