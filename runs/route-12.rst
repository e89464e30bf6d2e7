route-12: the mended RTL laid out again, both levels
=====================================================

Route-12 is ``make signoff THREADS=12 SIDE_THREADS=3`` in a clone of commit 410f9f9 with a
``build/`` that started empty on a new machine, at 21:41 UTC on 2026-12-28. It builds both
levels from the RTL that mends the seven defects below, with the partition 3.24 um wider. While
it ran, the clone took in three commits that change no RTL, flow file or constraint: 9336b97
(a coverage exclusion, the pending list, the README) before the partition's sign-off run, and
ff13ca5 (the relock run's BIP check in the system bench) during it. The partition's layout and
the top's synthesis were made at 410f9f9, whose RTL, constraints and flow files are those of
every later commit of this record.

A first start at 0a9f9f1 (21:23) was stopped at the partition's detailed route, because the
partition read 60.03% utilization at global route against 57% to 59% (own floorplan figure on
``5_1_grt.odb``); 410f9f9 widens its core from 93.312 to 96.552 um.

RTL changes since route-11
--------------------------

Each mends a defect found by simulation at the top's ports or by reading the reset clears,
with a test in the system bench that failed before the mend (commit messages give the story):

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - defect
     - mend
     - test (make sweep)
   * - TX FIFOs underflow after a north marker hole
     - the north-marker reserve raises both adapter thresholds by the hole's row plus 10
       blocks (9968753)
     - ``holes``, four runs: 1 to 9 restarts before, none after
   * - a one-block slip that keeps lock is found three to four intervals late
     - the marker lock removes a block at the expected position only if it looks like a
       marker, and the lane's own marker elsewhere restarts its count (48729ab, 31a547e)
     - ``slip``, nine runs: alignment falls 168 to 238 ns after that lane's next marker (was
       about 5.1 us)
   * - one-PRB sections in a two-blocks-a-cycle burst lose PRBs without a count
     - the extract stream sends each local pair in one beat, ending one section and opening
       the next in the same beat, and the 8-entry queue is gone (3e593c9)
     - ``burst``, eight seeds: 95 to 104 of 106 PRBs before (7 of 8 seeds), 106 after
   * - runts leave with wrong FCS bytes in their data blocks
     - MAC and eAxC bytes at the shifted position in the end pair, the end pair's eAxC term in
       the CRC, all ones for a frame whose first pair ends it (f86715b)
     - ``runts``: 328 of 384 frames right before, 384 after
   * - FRAMES_LOCAL counts a frame with no eAxC ID after a local frame
     - a pair that begins with a start is never local (ecf03f8)
     - ``frames_local``: 80 for 40, then 40
   * - frames of 8 to 15 bytes count twice
     - ``end_done`` cleared and set in block order (0a379fc)
     - ``short_frames``: 105 for 80, then 80
   * - reset clears reach far-domain flops asynchronously
     - the reset synchronizer's second stage has no clear pin except for rx_clk and tx_clk,
       whose clocks can stop in reset, and every far view of a reset is a synchronizer of
       its own domain (429cfea); crossing entries name their endpoints (3dc1ad8); the RX
       FIFO reset proof follows (0a9f9f1)
     - ``clear-edges`` and the reset sweep's clear check: 103 clears off their clock's edges
       before, none after

Partition
---------

The partition's layout took 43 minutes at 12 threads (21:41 to 22:24). At global route it held
4,490.4 um2 of cells and taps, 58.00% of the new core, and the closing ECO read setup
+173.2 ps and hold +6.1 ps. Routing ended with no violation. The final database holds 29,989
cells (4,460 um2), 20.7% of them SLVT.

- signoff-32 (the partition's run of ``make signoff``, ``-j 3``, ``route-12/lane-signoff-32.txt``):
  SIGNOFF FAIL on crossings and the record. The crossing entry of the synchronized receive
  reset named ``u_status.u_rx_reset.meta_n``, but synthesis keeps the first stage that the lane
  status shares with the five RX FIFOs' core sides as ``g_rx[2].u_fifo.u_wr_rst_at_rd.meta_n``,
  so the crossing was unlisted. The record failed on the figures that the wider core and the new
  logic move (cell area 4,460 against 4,350.8 um2, setup +173.2 against +136.3 ps).
- check-33 and check-34 (``--only lock,crossings``): naming both flops failed, since one matched
  nothing; c16a253 names the FIFO's flop alone, with the sharing in the reason, and passes.
- signoff-35 (``signoff run signoff/fhr_lane.toml --record -j 4`` at c16a253,
  ``route-12/lane-signoff-35.txt``): SIGNOFF PASS, 26 checks, with the 23
  figures recorded in runs/signoff.csv. Setup +173.2 ps (route-11: +136.3), hold +7.2 ps
  (+8.1), IR drop 0.44% (0.22%), 5.42 mW, coverage 100% of lines and branches, mutants 90.0%
  and 85.0%. Survivors: 0 (a TX gearbox tail bit), 7 (the RX FIFO write side's synchronizer of
  the core reset stuck inactive), 31 (a code byte match of the marker lock stuck at 1), and the
  control mutants 94, 96 and 106.

Top layout
----------

Synthesis gave 54,579.7 um2 of cells. The tree step put three delay buffers ahead of the
register tree (the top's median on the placement estimate from 492.9 to 568.6 ps against
565.3 ps), hung 7 leaf buffers by hooks of their own and placed 60 far hook buffers, 28 of them
stepped for room. On the global route the top's median was 646.6 ps (route-11: 615.2 ps); eight
pad rounds took the worst miss of the hooked pins from 129.1 to 28.1 ps, and the whole tree read
582.4 to 692.5 ps (10% to 90%: 632.6 to 662.2 ps). Hold repair inserted 9,304 buffers after the
tree, the repair of hold from the partitions' outputs 549 in two rounds, and global routing 440.
Global routing had no overflow, and its repair took setup from -53.2 to +0.8 ps. Detailed
routing took 56 minutes at 12 threads and ended with no violation. The closing ECO took setup
to +7.5 ps and hold from -4.9 to +1.7 ps in its own session, and shift setup from -14.0 to
+117.6 ps. The top's layout ended at 00:33 UTC.

Top sign-off
------------

The run of ``make signoff`` was replaced at its start by a run with ``--record``, since the
record was known to fail on a new layout. That run (signoff-36, ``route-12/signoff-36.txt``)
failed on crossings: the entry for the register port's reset handshake also named
``u_smp_rst_sync.sync_n`` and ``u_symbol_timer.u_sync.meta``, which no crossing of that entry
joins. dbb45e8 narrows it, check-37 (``--only lock,crossings``) passes, and signoff-38
(``signoff run signoff/barbuda_fhr.toml --record -j 10`` at dbb45e8,
``route-12/signoff-38.txt``) is the top's closing run: SIGNOFF FAIL on levels alone, with electrical open
on the 'tool:' row for the 640 west data ports (``route-12/signoff-38.txt``). The levels check
found no run of the partition that had judged its GDS, because signoff-35 was still rewriting the
partition's reports when signoff-38 started; check-39 (``--only lock,levels``,
``route-12/check-39.txt``) passes right after. Every other check passes. Figures, with route-11
in brackets: setup +7.5 ps func SS (+15.3), +117.6 ps shift SS (+118.6); hold +33.8, +18.3 and
+4.1 ps at SS, TT and FF (+28.5, +18.4, +7.1); clock-pin slew 56.1 ps at TT against 60 ps
(34.3); clk_core port skew 11.4 ps at SS; IR 1.22% on the worse rail (1.46%); power 157.9 mW
(182.4); 83,982 logic cells; 14,664 um2 of cells (15,380); wire 1,072,035 um (1,109,400);
coverage 99.8% and 99.0%; mutants 93.3% and 95.0%, with survivors 10 and 14 and control 93;
relay latency 78,212 ps and marker round latency 92,306 ps (86,094). The 25 figures are in
runs/signoff.csv.

Own checks
----------

From the run of ``make signoff`` (``route-12/make-signoff.txt``, ``route-12/own-checks.txt``):

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - check
     - result
     - figure (route-11 in brackets)
   * - own-clocks
     - miss
     - clk_core insertion 596.3 ps at SS against 595 ps (604.4), 390.0 ps at FF; skew 98.7 ps
       at SS (99.5) and 75.9 ps at FF (71.3). At SS the top's registers spread from 530.2 to
       596.3 ps, its SRAM clock pins 497.6 to 567.4 ps, its gated registers 525.2 to 576.8 ps
       and the partitions' registers 551.5 to 594.2 ps
   * - own-sta
     - pass
     - clk_core setup +7.5 ps at SS, hold +4.1 ps at FF; shift setup +178.2 ps at SS
   * - own-crossings
     - pass
     - 88 Gray buses, worst bit skew 137.1 ps and path 254.2 ps at SS (clk_smp to clk_core)
   * - own-floorplan
     - pass
     - 58.00%; channels 6.21 and 5.92 um; SLVT 20.7%, 9.9% and 15.6%
   * - own-rate-margin
     - pass
     - 16 of 16 corners (15), at least 2.37 blocks on idle reads; 10,000-byte frames at
       477 ns of lane skew and -100 ppm now keep 5.15 blocks of relay slack
   * - own-static, reset-sweep, formal, own-xcheck, own-scan
     - pass
     - the reset sweep's RTL bench now checks every reset view that clears flops through their
       data for changes off its own clock's edges
   * - reset-sweep-gates, own-ports, own-ir
     - pass
     - reset-sweep-gates passes (491 of 491). own-ports and own-ir missed in the run of `make signoff`, since they read the sign-off reports while signoff-35 and signoff-38 rewrote them, and pass when run again after: 644 ports, 1.01 um; VDD 0.44% + 1.15% = 1.59%, VSS 0.41% + 1.22% = 1.62%

Later runs on route-12
----------------------

- signoff-40 (``signoff run signoff/barbuda_fhr.toml --record -j 3`` at 54f0b87, with no
  partition run beside it, ``route-12/signoff-40.txt``) is the top's closing run in one piece:
  SIGNOFF OPEN, 28 checks passing, with electrical open on the 'tool:' row alone, tried again
  with signoff 1.6d. Its figures are signoff-38's but for power, 179.6 mW, which now adds each
  partition's own run (5.42 mW each) and goes into runs/signoff.csv.
- handoff-41 (``make handoff`` and ``make handoff-check`` at 2 threads,
  ``route-12/handoff-41.txt``) built the views from route-12 and checked them. The top timed on
  the partition's views reads as flat: clk_core setup +7.5 ps at SS, hold +4.1 ps at FF.
- release-42 (``signoff run signoff/fhr_lane.toml --release -j 4`` at 8f8e6b5,
  ``route-12/release-42.txt``) gives SIGNOFF PASS for the partition, with mutant survivors 0,
  7, 94 and 96. The top's ``--release`` run was not made, since the 'tool:' row keeps it open.
- Route-13 (``route-12/make-signoff-13.txt``) ran ``make signoff THREADS=12 SIDE_THREADS=3``
  again at 54f0b87 from an empty ``build/``. The partition's final DEF came out the same as
  route-12's but for its header, and its sign-off run passes. The top's databases are the same
  up to the tree step (``4_2_tree.odb``) and differ from the repair after it (``4_cts.odb``) on,
  so the top does not repeat exactly at a fixed thread count. That top routes to one M3
  corner-spacing violation (routing and drc fail), misses own-clocks by more (601.6 ps, skew
  106.5 ps) and reads setup +23.5 ps and hold +2.5 ps. Its record check fails on power only,
  since its commit predates signoff-40's figure.

Listed weaknesses
-----------------

- The reset synchronizers of clk_core, clk_reg and clk_smp now assert through one sampling
  flop after their asynchronous first stage, so a reset's assertion has one clock cycle to
  resolve metastability there. rx_clk and tx_clk keep a clear pin on both stages, since their
  clocks can stop in reset, and their own flops can take a clear one edge apart.
- The relay does not wait after a start block followed by data block 0. If ``agg_valid`` had
  a gap right after that pair, a frame of 8 to 11 bytes would keep the received FCS bytes in
  its data block; no bench run produced the gap, and a mend that waits broke the 7-cycle start
  latency of the relay's unit bench.
- The marker lock removes a block at the expected marker position when 3 of its 6 code bytes
  are right, so a marker with four or more wrong bytes is passed on as data and costs one
  realignment, and in about one repeated-block slip in a million a data block could hide the
  slip until the next marker.
- The sign-off bench's runs take 45 to 60 s on the loaded machine against 40 s.
- Partition survivor 7 (the RX FIFO write side's synchronizer of the core reset stuck
  inactive) is untraced at the ports: the bench's recovery asserts the receive reset after
  every core reset, and without it the stale blocks leave before the deskew arms. Survivor 31
  (a code byte match stuck at 1) gets a test in the relock run (5d99461), and top survivor 11
  (a BIP restart bit) one in the relock run (ff13ca5); the sign-off runs of route-12 predate
  5d99461.
