Route-19: the rate adapter's fill over the relay stream's gaps, laid out at both levels
=======================================================================================

Route-19 is ``make lane-abstract NUM_CORES=12`` and then ``make top-eco NUM_CORES=12`` in a
clone with an empty ``build/``, started at 09:52 UTC on 2026-12-31. The partition was built
from commit 5dffa7a and the top from 7161f0e, which changes ``rtl/fhr_txpath.sv`` alone, outside
the partition. Both levels are laid out from synthesis.

RTL change
----------

The rate adapter's fill did not cover the gaps that the relay stream brings inside a frame,
where no idle can be inserted. Besides short gaps at the end of each row, the stream pauses for
7 to 10 cycles every 8 rows (102.4 ns, the receive gearbox's period). Two runs lost frames:

- ``+test=one_gap +seed=5`` (-100 ppm, 70.6 ns of skew, frames of up to 1,202 blocks zero to
  two idle blocks apart): TX_RESTARTS 5, 105 frames lost, 0.01 blocks of relay read slack. A
  south marker round left a surplus that the next long gap deleted down to the target, over a
  16-cycle window that closed between two pauses, and the pauses inside the next frames took F
  to 31 and 32.
- ``+test=align_start +seed=123 +skew_ns=368 +ami=155`` (nominal rates): TX_RESTARTS 1, 10 of
  106 frames lost. The frames follow the marker set that aligns the port. The adapter was still
  waiting for a boundary on its own idles, the start pair ended the wait with F at 38, under the
  insert threshold of 40, and a gap of two cycles inside that frame emptied a TX FIFO 41 ns
  after the alignment.

7161f0e sets ``HYSTERESIS`` to 1, so that the insert threshold is 43 blocks for lanes 2 to 19
(41 and 42 for lanes 0 and 1) instead of 40, and a deletion window acts once F stays more than
2 blocks above the target (``DELETE_ABOVE``) and leaves F one block above it. The top of the
band falls by one block, so the latency stays within 80 ns.

Trials, each in a Verilator build with ``-CFLAGS -O0`` of a copy of the RTL:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - adapter
     - one_gap seed 5
     - relay read slack, seed 5 (blocks)
     - latency seeds 1 to 40, worst (ps)
   * - insert 3 under the target, delete above 3 to the target (5dffa7a)
     - 5 restarts, 105 lost
     - 0.01
     - 79,617
   * - insert 1 under, delete above 3 to the target
     - pass
     - 0.38
     - 79,617
   * - insert at the target, delete above 3 to the target
     - pass
     - 0.38
     - 80,013 on seed 1 (seeds 1 to 3 run)
   * - insert 1 under, delete above 3 to 1 above
     - pass
     - 1.48
     - 80,067
   * - insert 1 under, delete above 2 to 1 above (7161f0e)
     - pass
     - 1.48
     - 79,902

``FILL_TARGET`` 45 also passes both runs, but its latency run reads 80,013 ps on seed 1.

Tests
-----

The bench's ``align_start`` run (6bedf95, 122c859) holds the north port on idles until every
PCS lane has marker lock, checks that the port is not yet aligned, and sends the frames two idle
blocks after the lane-19 marker of the next set. It fails on a restart, a lost or cut frame, an
FCS error or fewer than 106 frames at the south port. ``make sweep`` runs it at seeds 1 and 2
and at the failing seed above, and ``one_gap`` at seed 5, 120 runs in all.

On the RTL before 7161f0e both failing runs fail as described. On 7161f0e, in ``-O0`` builds:

- ``one_gap`` seed 5 passes (357 frames, worst relay slack after a hole 4.25 blocks).
- ``align_start`` seed 123 passes: 106 of 106 frames, TX_RESTARTS 0.
- 160 ``align_start`` runs, seeds 100 to 259 with skew of 120 to 450 ns and ``AM_INTERVAL`` of
  100 to 200 stepped by the seed, gave no restart on either RTL. The one run at
  ``AM_INTERVAL`` 118 fails on both, see the weaknesses below. The restart is rare: a draw of
  the same kind gave one in 160 on the RTL before 7161f0e, the run above.
- The 116 runs of ``make sweep`` as of 7161f0e pass (11:24 to 11:41, its list run on one ``-O0``
  bench three at a time, ``route-19/sweep-o0.txt``), and ``align_start`` seed 123 passes on
  94e7780. ``make sweep`` itself, with its optimized bench, was not run here.
- The latency run over seeds 1 to 40 reads at most 79,902 ps (5dffa7a: 79,617 ps).
- The transmit path's unit bench passes once its check of the deletion rule follows it
  (``make unit``, 7 of 7). Its worst start latency reads 45.5 to 57.1 ns by scenario.

``make own-rate-margin`` on 7161f0e (11:21 to 11:49, ``route-19/rate-margin.txt``) passes all 16
corners:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - smallest slack (blocks)
     - start
     - idle
     - relay
   * - 5dffa7a (route-18)
     - 2.37
     - 2.37
     - 4.76
   * - 7161f0e
     - 3.93
     - 3.93
     - 4.73

The latency corners read 79,648, 77,130 and 76,065 ps (route-18: 78,212, 77,130 and 78,743).

Also on the present RTL, beside the layout:

- ``make rate-margin-selftest`` passes: the bad adapter misses on idle reads at ppm+100 and
  latency1 (0.80 blocks, ``route-19/rate-margin-selftest.txt``).
- ``make reset-sweep`` passes 511 of 511 (``route-19/reset-sweep.txt``), ``make own-static``
  passes (``route-19/own-static.txt``), and ``make own-xcheck`` passes on the top's RTL and
  route-19's partition netlist, with the same 3,486 flops per lane left unknown
  (``route-19/own-xcheck.txt``).
- rtl-19, ``signoff run signoff/barbuda_fhr.toml --only lock,design,bench,coverage,mutants -j 2``
  in a clone of 94e7780 (11:55 to 13:34, ``route-19/rtl-checks.txt``), passes its five checks:
  bench 22 of 22 (relay latency 79,648 ps, marker round latency 95,403 ps, 2,000 blocks and 500
  PRBs per 1,000 cycles, skew run 180.7 ns and 210 frames), coverage 99.4% of lines and 98.5%
  of branches, mutants 93.3% and 90.0% with the same survivors as rtl-18 (10 and 15, control 93
  and 95).

Listed weaknesses
-----------------

- ``+test=align_start +ami=118 +seed=1`` fails on 7161f0e as on the RTL before it: all 106
  frames arrive, but FRAMES_CUT reads 1 and the south model sees a start block with a bad
  preamble. The descrambler's state is written only on taken blocks, so the first block after an
  alignment is descrambled from a state of zero, and at ``AM_INTERVAL`` 118 its bits decode as a
  start block, which the delineation opens and the next idle cuts. The fault depends on the
  marker interval and round, not on the seed or the skew. It is not mended, and the run is not
  in ``make sweep``.
- The adapter's idle raise no longer moves the slack in the rate-margin corners: without it
  ppm+100 and latency1 keep 3.93 blocks on inserted idles, as with it. The self-test's bad
  adapter therefore also restores the former insert threshold.
- The latency's worst figure over 40 seeds is 79,902 ps, 98 ps inside the bound.
- The top's control survivor 93 (the idle raise's quiet counter inverted) was caught only by
  ``make own-rate-margin``, and with the raise no longer moving the slack nothing catches it.
- The partition's new survivor 29, see Partition.

Partition
---------

The partition's layout took 86 minutes at 12 threads (09:52 to 11:18), beside the RTL
trials. Detailed routing took 56 minutes and ended with no violation. The closing ECO read setup
+171.4 ps and hold +3.5 ps before its swaps, as in route-15, and the final database holds
4,294.4 um2 of cells and taps, route-15's figure.

signoff-49, ``signoff run signoff/fhr_lane.toml --record -j 3`` (11:18 to 14:46,
``route-19/lane-signoff-49.txt``), gives SIGNOFF PASS, 26 checks. Its layout figures equal
signoff-44's: 28,429 placed cells, 4,264.0 um2 of cells, 58.06%, 135,175 um of wire, setup
+155.8 ps at SS and hold +7.6 ps at FF, IR drop 0.51%. Power reads 5.194 mW, which runs/signoff.csv
records with a change in its fifth digit. Coverage is 100% of lines and
branches. Mutants read 93.3% and 85.0% (signoff-44: 96.7% and 85.0%), with a new survivor,
29: bit 1 of the TX FIFO's Gray decode of the read index on the write side
(``g_tx[0].u_fifo.rd_index_at_wr``) inverted. The survivors 0 and control 95, 97 and 108 stand
as before. Survivor 29 is not traced and has no better test yet.

Top
---

Synthesis of 7161f0e gave 98,025 cells and 54,612.9 um2 (route-18: 98,063 cells and
54,612.8 um2). The tree builder's register clusters of 30 within 60 um left 8 leaf buffers
further than 80 um from their drivers (route-18's trial: 23). The partitions' clock pins came
17 ps earlier than in route-18 on the placement estimate, with their registers at 535.4 ps, so
the 75 ps margin put no delay buffer ahead of the register tree. On the global route the top's
median read 526.6 ps (route-18: 592.9 ps), its 16,804 sinks 474.3 to 561.4 ps (10% to 90%:
519.4 to 537.5 ps), and the partitions' registers 547.8 to 566.4 ps. The last pad rounds left
a worst miss of 39.8 ps on 7 pins. Global routing had no overflow (M3 at 49.4%, M2 at 24.9%),
and its repair inserted 359 buffers for long wires and 23 for setup, ending at +2.2 ps on
``u_txpath.queue_entry``, and 405 hold buffers (hold +15.0 ps). Detailed routing started at
13:03 at 12 threads and took 2 hours 14 minutes: 34,000, 4,038, 2,306, 66, 7 and 7
violations after its passes (route-15: 30,342, 3,416 and 2,149 after the first three), and none
at its end (15:16). The summary lines of the tree step, the global route and the detailed route
are in ``route-19/top-route.txt``.

Not made
--------

The top's closing ECO, whose IR spots are route-16's and must be taken again from this
layout's drop, its final reports and pictures, its sign-off run, the
flat checks (own-sta, own-clocks, own-crossings, own-floorplan, own-scan, own-ports, own-ir,
reset-sweep-gates), the skew run on its netlist and the hand-off views (``make handoff``,
``make handoff-check``) are not made. The flow's own report of the routed database was running
when this record was committed, and the end of the session stops it. The last
finished top layout is route-17 (commit 5ba7a51). The 16-pair queue and the rate adapter's
change have no top layout with a sign-off verdict.
