Route-18: the 16-pair insertion queue laid out at the top
==========================================================

Route-18 is ``make top-eco`` in a clone of commit f375487, started at 16:01 UTC on 2026-12-30
with ``NUM_CORES=10``, with a ``build/`` that holds route-15's partition (its databases, views and
signoff-44) and no top, and the clone's files dated before it, so that the partition stayed as
it was and the top was built from synthesis. f375487 changes ``rtl/fhr_txpath.sv`` alone, which
the partition does not contain. The clone was taken to ec157f8 and 4c96ceb (the tree builder's
clusters and the register tree's delay margin) during the run, and the route was made with
``NUM_CORES=14`` from the clock tree of a trial, as told below. Each tree step's summary lines
are in ``route-18/tree-trials.txt``.

RTL change
----------

A window of the north-marker reserve with one frame boundary lost frames at -100 ppm: the gap
inserted idle pairs only until the insertion queue of 8 pairs was full, about 20 blocks, short
of the 30-block reserve, so F left the hole at or below the insert threshold inside a frame and
the TX FIFOs underflowed. f375487 gives the queue 16 pairs, and the threshold lookup folds the
queued pairs' lane offset, now up to 51 lanes, by one or two rounds.

The test is the bench's ``one_gap`` run (3e8c98e), four runs of ``make sweep`` at -100 ppm and
70.5 ns of skew over 12 marker rounds. Each interval is laid out block by block: a 911-block
frame ends in the pair of the next start 66 rows before the hole, the next frame ends 26 rows
before it with one idle block, paired with the next start, as the only boundary in the window,
and a 907-block frame runs across the hole. A pause of 60 idle blocks 200 rows after each hole
lets the deletions bring F to the insert threshold before the next window, and the boundary
moves one pair along the row each round. The run fails on a restart, a lost frame or an FCS
error, on a relay read within 1.5 us after a hole with less than 1.06 blocks of slack, and when
fewer than half the windows open with F at the insert threshold. On the worst hole of each run:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - run
     - queue of 8 (f375487's parent)
     - queue of 16 (f375487)
   * - ``one_gap,seed=9``
     - 8 pairs from F 38 to 72, underflow, TX_RESTARTS 4, 84 frames lost, slack 0.10
     - pass, slack 2.97
   * - ``one_gap,seed=12``
     - 9 pairs from F 38 to 69, lowest F 35 after the hole, slack 0.86, no loss
     - pass, slack 4.10
   * - ``one_gap,ami=1200,seed=2``
     - 8 pairs from F 41 to 68, underflow, TX_RESTARTS 4, 85 frames lost, slack 0.12
     - pass, slack 3.69
   * - ``one_gap,ami=2000,seed=2``
     - 8 pairs from F 40 to 65, underflow, TX_RESTARTS 1, 21 frames lost, slack 0.57
     - pass, slack 5.29

Over the 48 holes of the four runs with 16 pairs, F came to the window at 34 to 46, the gap
inserted 8 to 16 pairs and took F to 70 to 87, and F read 34 to 50 at its lowest after the
hole. The traffic without the pause (frames zero to two idle blocks apart) never
failed with 8 pairs in 30 rounds (worst slack 4.31 blocks), since F reached the window about 5
blocks above the insert threshold; with the pause four of 16 seeds failed at 70.5 ns and
AM_INTERVAL 1,360, and none of 24 runs at 180 ns, so the sweep has no 180 ns run of it.
``holes,ppm=-100,seed=105``, ``joined,ppm=-100,ami=1200,skew=180ns,seed=6`` and ``interval``
with ``+frames`` pass on the changed bench. On the commit after it (af12ca3), from 21:10 to 21:41,
``signoff run --only lock,design,bench`` passed 22 of 22 bench runs, ``make reset-sweep`` 511 of
511, ``make rate-margin-selftest`` passed, and four corners of ``make own-rate-margin``
(ppm+100, ppm-100, skew480-100, latency1) read the same figures as before. The full sweep was
not run on it; CI runs it.

Beside the layout, on the RTL of f375487:

- The transmit path's unit bench passes.
- System bench runs with the sweep's options (``route-18/bench-queue.txt``): the latency run
  reads 78,212 ps (unchanged), the interval run's worst start-block latency without a marker
  round is 76.2 ns against its 88 ns bound, the workload relays 2,000 blocks and 500 PRBs per
  1,000 cycles, and the marker-hole runs ``holes,seed=5``, ``holes,ppm=-100,seed=105``,
  ``holes,joined,skew=115ns,seed=4`` and ``joined,ppm=-100,ami=1200,skew=180ns,seed=6`` pass
  with TX_RESTARTS 0 and no frame lost.
- ``make own-rate-margin`` passes all 16 corners (16:01 to 16:28, ``route-18/rate-margin.txt``)
  with the same figures as before: at least 2.37 blocks on inserted idles, 4.76 blocks on the
  relay stream, relay latency 78,212, 77,130 and 78,743 ps at the three latency corners.
- ``make reset-sweep`` passes 511 of 511 (16:34 to 16:43, ``route-18/reset-sweep.txt``).
- ``make own-static`` passes (19:12 to 19:35, ``route-18/own-static.txt``).
- ``make own-xcheck`` passes on the top's RTL and route-15's partition netlist (19:12 to
  19:18, ``route-18/own-xcheck.txt``), with the same 3,486 flops per lane left unknown.
- rtl-18, ``signoff run signoff/barbuda_fhr.toml --only lock,design,bench,coverage,mutants -j 2``
  in a clone of ec157f8 (18:39 to 20:23, ``route-18/rtl-checks.txt``), passes its five checks:
  bench 22 of 22 with the same figures as signoff-48 (relay latency 78,212 ps, marker round
  latency 93,660 ps, 2,000 blocks and 500 PRBs per 1,000 cycles), coverage 99.4% of lines and
  98.5% of branches, mutants 93.3% and 90.0% with the same survivors (10 and 15, control 93
  and 95).

Synthesis and placement
-----------------------

Synthesis gave 98,063 cells and 54,612.8 um2 (route-15: 91,857 cells and 53,848.8 um2), the
eight more queue entries of 135 bits and their read multiplexer. Global placement read 46.95%
utilization. The transmit path's registers moved south: their centroid from (121, 117) to
(131, 69), spread over y from 1 to 343 um, while the other units' registers stayed where they
were in route-15.

Clock tree
----------

The tree builder chose its register clusters itself until this run. On this placement it took
clusters of 10 (1,152 leaf buffers, route-15: clusters of 20 and 1,064), and 150 leaf buffers
stood more than 80 um from their drivers (route-15: 24), 788 of their registers in the register
file and 694 in the extract's east margin: the tree's level-7 buffers over the register file
stood at y = 245 to 254 um, 99 to 146 um from their leaves. The tree step hung each of them
higher up the tree by a hook of its own; its clock pin rounds swung between 145 and 400 ps of
miss, the top's median read 685.9 ps on the global route, and the tree's sinks spread from
648.2 to 790.6 ps, with 9,732 hold misses for the repair. That start was stopped during its
hold repair (17:20); its tree step log is kept in the build as ``route18a-4_2_tree.log``.

Trials from the same placement, each in a flow variant of its own, judged on the count of far
leaf buffers in the tree builder's result (counted there with an OpenROAD query; the tree step,
after its edits, counts 150 and 25) and then on the tree step's figures on the global route:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - trial
     - far leaf buffers
     - delay buffers ahead of the register tree
     - top median on the global route (ps)
     - clk_core sinks on the global route (ps)
   * - clusters chosen by the tool (10), margin 20 ps
     - 149
     - 3
     - 685.9
     - 648.2 to 790.6
   * - clusters of 20 within 50 um
     - 93
     - not run
     - not run
     - not run
   * - clusters of 30 within 60 um, margin 20 ps
     - 23
     - 3
     - 646.3
     - 598.4 to 687.0 (10% to 90%: 642.0 to 660.0)
   * - clusters of 30 within 60 um, margin 95 ps
     - 23
     - 0
     - 534.3
     - 479.9 to 611.5, the partitions' registers 588.0 to 611.5 with no pad
   * - clusters of 30 within 60 um, margin 75 ps
     - 23
     - 1
     - 592.9
     - 531.2 to 636.4 (10% to 90%: 584.1 to 603.5), the partitions' registers 601.9 to 619.3

The margin is ``FHR_PARTITION_CLOCK_MARGIN``: the register tree is delayed to its margin ahead
of the partitions' registers as the placement estimate reads them (554.8 ps here, route-15:
533.2 ps). With the partitions' clock pins 21 ps later than in route-15 on that estimate, and
the register tree about 113 ps later on the global route than on it (route-15: 64 ps), a margin
of 20 ps puts the whole tree about 65 ps later than route-15's, and with no delay at all the
partitions' registers stand up to 77 ps after the top's median, which no pad can take back.

ec157f8 commits the clusters of 30 within 60 um and 4c96ceb the margin of 75 ps. The run with
clusters of 30 and a margin of 20 ps had reached its detailed route (60% of the first pass,
12,129 violations) when it was stopped at 19:23; the tree of 75 ps was then copied into the
``base`` variant, and ``make top-eco NUM_CORES=14`` in the clone at 4c96ceb continued from it
at 19:37.

Route
-----

The global route had no overflow (M3 at 49.0%, M2 at 24.9%). Its repair inserted 16 buffers
for setup, ending at +0.8 ps on ``u_txpath.a_data[41]`` behind the queue's read multiplexer,
and 431 hold buffers (hold +15.0 ps); route-15's repair inserted 385. Detailed routing started
at 20:13 at 14 threads and had 33,726 violations after its first pass (route-15: 30,342). It
was in its next pass when this record was committed (21:20), and the end of the session stops
it, so route-18 has no routed top: the detailed route, the closing ECO, the top's final
reports and pictures, its sign-off run and the flat checks are not made. The global route's
database stands in the build for the next run. The closing ECO's IR spots are route-16's,
which this layout does not share.

Listed weaknesses
-----------------

- ``+test=one_gap +seed=5`` fails on the present RTL, away from any hole: TX_RESTARTS 5 and
  105 frames lost. The 60-idle pause let the adapter delete 27 idle blocks at once and left F
  about 4 blocks below the insert threshold, no later frame boundary inserted enough to bring
  it back, and the slots ran empty about 11 us after hole 10 (worst slack after a hole 2.36
  blocks). The cause in the deletion and insert decisions is not traced or mended, and the run
  is not in ``make sweep``.
- The one-gap runs fail the queue of 8 only with the pause and at some seeds; at 180 ns of
  skew they did not fail it.

- The cluster settings and the margin were chosen from the tree step's own figures on the
  global route; the flat clock check, which reads 60 to 75 ps earlier than those figures on
  route-15, is the judge and has not run on this layout.
- The first four trials ran with their stages at different thread counts (placement at 10,
  clock tree synthesis at 2, the tree step at 3), so ``make top-eco`` at one thread count may
  not repeat them exactly; the top did not repeat exactly even at one count (route-13 against
  route-12).
- The weaknesses of route-15's to route-17's records stand.
