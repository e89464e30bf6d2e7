route-8: the top rebuilt from placement with repeated clock-gate hooks and buffered reset ports
================================================================================================

Route-8 is the top ``barbuda_fhr`` built again from placement on commit 2b94261, at
``NUM_CORES=12``, on the partition of route-7 (its views, GDS and netlist, unchanged) and on
route-7's synthesis and floorplan of the top, whose inputs did not change. It is not a clean
``make signoff``: the partition, the top's synthesis and its floorplan were not built again.
The partition's sign-off run (signoff-18) and the RTL checks were run again beside it.

What changed, and why
---------------------

Each change answers a miss of route-7 (runs/route-7.rst).

Clock-gate and SRAM hooks repeated (``flow/barbuda_fhr/clock.tcl``, ``FHR_CLOCK_REPEATER*``)
   Route-7 hung each clock gate that needs an early clock on an upper net of the register
   tree through a buffer beside that net's driver, so the branch to the gate was one wire of
   up to 315 um. Two such branches of equal length read 42 and 70 fF extracted and 111 and
   261 ps of wire delay at FF, which no estimate before routing showed; they gave the gated
   registers 276.5 ps of spread, the hold misses between gated FIFO entries, ten slew misses
   and the IR hot spot. Now every branch longer than 70 um gets a BUFx8 every 70 um on the
   straight line from the hook buffer to the pin, moved out of the SRAMs, the partitions and
   the keep-out with 3 um to spare.
Hook choice by arrival plus branch (``FHR_CLOCK_BRANCH_DELAY``)
   The hook correction chose the net whose driver's arrival came closest to its target, so a
   pin moved to a far net arrived later by the branch. The choice now adds 0.3 ps a micron of
   branch (a BUFx8 stage of 70 um of M5 is about 13 ps of cell and 9 ps of wire).
Late pins moved on the global route
   A pin late by more than a pad buffer on the global route now moves its hook to an upper net
   that arrives earlier by its miss; route-7 left 23 pins late by 10 to 101 ps.
Reset ports buffered (``flow/barbuda_fhr/west_ports.tcl``)
   ``rx_rst0_n`` to ``rx_rst3_n`` feed the top's consumer reset synchronizers since bench-5,
   and the flow had stripped their port buffers like those of the other west ports; two
   reached their loads at 660 ps. They now keep the port buffers and repair that placement
   gives them, as ``tx_rst_n`` does. ``make own-ports`` leaves them to the sign-off command
   with ``tx_clk`` and ``tx_rst_n`` and judges the other 644 west ports.
Scan segment net names (``flow/lib/scan.tcl``, commit c69047d)
   The partition's ``scan_out[1]`` net is renamed ``scan_segment_out_N`` before the port
   leaves it, so that the Verilog netlist no longer joins it to the port. First built here.
Functional comparison with the partitions' scan inputs held (``signoff/barbuda_fhr.toml``)
   ``[[inserted]]`` holds ``u_lane0/scan_in[1]`` to ``u_lane3/scan_in[1]`` at 0, as it holds
   ``scan_en``: the scan segments feed them from top flops where the RTL wires the ports, and
   inside the partition each reaches only its first scan flop's SI, unread with ``scan_en``
   low. check-17 (``route-7/check-17.txt``) ran equiv and rtl so on route-7's layout: both
   pass, the macros and the 110 undecided registers included, and their three pending rows
   went.

Trials of the tree step
~~~~~~~~~~~~~~~~~~~~~~~

The tree step (``4_2_tree``) ran three times on this build's ``4_1_cts.odb``, and once beside
it on route-7's, at 3 threads:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - commit
     - what it showed
     - what followed
   * - d45277b
     - on route-7's tree: the correction's worst miss 139.3, 124.5, 115.7, 119.3, 113.4 and
       147.0 ps over six rounds, 52 to 56 of the 72 pins moving each round; then the global
       route overflowed on M4 and M5 (267, GRT-0116), with repeaters standing on SRAMs
     - this build's run stopped before its rounds
   * - 4f8fa7e
     - the branch term added
     - stopped before its rounds, once the overflow was seen
   * - 2b94261
     - repeaters outside macros and the keep-out: the run below
     - kept

Tree step
~~~~~~~~~

The correction on the placement estimate still does not settle: its worst miss went 65.4,
96.7, 91.1, 69.3, 67.3 and 78.1 ps over the six rounds, 46 to 66 pins moving each round
(route-7: 125.5 to 355.6 ps). On the global route the median of the ungated sinks is
510.1 ps, and the pad rounds took the worst miss from 162.5 ps to 31.8 ps (202, 54, 13 and
9 changes, three late pins moved). All 72 gate and SRAM pins then stand within -31.7 to
+26.6 ps of their targets (route-7: 23 pins late by 10 to 101 ps); the earliest are SRAMs
(``u_extract.g_antenna[1].u_grid.g_buffer[0].g_bank[1]`` 31.7 ps ahead of its target, which
is itself 20 ps ahead of the median). The whole tree on the global route: 16,514 sinks from
362.6 to 543.2 ps, 10% to 90% from 496.0 to 524.7 ps (route-7: 360.3 to 595.2 ps). The step
placed 102 repeaters and 155 pad buffers. Hold repair after the tree inserted 8,173 buffers
(route-7: 9,362), and 644 more after global routing (route-7: 644).

Routed result
~~~~~~~~~~~~~

Global routing had no overflow. Detailed routing took 86 minutes at 12 threads, with a CI
rehearsal running beside it at low priority, and ended with no violation after 8 iterations
(20,995, 3,026, 1,997, 63, 10, 9, 9 and 0). The longest routed wire of any hook branch is now
106.1 um (``clkrep_net_350``, between two repeaters, where route-7 had single branch wires of
315 um); gate branches after the last repeater are at most 77.1 um, SRAM branches 92.5 um.

The closing swaps read setup +6.0 ps and hold -4.1 ps before them (route-7: +10.9 and
-107.3 ps) and took hold to +5.0 ps with 226 swaps in two rounds. After the swaps that session
read setup -2,445.0 ps, from its parasitics after ``replace_cell``; the swapped database read
again with its extraction gives setup +6.04 ps in functional mode (a separate session,
``report_checks`` at both corners), and the sign-off run below extracts it anew.

Sign-off runs
-------------

The partition's full run (signoff-18, ``signoff run signoff/fhr_lane.toml -j 3`` on route-7's
partition layout, ``route-8/lane-signoff.txt``) gives SIGNOFF PASS with 26 checks, as
signoff-13 did. It ran in a clone without the locked limits beside it, so its lock check
reads N/A.

The top's full run (signoff-19, ``signoff run signoff/barbuda_fhr.toml -j 9``,
``route-8/signoff-19.txt``) ran with route-7's pending rows less the three that check-17
settled. Every check of the design passes; the run ends in SIGNOFF FAIL on the rows:

::

    FAIL  structure    fail pending/drivers: nothing fails under the pending row barbuda_fhr:structure:drivers: remove the row
    FAIL  electrical   fail pending/slew/func/SS ... slew/shift/FF: nothing fails under the pending rows (6)
                       fail port_buffers: 640 ports meet logic with no buffer or pad between [open: tool: ...]
    FAIL  slack        fail pending/hold/func/FF ... hold/shift/SS: nothing fails under the pending rows (6)
    FAIL  ir           fail pending/drop/VDD, drop/VSS: nothing fails under the pending rows
    FAIL  record       fail hold_slack_ns: 0.008335, recorded as -0.098624 (within 0.02)
    SIGNOFF FAIL barbuda_fhr (not signed off): 24 passed; failed: structure, ir, slack, electrical, record

Its figures, against signoff-15 on route-7:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - route-7 (signoff-15)
     - route-8 (signoff-19)
   * - setup, func SS / shift SS
     - +10.9 / +101.9 ps
     - +6.0 / +131.9 ps
   * - hold, SS / TT / FF, both modes
     - -29.4 / -72.2 / -98.6 ps (550 endpoints at FF)
     - +21.8 / +18.3 / +8.3 ps
   * - slew over 320 ps
     - 16 pins, worst 743 ps
     - none, worst 277.4 ps
   * - clock-pin slew at TT
     - 45.5 ps
     - 47.8 ps
   * - port skew at port registers
     - 18.6 ps
     - 24.0 ps (clk_smp; clk_core 7.1 ps)
   * - IR drop, VDD / VSS (top's share 1.5%)
     - 2.30% / 2.04%
     - 1.42% / 1.42%
   * - equiv, rtl
     - macros differ, 110 registers undecided
     - pass, pass (80 points on random cycles)
   * - power at TT
     - 180.7 mW
     - 181.4 mW
   * - wire length
     - 1,092,430 um
     - 1,088,956 um

check-20 (``route-8/check-20.txt``) runs, in the project with the locked limits beside it and
the stale rows removed, ``--only lock,structure,electrical,slack,ir,routing,parasitics,power,size,exceptions,constrained -j 5 --record``
on the same layout. Lock, size, structure, parasitics, slack (42 of 42), power, routing, IR,
exceptions and constrained pass, and electrical is OPEN on the 'tool:' row for the west ports
alone (640 ports; route-7 had 644, the four ``rx_rst`` ports with them). The run is PARTIAL, as
every ``--only`` run is. It wrote 10 figures to runs/signoff.csv, hold_slack_ns among them.

No full run of the top has been made with the final pending rows.

Own checks
----------

Each ran on this build (``route-8/own-checks.txt`` holds the excerpts):

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - check
     - route-8
     - route-7
   * - own-sta
     - miss: shift setup -7.1 ps at SS, 8 endpoints, from ``lane_core_rst_n[0]`` to RX FIFO
       write flops of ``u_lane3`` (rx_clk3); every other item passes (clk_core setup +6.0 ps
       at SS, hold +3.6 ps at FF, no unannotated driver)
     - miss: hold -98.6 ps at FF; the same shift path at -6.7 ps; 8 unannotated drivers
   * - own-clocks
     - miss: clk_core skew 141.1 ps at SS (107.7 ps at FF), insertion 535.9 ps passes
     - miss: 276.5 ps and 626.9 ps
   * - own-crossings
     - pass: 88 of 88 buses, worst bit skew 103.1 ps and path 197.2 ps at SS
     - miss on the 8 unannotated drivers only
   * - own-floorplan
     - pass: 58.55%, channels 6.21 and 5.92 um, SLVT 21.9%, 9.9%, 16.2%
     - pass
   * - own-ports
     - pass: 644 of 644, 1.01 um
     - miss on ``rx_rst0_n`` to ``rx_rst3_n``
   * - own-ir
     - pass: VDD 0.22% + 1.42% = 1.64%, VSS 1.62%
     - pass: 2.52%, 2.24%
   * - own-scan
     - pass: every chain of both levels, chains 4 to 7 at 5,754 flops
     - miss: chains 4 to 7 at 4,107
   * - own-xcheck
     - pass
     - pass
   * - reset-sweep, reset-sweep-gates
     - pass: 491 of 491 on RTL and on the final netlists
     - pass
   * - own-static, formal
     - pass
     - pass
   * - own-rate-margin
     - miss: 15 of 16 corners (RTL unchanged)
     - miss: the same

flat clk_core by group at SS (``make own-clocks``; its report has the histograms in 10 ps
bins, in ``route-8/own-checks.txt``):

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - group
     - sinks
     - route-7 (ps)
     - route-8 (ps)
   * - top registers, ungated
     - 13,830
     - 420.5 to 471.4
     - 421.5 to 473.9
   * - top SRAM clock pins
     - 24
     - 403.5 to 490.1
     - 394.8 to 448.2
   * - top registers behind clock gates
     - 2,656
     - 350.4 to 626.9
     - 432.5 to 473.1
   * - partitions' registers
     - 4 x 2,464
     - 461.9 to 505.7
     - 478.7 to 535.9, 21.3 within each
   * - all, skew and insertion
     - 26,366
     - 276.5 and 626.9
     - 141.1 and 535.9

The gated registers now sit inside the ungated registers' band, and the top's own sinks span
79.1 ps. The skew that is left lies between the top and the partitions: the partitions'
clock pins arrive up to 62 ps late for the top's registers. The tree step set those pins
against its global-route estimate of the top registers' median, 510.1 ps, and the routed top
registers came out earlier (421.5 to 473.9 ps). What has to change: balance the partition
pins against the top registers' routed arrival, and lower the SRAMs' lead.

The flat shift-mode path is the same as route-7's: synthesis merged the four
``lane_core_rst_stage_n`` and ``lane_core_rst_n`` flops, which the RTL keeps apart for each
partition, into one of each, so ``lane_core_rst_n[0]`` drives all four partitions and 363 ps
of the path to ``u_lane3`` lie in the top. The path ends at D pins that ``scan_en = 1`` leaves
unread in shift, and is live in capture, where the shift SDC bounds the tester clocks at
1.0 ns. The partition views that the top's flow and its sign-off run use show no such path.

Hand-off
--------

``make handoff`` built every view from this build, and ``make handoff-check`` passes
(``route-8/handoff-check.txt``; the table of the top's slack on the partition's views against
flat timing is ``route-8/handoff-timing.txt``). clk_core hold at FF reads +8.3 ps on the views
and +3.6 ps flat, 4.7 ps less.

Layout pictures: ``route-8/barbuda_fhr_placement.png`` (placement with the macros) and
``route-8/barbuda_fhr.png`` (routing), from ``make top-final-report`` on this build.
