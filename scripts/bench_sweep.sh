#!/bin/bash
# Runs of the system bench beyond the sign-off bench's twelve: the skew run over 20 marker
# intervals and three seeds, the lane slip run over three intervals and three seeds, the
# long-frame run, the short-frame runs, the one-PRB section burst after a realignment over
# eight seeds, the marker-hole, one-gap and align-start runs and the reset run with its clears
# watched. Each run passes when it prints BENCH PASS, no BENCH FAIL and no clear off its clock's
# edges, and ends without error; the script fails on any other run, and on a bench that does not
# build.
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/sweep
mkdir -p "$out"
scripts/sim_models.sh "$out/models.sv"
rtl=(rtl/fhr_lane_pkg.sv $(ls rtl/*.sv | grep -v fhr_lane_pkg))
tb=(tb/fhr_tb_pkg.sv $(ls tb/fhr_tb_*.sv | grep -v fhr_tb_pkg))
status=0

build() {
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
        --top-module "$1" --Mdir "$out/$1" -o bench "$out/models.sv" "${rtl[@]}" "${tb[@]}" \
        "tb/$1.sv" >"$out/$1.build.log" 2>&1; then
    echo "FAIL $1 (build, see $out/$1.build.log)"
    exit 1
  fi
}

run() {
  local bench=$1 name=$2
  shift 2
  local log="$out/$bench.$name.log"
  if "$out/$bench/bench" "$@" >"$log" 2>&1 && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" &&
     ! grep -q "^MISS  clear_edge" "$log"; then
    echo "PASS $bench $name"
  else
    echo "FAIL $bench $name (see $log)"
    status=1
  fi
}

build barbuda_fhr_tb
# The intervals that failed before the rate adapter's fix (128, 129, 145, 149 to 151, 170) and
# others from 90 to 511
for ami in 90 100 120 127 128 129 140 145 149 150 151 160 170 200 255 300 350 400 450 511; do
  for seed in 1 2 3; do
    run barbuda_fhr_tb "skew,ami=$ami,seed=$seed" +test=skew +ami=$ami +seed=$seed
  done
done
for ami in 60 127 200; do
  for seed in 1 2 3; do
    run barbuda_fhr_tb "slip,ami=$ami,seed=$seed" +test=slip +ami=$ami +seed=$seed
  done
done
# One marker replaced by an idle block or random data, then three and four in a row
for ami in 60 127 250; do
  run barbuda_fhr_tb "bad_marker,ami=$ami" +test=bad_marker +ami=$ami +seed=$ami
done
# A repeated block on every PCS lane in turn, with 180 ns of skew at both port offsets
run barbuda_fhr_tb "repeat_lanes,ami=60,seed=1" +test=repeat_lanes +ami=60 +skew_bits=940 +ppm=100 +seed=1
run barbuda_fhr_tb "repeat_lanes,ami=60,ppm=-100,seed=2" +test=repeat_lanes +ami=60 +skew_bits=940 +ppm=-100 +seed=2
run barbuda_fhr_tb long +test=long
# Runts of every kind on both lane parities, local frames each followed by a frame closed in its
# start pair, and frames of 8 to 15 bytes
for test in runts frames_local short_frames; do
  for seed in 1 2; do
    run barbuda_fhr_tb "$test,seed=$seed" +test=$test +seed=$seed
  done
done
# Zero padding after short eCPRI payloads and the same message cut to 20 to 63 bytes, after a
# local frame in the same window
for seed in 1 2; do
  run barbuda_fhr_tb "padding,seed=$seed" +test=padding +seed=$seed
done
# MAC register writes at random times while frames of 64 to 200 bytes pass
for seed in 1 2; do
  run barbuda_fhr_tb "mac_writes,seed=$seed" +test=mac_writes +seed=$seed
done
# Runts of 8 to 11 bytes, each starting on an even PCS lane, at 50 to 180 ns of lane skew
for seed in 1 2 4 5; do
  run barbuda_fhr_tb "short_runts,seed=$seed" +test=short_runts +seed=$seed
done
# Odd seeds draw 400 to 450 ns of lane skew, even seeds 120 to 180 ns
for seed in 1 2 3 4 5 6 7 8; do
  run barbuda_fhr_tb "burst,seed=$seed" +test=burst +seed=$seed
done

# Long frames whose reserve window before a north marker holds one gap: 8,995 bytes at +100 and
# -100 ppm, mixed frames of up to 6 kB at -94 ppm with 100 ns of skew, and 2,630 to 3,630 bytes
# at -97 ppm with 150 ns of skew
run barbuda_fhr_tb "holes,seed=5" +test=holes +seed=5
run barbuda_fhr_tb "holes,ppm=-100,seed=105" +test=holes +ppm=-100 +seed=105
run barbuda_fhr_tb "holes,mixed,skew=100ns,seed=3" +test=holes +seed=3 +mixed +frame_min=64 +frame_bytes=6000 \
  +gap_min=0 +ami=1071 +ppm=-94 +skew_bits=516
run barbuda_fhr_tb "holes,skew=150ns,seed=8" +test=holes +seed=8 +frame_min=2630 +frame_bytes=3630 +ami=1268 \
  +ppm=-97 +skew_bits=784

# Nine 1,584-byte frames with no idle block between them from 75 rows before each north marker,
# every terminate sharing its pair with the next start, at both offsets, 0 to 180 ns of skew and
# AM_INTERVAL 600 to 1,200; and random frames of up to 9,600 bytes zero to two idle blocks apart
run barbuda_fhr_tb "joined,seed=1" +test=joined +seed=1
run barbuda_fhr_tb "joined,ppm=-100,seed=2" +test=joined +ppm=-100 +seed=2
run barbuda_fhr_tb "joined,ami=600,skew=180ns,seed=3" +test=joined +ami=600 +skew_bits=940 +seed=3
run barbuda_fhr_tb "joined,ppm=-100,ami=600,skew=180ns,seed=4" +test=joined +ppm=-100 +ami=600 +skew_bits=940 \
  +seed=4
run barbuda_fhr_tb "joined,ami=1200,skew=90ns,seed=5" +test=joined +ami=1200 +skew_bits=470 +seed=5
run barbuda_fhr_tb "joined,ppm=-100,ami=1200,skew=180ns,seed=6" +test=joined +ppm=-100 +ami=1200 +skew_bits=940 \
  +seed=6
run barbuda_fhr_tb "holes,joined,skew=115ns,seed=4" +test=holes +seed=4 +frame_min=64 +frame_bytes=9600 +gap_min=0 \
  +gap_max=2 +ami=705 +ppm=-90 +skew_bits=593

# One idle block as the only frame boundary in each reserve window, a 907-block frame across the
# hole, F at the insert threshold as the window opens, -100 ppm and 70.5 ns of skew, over 12 marker
# rounds at AM_INTERVAL 1,360, 1,200 and 2,000. With 8 queued pairs these underflowed after a hole
# or left under 1.06 blocks of relay read slack.
run barbuda_fhr_tb "one_gap,seed=9" +test=one_gap +seed=9
run barbuda_fhr_tb "one_gap,seed=12" +test=one_gap +seed=12
run barbuda_fhr_tb "one_gap,ami=1200,seed=2" +test=one_gap +ami=1200 +seed=2
run barbuda_fhr_tb "one_gap,ami=2000,seed=2" +test=one_gap +ami=2000 +seed=2

# The same layout with seed 5, where a deletion after a south marker round took F to the target
# and the relay stream's gap every 8 rows then emptied the TX FIFOs inside long frames
run barbuda_fhr_tb "one_gap,seed=5" +test=one_gap +seed=5

# Frames from two idle blocks after the lane-19 marker of the set that aligns the port, while the
# transmit side still runs on inserted idles, at nominal rates. With the insert threshold 3 blocks
# under the target, seed 123 at 368 ns and AM_INTERVAL 155 ended the wait with F under it and
# underflowed inside the first frame.
run barbuda_fhr_tb "align_start,seed=1" +test=align_start +seed=1
run barbuda_fhr_tb "align_start,seed=2" +test=align_start +seed=2
run barbuda_fhr_tb "align_start,ami=155,skew=368ns,seed=123" +test=align_start +ami=155 +skew_ns=368 +seed=123

run barbuda_fhr_tb clear-edges +test=resets +seed=1
exit $status
