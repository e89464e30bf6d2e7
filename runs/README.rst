Runs
====

Placed runs are judged with ideal clocks and wires estimated from the placement, routed runs
with parasitics extracted from the routing and the trees built. Setup is at the slow corner and
hold at the fast corner. Each run that decided something has a record here.

.. list-table::
   :header-rows: 1
   :widths: 10 16 20 14 14 8 6 12

   * - run
     - stage reached
     - worst setup slack (ps)
     - setup TNS (ps)
     - hold slack (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - place-1
     - fhr_lane placed, ``FIFO_DEPTH`` 6
     - +196.7 (clk_core)
     - 0
     - -2.2
     - not run
     - not run
     - 4,354
   * - place-1
     - barbuda_fhr placed
     - -46.6 (clk_core)
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
   * - place-2
     - fhr_lane placed, ``FIFO_DEPTH`` 4, core resized
     - +177.3 (clk_core)
     - 0
     - -2.2 (TNS -42.6)
     - not run
     - not run
     - 3,889
   * - place-2
     - barbuda_fhr placed
     - -60.4 (clk_smp), -30.5 (clk_core)
     - -422.9
     - -10.4 (TNS -144.3)
     - not run
     - not run
     - 13,596
   * - route-1
     - fhr_lane routed, GDS, closing ECO
     - +179.4 (clk_core)
     - 0
     - +8.4
     - 0
     - 0 (router), sign-off DRC clean
     - 4,184
   * - route-1
     - barbuda_fhr routed, GDS (no closing ECO)
     - +0.9 after the tree (clk_core)
     - 0 after the tree
     - +10.0 after the tree
     - 0
     - 4 (router, M4 spacing at the deskew SRAM pins)
     - not recorded
   * - route-2
     - fhr_lane routed, GDS, closing ECO, signed off
     - +168.5 (sign-off)
     - 0
     - +3.9 (sign-off)
     - 0
     - 0
     - 4,223
   * - route-2
     - barbuda_fhr routed, GDS, closing ECO
     - -26.7 (clk_core, sign-off)
     - -1,174.5
     - -114.3 at SS on the partitions' rx_data pins, -7.5 elsewhere at FF (sign-off)
     - 0
     - 0 (router and sign-off DRC)
     - 15,016
   * - eco-1
     - barbuda_fhr route-2 with shift and setup swaps, signoff-4
     - +13.1 (clk_core, sign-off); shift passes
     - 0
     - -114.3 at SS on the partitions' rx_data pins, -14.7 elsewhere at FF (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 15,016
   * - route-3
     - barbuda_fhr from synthesis again, routed, GDS, swaps (eco-2), signoff-5
     - +9.2 (clk_core, sign-off); shift +89.6
     - 0
     - -114.3 at SS on the partitions' rx_data pins only (sign-off)
     - 0
     - 1 (router, M6 short at a partition pin); sign-off DRC clean
     - 15,105
   * - route-4
     - fhr_lane from synthesis with hand-off margins, signed off; barbuda_fhr from the tree step,
       routed, swaps (eco-3), signoff-7
     - fhr_lane +135.0 (sign-off); barbuda_fhr +9.0 (clk_core, sign-off)
     - 0
     - fhr_lane +4.0, barbuda_fhr +4.6 (sign-off, every corner)
     - 0
     - 1 (router, M6 short at a partition pin); sign-off DRC clean
     - fhr_lane 4,298, barbuda_fhr 15,106
   * - route-5
     - barbuda_fhr from synthesis on route-4's partition views, tx_clk balanced in the tree
       step, routed, swaps, signoff-8
     - barbuda_fhr +8.6 (clk_core, sign-off)
     - 0
     - barbuda_fhr +5.7 (sign-off, every corner)
     - 0
     - 0 (router); sign-off routing and DRC clean
     - barbuda_fhr 15,250
   * - route-6
     - fhr_lane from synthesis at 58%, views with limits, signoff-10 (SIGNOFF PASS);
       barbuda_fhr from synthesis with gate hooks and long-wire splits, routed, swaps,
       signoff-11 (SIGNOFF FAIL)
     - fhr_lane +136.3; barbuda_fhr -12.5 (clk_core, ``scan_in[7]``, sign-off)
     - barbuda_fhr -12.5
     - fhr_lane +8.1, barbuda_fhr +3.9 (sign-off, every corner)
     - 0
     - 0 (router, both levels); sign-off routing and DRC clean
     - fhr_lane 4,351, barbuda_fhr 15,415
   * - route-7
     - ``make signoff`` from a clean checkout of 2e957d0 at 12 threads: fhr_lane as route-6,
       signoff-13 and signoff-14 (``--release``) SIGNOFF PASS; barbuda_fhr with scan segments
       and the tree's global-route check, signoff-15 (SIGNOFF FAIL), check-16
     - fhr_lane +136.3; barbuda_fhr +10.9 (clk_core, sign-off)
     - 0
     - fhr_lane +8.1; barbuda_fhr -98.6 at FF, 550 endpoints (sign-off)
     - 0
     - 0 (router, both levels); sign-off routing and DRC clean
     - fhr_lane 4,351, barbuda_fhr 15,221
   * - route-8
     - barbuda_fhr rebuilt from placement on 2b94261 at 12 threads, on route-7's partition:
       repeated clock-gate hooks, buffered reset ports; signoff-18 (fhr_lane, SIGNOFF PASS),
       signoff-19 (barbuda_fhr, SIGNOFF FAIL on stale pending rows only), check-20
     - fhr_lane +136.3; barbuda_fhr +6.0 (clk_core, sign-off)
     - 0
     - fhr_lane +8.1; barbuda_fhr +8.3 at FF (sign-off)
     - 0
     - 0 (router); sign-off routing and DRC clean
     - fhr_lane 4,351, barbuda_fhr 15,142
   * - route-9
     - barbuda_fhr rebuilt from its clock tree step on 9134646 (tree step at 8 threads, the rest
       at 12), on route-8's placement and route-7's partition: the register tree delayed to meet
       the partitions' registers, partition clock pins padded; signoff-21 (SIGNOFF FAIL on one
       moved figure only), check-22
     - fhr_lane +136.3; barbuda_fhr +34.3 (clk_core, sign-off)
     - 0
     - fhr_lane +8.1; barbuda_fhr +7.5 at FF (sign-off)
     - 0
     - 0 (router); sign-off routing and DRC clean
     - fhr_lane 4,351, barbuda_fhr 15,229
   * - route-10
     - one clean ``make signoff`` of 9a42fb8 at 12 threads, both levels from the RTL: the
       partition bit for bit as route-7's, signoff-23 and signoff-24 (release bars) SIGNOFF
       PASS; the top's signoff-25 SIGNOFF FAIL on crossings (mended, check-26), hold at FF, IR
       and record; own-clocks misses (155.9 ps skew)
     - fhr_lane +136.3; barbuda_fhr +19.8 (clk_core, sign-off)
     - 0
     - fhr_lane +8.1; barbuda_fhr -0.8 at FF (sign-off)
     - 0
     - 0 (router); sign-off routing and DRC clean
     - fhr_lane 4,351, barbuda_fhr 15,312
   * - route-11
     - ``make signoff`` of dee4ff1 at 12 threads, resumed at the top's tree step after a stop
       on signal 11 (the earlier stages from 4518950): the partition bit for bit as route-10's,
       signoff-28 (release bars) and signoff-29 SIGNOFF PASS; the top's signoff-30 passes every
       check of the design and fails only on three stale pending rows and the record count;
       own-clocks misses on insertion (604.4 ps, skew 99.5 ps)
     - fhr_lane +136.3; barbuda_fhr +15.3 (clk_core, sign-off)
     - 0
     - fhr_lane +8.1; barbuda_fhr +7.1 at FF (sign-off)
     - 0
     - 0 (router); sign-off routing and DRC clean
     - fhr_lane 4,351, barbuda_fhr 15,380
   * - route-12
     - ``make signoff`` with the layout of 410f9f9, the seven RTL mends and the partition 3.24 um
       wider, from an empty ``build/``: the partition's signoff-35 SIGNOFF PASS; the top's
       signoff-38 SIGNOFF FAIL on levels alone, which check-39 passes once the partition's run has ended, with electrical open on the 'tool:' row; own-clocks misses on insertion (596.3 ps, skew 98.7 ps)
     - fhr_lane +173.2; barbuda_fhr +7.5 (clk_core, sign-off)
     - 0
     - fhr_lane +7.2; barbuda_fhr +4.1 at FF (sign-off)
     - 0
     - 0 (router); sign-off routing and DRC clean
     - fhr_lane 4,460, barbuda_fhr 14,664

   * - route-14
     - ``make signoff`` at 8066b7c with the twelve RTL mends, from an empty ``build/``, cut off
       by the machine's stop during the top's closing ECO: the partition's signoff-43 SIGNOFF
       PASS, its utilization 55.39% (below 57%); own-xcheck missed on an X-pessimism of the
       check; the top's sign-off not run
     - fhr_lane +105.8 (sign-off); barbuda_fhr not judged
     - 0
     - fhr_lane +8.5 (sign-off)
     - 0
     - 0 (router, both levels)
     - fhr_lane 4,258

   * - route-15
     - ``make signoff RECORD=1`` at 5f9bfd5, the twelve RTL mends and the partition core
       narrowed to 1,708 sites, from an empty ``build/``: the partition's signoff-44 SIGNOFF
       PASS at 58.06% utilization; ``make formal`` undecided at 1,800 s, proved with 5,400 s;
       the top routed with no violation and closed by its ECO, its sign-off run signoff-45 stopped unfinished
     - fhr_lane +155.8 (sign-off); barbuda_fhr +27.6 (clk_core, closing ECO, not sign-off)
     - 0
     - fhr_lane +7.6 at FF (sign-off); barbuda_fhr +6.1 (closing ECO)
     - 0
     - 0 (router, both levels)
     - fhr_lane 4,264
   * - route-16
     - route-15's layouts with the top's closing ECO run again at 99ab286, whose new clock
       step delays five early SRAM clock pins (8 swaps): own-clocks passes (flat clk_core skew
       86.7 ps at SS), own-sta passes; signoff-47 SIGNOFF FAIL on ir (VDD 1.507%, VSS 1.560%)
       and rtl (which passes 7 of 7 when run again alone), electrical open on the 'tool:' row
     - barbuda_fhr +27.6 (sign-off)
     - 0
     - barbuda_fhr +6.7 at FF (sign-off)
     - 0
     - 0 (router); sign-off drc passes
     - barbuda_fhr 14,705
   * - route-17
     - route-16 with the clock step's second part at 5ba7a51: 65 SLVT leaf-level clock cells
       within 10 um of the two drop spots to RVT: signoff-48 SIGNOFF OPEN, every check
       passing but electrical, open on the 'tool:' row alone (IR drop VDD 1.470%, VSS 1.485%)
     - barbuda_fhr +27.5 (sign-off)
     - 0
     - barbuda_fhr +6.8 at FF (sign-off)
     - 0
     - 0 (router); sign-off drc passes
     - barbuda_fhr 14,705
   * - route-18
     - the top of the 16-pair insertion queue (f375487) on route-15's partition, with the tree
       builder's clusters (ec157f8) and the register tree's delay margin (4c96ceb) set from
       clock tree trials; stopped in its detailed route (33,726 violations after the first
       pass); no sign-off run
     - barbuda_fhr +0.8 (clk_core, global route repair)
     - 0
     - barbuda_fhr +15.0 (global route repair)
     - 0
     - 0
     - not recorded
   * - route-19
     - fhr_lane from an empty build, the same layout as route-15's
     - fhr_lane +155.8 (signoff-49)
     - 0
     - fhr_lane +7.6 (signoff-49)
     - 0
     - 0
     - 4,264
   * - route-19
     - the top of 7161f0e (the rate adapter's insert threshold and deletion level), routed; no
       closing ECO and no sign-off run
     - barbuda_fhr +2.2 (clk_core, global route repair)
     - 0
     - barbuda_fhr +15.0 (global route repair)
     - 0
     - 0
     - not recorded
   * - route-20
     - both levels of the present RTL again from an empty build; the partition repeats
       route-15's, the top routed; no closing ECO and no sign-off run
     - barbuda_fhr +1.0 (clk_core, global route repair)
     - 0
     - barbuda_fhr +15.0 (global route repair)
     - 0
     - 0
     - not recorded
   * - route-21
     - both levels of the present RTL with the top's channel straps; the partition repeats
       route-15's (signoff-51 SIGNOFF PASS); the top to GDS by the closing ECO of c911f7b:
       signoff-52 SIGNOFF FAIL (slew at FF, clock-pin slew at TT, rtl), its drop passing
       (VDD 1.00%, VSS 1.05%); the fix-up's layout, routed again in full, finished with no sign-off run
     - barbuda_fhr +5.5 (sign-off)
     - 0
     - barbuda_fhr +7.1 (sign-off)
     - 0
     - 0 (router), sign-off DRC clean
     - barbuda_fhr 15,351

Hold is shown before the clock tree for the placed runs, which the tree step repairs.
Testbench runs:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - run
     - what ran
     - result
   * - bench-1
     - ``signoff run --only lock,design,bench`` on the first integrated RTL
     - 10 of 11 runs pass; ``+test=markers`` failed on the testbench's own receiver model
   * - bench-2
     - ``signoff run --only lock,design,bench,mutants`` from a clean clone, as CI runs it
     - 11 of 11 runs pass, and both runs of the second bench; mutants 27 of 30 and 17 of 20 caught (24 of 30 before the second bench)
   * - coverage-1
     - ``signoff run --only lock,design,coverage`` on both levels, then the function checks as CI runs them
     - top 99.89% of lines and 99.63% of branches (99.35% and 98.04% before), partition 100% and 100% (95.41% and 91.74%); frames over 16,376 bytes with a short terminate fail their FCS (listed in signoff/pending)
   * - bench-3
     - ``signoff run --only lock,design,bench`` on the frozen RTL, the second bench by hand and under ``--only lock,design,coverage``
     - 11 of 11 runs pass, and the four configured runs of the second bench. ``relay_latency_ps`` 78,212 and ``marker_round_latency_ps`` 86,094. The ``long`` run still fails, and the skew run fails at ``AM_INTERVAL`` 128 and 150 (seed 1)
   * - bench-4
     - the RTL fixes of route-3: ``make unit``, ``make sweep``, ``signoff run --only lock,design,bench,coverage,mutants`` and ``--only lock,design,bench,gatesim`` with the new bench checks
     - 7 of 7 unit benches; 61 of 61 sweep runs (skew at 20 intervals and three seeds, and the long run); bench 21 of 21, coverage 99.9% and 99.6%, gatesim 22 of 22; mutants 27 of 30 and 20 of 20, after two new bench checks caught two of the five survivors (route-3.rst). ``relay_latency_ps`` unchanged at 78,212
   * - bench-5
     - the RTL changes after route-6 (static configuration held by the register file, idle
       raise of the rate adapter): ``make unit``, ``signoff run --only
       lock,design,bench,mutants``, ``make own-static``, ``make own-rate-margin``, ``make
       sweep``, ``make reset-sweep`` and the four-state check of the RTL
     - 7 of 7 unit benches; bench 22 of 22; mutants 28 of 30 and 19 of 20; own-static passes;
       own-rate-margin 15 of 16 corners, idle slack 0.80 to 2.37 blocks; 61 of 61 sweep
       runs; reset sweep 488 of 491, three ``core_rst_n`` cases relay frames with the reset
       configuration (bench-5.rst); four-state 34 of 34. ``relay_latency_ps`` unchanged at
       78,212

Records: `place-1 <place-1.rst>`_, `place-2 <place-2.rst>`_, `route-1 <route-1.rst>`_,
`signoff-1 <signoff-1.rst>`_, `signoff-2 <signoff-2.rst>`_, `route-2 <route-2.rst>`_,
`signoff-3 <signoff-3.rst>`_, `eco-1 <eco-1.rst>`_, `signoff-4 <signoff-4.rst>`_,
`route-3 <route-3.rst>`_ (with eco-2, signoff-5 and bench-4),
`route-4 <route-4.rst>`_ (with eco-3, signoff-6 and signoff-7),
`route-5 <route-5.rst>`_ (with signoff-8 and check-9),
`route-6 <route-6.rst>`_ (with signoff-10, signoff-11 and check-12),
`route-7 <route-7.rst>`_ (with signoff-13 to signoff-15, check-16 and check-17),
`route-8 <route-8.rst>`_ (with signoff-18, signoff-19 and check-20),
`route-9 <route-9.rst>`_ (with signoff-21 and check-22),
`route-10 <route-10.rst>`_ (with signoff-23 to signoff-25 and check-26),
`route-11 <route-11.rst>`_ (with check-27 and signoff-28 to signoff-31),
`route-12 <route-12.rst>`_ (with signoff-32 to check-39, signoff-40, handoff-41, release-42 and route-13),
`route-14 <route-14.rst>`_ (with signoff-43),
`route-15 <route-15.rst>`_ (with ci-15, signoff-44 and the unfinished signoff-45),
`route-16 <route-16.rst>`_ (with signoff-47 and the stopped signoff-46),
`route-17 <route-17.rst>`_ (with signoff-48),
`route-18 <route-18.rst>`_ (with rtl-18, unfinished),
`route-19 <route-19.rst>`_ (with rtl-19 and signoff-49, the top routed without its closing ECO),
`route-20 <route-20.rst>`_ (with rtl-20 and the unfinished signoff-50),
`route-21 <route-21.rst>`_ (the top's channel straps, with signoff-51 and signoff-52),
`bench-1 <bench-1.rst>`_,
`bench-2 <bench-2.rst>`_, `coverage-1 <coverage-1.rst>`_, `bench-3 <bench-3.rst>`_,
`bench-5 <bench-5.rst>`_.
