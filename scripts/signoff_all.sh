#!/bin/bash
# Builds both levels to GDS, runs the sign-off command on each and the project's own checks.
# Every step runs even after a miss; the script fails if any step missed.
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
logs=build/signoff_all
mkdir -p "$logs"
summary=()
failed=0

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$logs/$name.log" 2>&1; then
    summary+=("PASS  $name")
  else
    summary+=("MISS  $name (see $logs/$name.log)")
    failed=1
  fi
  tail -1 "$logs/$name.log"
}

# Only SIGNOFF PASS counts: an open item is a miss here too.
verdict() {
  local output
  output=$(signoff run "$1" -j "$threads" 2>&1)
  echo "$output"
  [[ $(tail -1 <<< "$output") == "SIGNOFF PASS"* ]]
}

# LAYOUT
step lane-layout make lane-abstract NUM_CORES="$threads"
step top-layout make top-eco NUM_CORES="$threads"

# SIGN-OFF COMMAND
step signoff-fhr_lane verdict signoff/fhr_lane.toml
step signoff-barbuda_fhr verdict signoff/barbuda_fhr.toml

# OWN CHECKS
for check in own-sta own-clocks own-crossings own-floorplan own-ports own-ir own-xcheck own-scan \
             own-static own-rate-margin reset-sweep reset-sweep-gates formal; do
  step "$check" make "$check"
done

echo
printf '%s\n' "${summary[@]}" | tee "$logs/summary.txt"
exit $failed
