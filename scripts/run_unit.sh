#!/bin/bash
# Builds and runs the unit smoke tests under tests/unit with Verilator; fails on any failing test.
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/unit
mkdir -p "$out"
scripts/sim_models.sh "$out/models.sv"

rtl=(rtl/fhr_lane_pkg.sv $(ls rtl/*.sv | grep -v fhr_lane_pkg))
status=0
for bench in ${*:-tests/unit/*_tb.sv}; do
  name=$(basename "$bench" .sv)
  log="$out/$name.log"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module "$name" \
        --Mdir "$out/$name" -o "$name" "$out/models.sv" "${rtl[@]}" "$bench" >"$log" 2>&1; then
    echo "FAIL $name (build, see $log)"
    status=1
    continue
  fi
  if "$out/$name/$name" >>"$log" 2>&1 && ! grep -qE "FAIL|%Error|ERROR" "$log"; then
    echo "PASS $name"
  else
    echo "FAIL $name (see $log)"
    status=1
  fi
done
exit $status
