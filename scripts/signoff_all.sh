#!/bin/bash
# Builds both levels to GDS, runs the sign-off command on each and the project's own checks.
# Every step runs even after a miss; the script fails if any step missed.
#
# The layout runs at THREADS. Beside it, on SIDE_THREADS, run the checks that need only the RTL,
# then the partition's sign-off run and its four-state check once the partition is built. After
# the top is built, its sign-off run (THREADS less SIDE_THREADS) runs beside the flat checks.
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
side=${SIDE_THREADS:-3}
logs=build/signoff_all
mkdir -p "$logs"
rm -f "$logs"/*.result
failed=0

# step NAME COMMAND...: one step, its log in the logs folder and its result in NAME.result
step() {
  local name=$1
  shift
  echo "== $(date -u +%H:%M) start $name"
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "PASS  $name" > "$logs/$name.result"
  else
    echo "MISS  $name (see $logs/$name.log)" > "$logs/$name.result"
  fi
  echo "== $(date -u +%H:%M) $(cat "$logs/$name.result")"
}

# Only SIGNOFF PASS counts: an open item is a miss here too. A new layout moves the recorded
# figures, so RECORD=1 renews them in runs/signoff.csv, to be committed with the layout's record.
verdict() {
  local config=$1 jobs=$2 output
  output=$(signoff run "$config" -j "$jobs" ${RECORD:+--record} 2>&1)
  echo "$output"
  [[ $(tail -1 <<< "$output") == "SIGNOFF PASS"* ]]
}

lane_built() {
  [[ -f $logs/lane-layout.result ]]
}

# RTL CHECKS, then the partition's checks once its layout is done
side_group() {
  for check in own-static own-rate-margin reset-sweep formal; do
    step "$check" make "$check"
  done
  while ! lane_built; do sleep 60; done
  step signoff-fhr_lane verdict signoff/fhr_lane.toml "$side"
  step own-xcheck make own-xcheck
}

side_group &
side_pid=$!

# LAYOUT
step lane-layout make lane-abstract NUM_CORES="$threads"
step top-layout make top-eco NUM_CORES="$threads"
wait $side_pid

# TOP SIGN-OFF beside the flat checks
step signoff-barbuda_fhr verdict signoff/barbuda_fhr.toml $((threads > side ? threads - side : 1)) &
top_pid=$!
for check in own-sta own-clocks own-crossings own-floorplan own-scan reset-sweep-gates; do
  step "$check" make "$check"
done
wait $top_pid

# These read both levels' sign-off reports.
for check in own-ports own-ir; do
  step "$check" make "$check"
done

echo
order="lane-layout top-layout signoff-fhr_lane signoff-barbuda_fhr own-sta own-clocks own-crossings
       own-floorplan own-ports own-ir own-xcheck own-scan own-static own-rate-margin reset-sweep
       reset-sweep-gates formal"
for name in $order; do
  if [[ -f $logs/$name.result ]]; then
    cat "$logs/$name.result"
  else
    echo "MISS  $name (did not run)"
  fi
done | tee "$logs/summary.txt"
grep -q "^MISS" "$logs/summary.txt" && failed=1
exit $failed
