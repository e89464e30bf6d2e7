#!/bin/bash
# Fill margin of the rate adapter at its corners, and the relay latency at the same fill target.
# Usage: scripts/rate_margin.sh [--corners NAME,...] [--quick] [RTL folder]. The folder is rtl
# unless given, so that a proposed change can be run on a copy. --corners runs the named corners
# alone, and --quick compiles the bench without C++ optimization, which builds about five times
# faster and runs about four times slower, for a run of a few corners. Each corner prints PASS or
# MISS with the smallest TX FIFO read slack of each kind of read, and the script fails on any MISS.
set -uo pipefail
cd "$(dirname "$0")/.."
selected=""
cflags=()
while [ $# -gt 0 ]; do
  case $1 in
    --corners)
      shift
      selected=",${1:-},"
      [ $# -gt 0 ] && shift
      if [ "$selected" = ",," ]; then
        echo "MISS options: --corners needs a list of corners"
        exit 1
      fi
      ;;
    --quick)
      cflags=(-CFLAGS -O0)
      shift
      ;;
    -*)
      echo "MISS options: unknown option $1"
      exit 1
      ;;
    *)
      break
      ;;
  esac
done
rtl_dir=${1:-rtl}
out=${RATE_MARGIN_OUT:-build/rate-margin}
mkdir -p "$out"

scripts/sim_models.sh "$out/models.sv"
rtl=("$rtl_dir/fhr_lane_pkg.sv" $(ls "$rtl_dir"/*.sv | grep -v fhr_lane_pkg))
tb=(tb/fhr_tb_pkg.sv $(ls tb/fhr_tb_*.sv | grep -v fhr_tb_pkg))
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 "${cflags[@]}" \
      --top-module barbuda_fhr_tb --Mdir "$out/obj" -o bench "$out/models.sv" "${rtl[@]}" "${tb[@]}" \
      tb/barbuda_fhr_tb.sv >"$out/build.log" 2>&1; then
  echo "MISS build (see $out/build.log)"
  exit 1
fi

# Needed slack in blocks, from the specification's section Rate adapter: the tx_clk capture of
# the write pointer (0.85) for every read, and with the relay stream also the drift over the
# longest frame at -100 ppm (0.21)
declare -A needed=([start]=0.85 [idle]=0.85 [relay]=1.06)
latency_limit_ps=80000
status=0
smallest=""
ran=","

figure() {
  sed -n "s/^FIGURE $1 //p" "$2" | tail -n 1
}

below() {
  awk -v a="$1" -v b="$2" 'BEGIN { exit !(a < b) }'
}

corner() {
  local name=$1
  shift
  [ -n "$selected" ] && [[ $selected != *",$name,"* ]] && return
  ran="$ran$name,"
  local log="$out/$name.log"
  local start=$SECONDS
  "$out/obj/bench" "$@" +margin >"$log" 2>&1
  local verdict underflows latency blocks kind line miss=""
  verdict=$(grep "^BENCH" "$log" | tail -n 1)
  underflows=$(figure tx_underflows "$log")
  latency=$(figure relay_latency_ps "$log")
  line="${underflows:-?} underflows"
  for kind in start idle relay; do
    blocks=$(figure "tx_fill_margin_${kind}_blocks" "$log")
    [ -z "$blocks" ] && continue
    line="$line, $kind $blocks"
    if below "$blocks" "${needed[$kind]}"; then
      miss="$miss $kind below ${needed[$kind]}"
    fi
    if [ -z "$smallest" ] || below "$blocks" "${smallest%% *}"; then
      smallest="$blocks blocks ($kind) in $name"
    fi
  done
  [ -n "$latency" ] && line="$line, relay_latency_ps $latency"
  [ "$verdict" != "BENCH PASS" ] && miss="$miss ${verdict:-no verdict}"
  [ "${underflows:-1}" != 0 ] && miss="$miss underflow"
  grep -q "margin: ERROR" "$log" && miss="$miss slack model"
  [ -n "$latency" ] && [ "$latency" -gt "$latency_limit_ps" ] && miss="$miss latency"
  if [ -n "$miss" ]; then
    echo "MISS $name: $line, $((SECONDS - start)) s;$miss (see $log)"
    status=1
  else
    echo "PASS $name: $line, $((SECONDS - start)) s"
  fi
}

# Port offset, with 180 ns of lane skew and AM_INTERVAL 127. The -100 ppm runs are long enough
# for the fill to fall from the delete threshold to the insert threshold.
corner ppm+100 +test=skew +seed=1 +ppm=100 +frames=1000
corner ppm-100 +test=skew +seed=2 +ppm=-100 +frames=2000

# The largest lane skew that alignment accepts, about 40 blocks
corner skew480+100 +test=skew +seed=3 +ppm=100 +skew_bits=2475 +frames=1000
corner skew480-100 +test=skew +seed=4 +ppm=-100 +skew_bits=2475 +frames=2000

# The shortest marker interval for 180 ns of skew, where the reserve is held all the time,
# and the shortest at which the reserve is switched
corner ami34+100 +test=skew +seed=5 +ppm=100 +ami=34 +frames=1000
corner ami34-100 +test=skew +seed=6 +ppm=-100 +ami=34 +frames=2000
corner ami64+100 +test=skew +seed=7 +ppm=100 +ami=64 +frames=1000
corner ami64-100 +test=skew +seed=8 +ppm=-100 +ami=64 +frames=2000

# Back-to-back minimum frames, one idle block apart
corner minframes+100 +test=skew +seed=9 +ppm=100 +frame_bytes=64 +frames=6000
corner minframes-100 +test=skew +seed=10 +ppm=-100 +frame_bytes=64 +frames=12000

# Back-to-back 10,000-byte frames, the longest that leave a gap in every reserve window, so
# that most windows hold one gap, and the same at the largest lane skew
corner maxframes+100 +test=skew +seed=13 +ppm=100 +frame_bytes=10000 +frames=200
corner maxframes-100 +test=skew +seed=14 +ppm=-100 +frame_bytes=10000 +frames=200
corner maxframes-skew480-100 +test=skew +seed=16 +ppm=-100 +frame_bytes=10000 +frames=200 +skew_bits=2475

# Relay latency at the same target
corner latency1 +test=latency +seed=1
corner latency2 +test=latency +seed=2
corner latency3 +test=latency +seed=3

# A selected corner that does not exist is a miss, not a skip
for name in ${selected//,/ }; do
  if [[ $ran != *",$name,"* ]]; then
    echo "MISS $name: no such corner"
    status=1
  fi
done

echo "smallest margin: $smallest"
exit $status
