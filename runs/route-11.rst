route-11: ``make signoff`` of both levels, resumed at the top's tree step
==========================================================================

Route-11 is ``make signoff THREADS=12 SIDE_THREADS=3`` in a clone of commit dee4ff1, with a
``build/`` that started empty. Like route-10 it builds both levels from the RTL to GDS with
their closing ECOs, runs the sign-off command on each and every own check
(``scripts/signoff_all.sh``).

It is not one uninterrupted run from a clean checkout:

- The clone started from 4518950 at 22:29 UTC on 2026-12-27, with an empty ``build/``. The
  partition's layout, the top's synthesis, floorplan and placement, and the top's tree step
  up to its hold repair ran from that commit. The tree step then stopped on signal 11 in the
  new repair of hold from the partitions' outputs (``flow/lib/repair.tcl``), which asked a pin
  for its slack while it still held the found paths.
- 5afe297 and dee4ff1 mend that procedure: it reads every path before it asks any pin, and
  builds its buffers in the database as the clock pads are, since ``insert_buffer`` stopped on
  signal 11 as well in a trial on the same database. The two commits change
  ``flow/lib/repair.tcl`` alone, and the procedure does nothing unless
  ``FHR_PARTITION_HOLD_EXTRA`` is set, which only the top's setup does.
- The clone was brought to dee4ff1, the tree step's database was deleted, and ``make signoff``
  ran again at 00:15 UTC on 2026-12-28. Make found the partition and the top up to their
  placement built, and ran everything from the top's tree step on. Beside it the RTL checks
  ran again but own-static, whose results make found up to date, and the partition's sign-off
  run ran again. The tree step read the same figures as in the
  stopped attempt up to its hold repair.

Before this clone, two starts of route-11 at 9e339c9 and 56e2a56 were stopped during the
partition's layout, each to take in the next change below.

Changes since route-10
----------------------

Each answers a miss of route-10 (runs/route-10.rst):

- 6f5f5ab: the crossing entry of the partitions' resets names all four ``lane_core_rst_n``
  flops (crossings in signoff-25; check-26 passed with it on route-10).
- 425416a: a leaf buffer further than 80 um from its driver hangs on the register tree through
  a hook of its own (own-clocks: 690 of the top's registers at 560 to 631 ps on leaf buffers
  133 to 150 um from their driver).
- 9e339c9, 5afe297, dee4ff1: after the tree, endpoints that paths from the partitions' outputs
  reach with less than 30 ps of hold (the flow's 15 ps and ``FHR_PARTITION_HOLD_EXTRA`` = 15),
  and with at least 40 ps of setup, get a BUFx2 ahead of their pin, a round at a time (hold at
  FF, -0.8 ps on ``u_lane3``'s scan path). A far hook buffer within 6 um of another steps 6 um
  at a time along its branch (``FHR_HOOK_SPREAD``; the VDD drop of 1.75% at four BUFx12
  within 5 um).
- 56e2a56: no clock pin hangs on the net of a hooked leaf buffer, since such a net moves with
  its hook.
- 4518950: up to eight pad rounds on the global route in place of four.

A trial tree step on route-10's placement (the tree step alone, four threads, the flow files of
9e339c9) came before: it read the whole tree at 557.5 to 660.1 ps on the global route (10% to
90%: 600.6 to 626.9 ps), with 44 of 119 far hook buffers stepped for room. Its latest pins
were leaf buffers 15 to 47 ps late with no pad, since its fourth and last pad round could no
longer move late pins (87, 38 and 19 moved in the first three): hence 4518950. The correction
rounds on the placement estimate did not settle, in that trial or in route-11 (worst miss 83
to 230 ps, over 110 of the 155 hooked pins moving every round); the pad rounds on the global
route are what bring the pins to their targets.

Partition
---------

The partition came out bit for bit as route-10's (and route-7's): the final database, netlist,
abstract and three timing views have the same MD5 sums, and the SPEF differs only in its date
line. Its layout took 44 minutes at 12 threads, with the two stopped starts' trial tree step
beside it.

- signoff-28 (``signoff run signoff/fhr_lane.toml --release -j 3``, on the partition as built
  by the clone at 4518950, ``route-11/lane-release.txt``): SIGNOFF PASS under the release
  bars, 27 checks.
- signoff-29 (the partition's run of ``make signoff``, ``-j 3``, ``route-11/lane-signoff.txt``):
  SIGNOFF PASS, 27 checks; setup +136.3 ps, hold +8.1 ps, the figures equal to those recorded.

Top layout
----------

Synthesis gave 94,848 cells, as route-10's. The tree step put three delay buffers ahead of the
register tree (the top's median on the placement estimate from 464.5 to 539.6 ps against
534.6 ps), hung 79 leaf buffers by hooks of their own, and placed 119 far hook buffers, 44 of
them stepped along their branch for room. On the global route the top's median was 615.2 ps
(route-10: 592.4 ps). The eight pad rounds took the worst miss of the hooked pins from 167.4 to
33.9 ps, moving 108, 41, 23, 22, 8, 4, 1 and no late pins; the whole tree read 562.2 to
676.2 ps (10% to 90%: 616.4 to 646.3 ps) and the partitions' registers 609.7 to 618.7 ps, with
``u_lane3`` still the earliest by 6.4 ps. Hold repair inserted 9,928 buffers after the tree; the
repair of hold from the partitions' outputs then found 765 endpoints under 30 ps (worst
15.0 ps), buffered 610 of them in two rounds, and left 312 under 30 ps (worst 23.0 ps) whose
setup slack was under 40 ps. Global routing had no overflow and inserted 587 hold buffers
(route-10: 565). Detailed routing took 66.5 minutes at 12 threads, beside the partition's
sign-off run, and ended with no violation. The closing ECO read setup -1.4 ps and hold -2.6 ps
before it; 17 setup swaps and 52 hold swaps took them to +15.3 and +4.4 ps in its own session,
and the shift-mode round took shift setup from -53.4 to +118.6 ps with 28 swaps. The top's
layout ended at 02:28 UTC.

signoff-30
----------

``signoff run signoff/barbuda_fhr.toml -j 9``, the top's run of ``make signoff``
(``route-11/signoff-30.txt``):

::

    OPEN  electrical   12 of 13 items passed, 966 s
    FAIL  slack        42 of 44 items passed, 972 s
            fail pending/hold/func/FF: nothing fails under the pending row barbuda_fhr:slack:hold/func/FF: remove the row
            fail pending/hold/shift/FF: nothing fails under the pending row barbuda_fhr:slack:hold/shift/FF: remove the row
    FAIL  ir           2 of 3 items passed, 2471 s
            fail pending/drop/VDD: nothing fails under the pending row barbuda_fhr:ir:drop/VDD: remove the row
    FAIL  record       26 of 27 items passed, 0 s
            fail excepted_endpoints: 2295, recorded as 2297 (within 0.02)
    SIGNOFF FAIL barbuda_fhr (not signed off): 26 passed; failed: ir, slack, record; open: electrical; not applicable: frozen, antenna, rebuilt, faults

Every check of the design passes: hold at FF, the miss of route-10, is +7.1 ps on the
partition's views in both modes, and the VDD drop, route-10's other miss, is 1.46% against
1.5%. The run fails on the pending rows of those two misses, which the pending list still held,
and on the excepted-endpoint count that route-10 had already moved. ea63371 takes the rows out;
the closing run signoff-31 below records the figures.

Figures of signoff-30, with route-10's signoff-25 in brackets: setup +15.3 ps func SS (+19.8),
+118.6 ps shift SS (+107.6); hold +28.5, +18.4 and +7.1 ps at SS, TT and FF (+11.0, +5.3,
-0.8); no slew over 320 ps, worst 291.5 ps at FF (289.8); capacitance worst 18.3 fF against
23.0 fF; clock pin slew 34.3 ps at TT (35.3); port skew 24.6 ps at SS (22.7); IR VDD 1.46% at
``clkbuf_leaf_941_clk_core_regs`` (1.75%), VSS 1.31% (1.40%); power 182.4 mW (181.5); wire
1,109,400 um (1,103,573); 15,380 um2 of cells (15,312); 86,973 logic cells; die 100,847 um2.

signoff-31
----------

``signoff run signoff/barbuda_fhr.toml --record -j 14`` in the route-11 clone brought to
ea63371, whose pending list no longer holds the hold and VDD drop rows
(``route-11/signoff-31.txt``). It ran alone, from 03:30 to 04:04 UTC:

::

    OPEN  electrical   12 of 13 items passed, 305 s
            fail port_buffers: 640 ports meet logic with no buffer or pad between: rx_data0[0], ... [open: tool: ...]
    PASS  slack        42 of 42 items passed, 310 s
    PASS  ir           2 of 2 items passed, 1393 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN barbuda_fhr (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

28 checks pass, and electrical is open on the 'tool:' row for the 640 west data ports alone,
where ``make own-ports`` stands in (it passes on route-11). The figures that it wrote to
runs/signoff.csv are those of signoff-30. A run of ``--release`` on the top was not made: it
cannot pass while the 'tool:' row is open.

Own checks
----------

``make signoff`` ended at 03:29 UTC, 3 hours 14 minutes after the resumed start, and failed on
three steps (``route-11/make-signoff.txt``): signoff-barbuda_fhr (signoff-30, above),
own-clocks and own-rate-margin. Every other step passed; ``route-11/own-checks.txt`` holds the
excerpts.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - check
     - result
     - figure (route-10 in brackets)
   * - own-clocks
     - miss
     - clk_core insertion 604.4 ps at SS against 595 ps (631.0), 396.4 ps at FF; skew 99.5 ps at
       SS (155.9) and 71.3 ps at FF (119.3), both within 100 ps. At SS the top's registers
       spread from 521.8 to 604.4 ps (482.9 to 631.0), its SRAM clock pins 505.0 to 561.3 ps,
       its gated registers 516.0 to 563.4 ps, the partitions' registers 531.4 to 573.0 ps, with
       ``u_lane3`` at 546.5 to 567.0 ps (475.1 to 496.4). 74 of the top's registers come at 600
       to 604.4 ps, the latest ``u_extract.u_prb_align.g_lane[9].g_group[5].stored[3]``; they
       have not been traced further.
   * - own-sta
     - pass
     - clk_core setup +15.3 ps at SS, hold +7.1 ps at FF (flat, as on the views); shift setup
       +141.2 ps at SS
   * - own-crossings
     - pass
     - 88 Gray buses, worst bit skew 83.6 ps and path 184.6 ps at SS
   * - own-floorplan
     - pass
     - 58.55%; channels 6.21 and 5.92 um; SLVT 21.9%, 12.7% and 17.4%
   * - own-ir
     - pass
     - VDD 0.22% + 1.46% = 1.68%, VSS 0.20% + 1.31% = 1.51% (at most 3%)
   * - own-ports
     - pass
     - 640 west data ports and the four rx_clk ports, each alone with its partition pin, 1.01 um
   * - own-rate-margin
     - miss
     - 15 of 16 corners, as before (the RTL is unchanged): 10,000-byte frames at 477 ns of lane
       skew and -100 ppm underflow 24 times
   * - own-scan, own-xcheck, own-static, reset-sweep, reset-sweep-gates, formal
     - pass
     - as in route-10

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - route-10
     - route-11
     - limit
   * - top hold at FF, partition views (sign-off)
     - -0.8 ps
     - +7.1 ps
     - at least 0
   * - top VDD drop (sign-off)
     - 1.75%
     - 1.46%
     - at most 1.5%
   * - flat clk_core skew, SS
     - 155.9 ps
     - 99.5 ps
     - at most 100 ps
   * - flat clk_core insertion, SS
     - 631.0 ps
     - 604.4 ps
     - at most 595 ps
   * - top setup, func SS (sign-off)
     - +19.8 ps
     - +15.3 ps
     - at least 0
   * - hold buffers after the tree, partition hold, global route
     - 9,959, none, 565
     - 9,928, 610, 587
     - none
   * - top detailed route
     - 50.7 min, 0 violations
     - 66.5 min, 0 violations
     - no violation

Layout pictures: ``route-11/barbuda_fhr.png`` (routing) and ``route-11/barbuda_fhr_placement.png``
(placement, partitions and macros), both written by ``make top-final-report`` on route-11.

check-27
--------

After route-10 the sign-off command's notes asked that every 'tool:' row be tried again.
``signoff run signoff/barbuda_fhr.toml --only electrical`` on route-10 (``route-11/check-27.txt``)
gives the same 640 west ports, with signoff 1.6d; signoff-30 gives the same again.
