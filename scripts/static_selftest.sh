#!/bin/bash
# Self-test of the static crossing checks in tb/fhr_tb_static.sv and tb/fhr_tb_lane_reset.sv.
# The good case must pass, and each bad case must fail with its own message.
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/static-selftest
mkdir -p "$out"
scripts/sim_models.sh "$out/models.sv"
rtl=(rtl/fhr_lane_pkg.sv $(ls rtl/*.sv | grep -v fhr_lane_pkg))

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
      --top-module static_bad_tb --Mdir "$out/obj" -o bench "$out/models.sv" "${rtl[@]}" \
      tb/fhr_tb_pkg.sv tb/fhr_tb_clock.sv tb/fhr_tb_reg.sv tb/fhr_tb_static.sv tb/fhr_tb_lane_reset.sv \
      tests/cases/static_bad_tb.sv >"$out/build.log" 2>&1; then
  echo "FAIL build (see $out/build.log)"
  exit 1
fi

status=0
expect() {
  local name=$1 message=$2
  local log="$out/$name.log"
  "$out/obj/bench" +case="$name" +static >"$log" 2>&1
  if [ -z "$message" ]; then
    if [ "$(grep "^BENCH" "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "ERROR" "$log"; then
      echo "PASS $name: no error"
    else
      echo "FAIL $name: errors on a good case (see $log)"
      status=1
    fi
  elif grep -q "^BENCH FAIL" "$log" && grep -q "ERROR static: $message" "$log"; then
    echo "PASS $name: $(grep -m1 "ERROR static" "$log" | sed 's/^.*ERROR static: //')"
  else
    echo "FAIL $name: expected \"$message\" (see $log)"
    status=1
  fi
}

expect good ""
expect window "WIN_CLOSE changes from 100 to 120 while the symbol timer runs"
expect core "WIN_CLOSE changes from 100 to 74 while the symbol timer runs"
expect receive "AM_INTERVAL changes from 200 to 300 while lane [0-3]'s receive side runs"
expect transmit "AM_INTERVAL changes from 200 to 300 while the transmit side runs"
expect hold "lane transmit reset released after 2 tx_clk edges"
expect cleared "lane transmit reset released with txb_ready 1"
exit $status
