route-9: the top's register tree delayed to meet the partitions' registers
==========================================================================

Route-9 is the top ``barbuda_fhr`` built again from its clock tree step on commit 9134646, on
route-8's placement and its tree builder's result (``4_1_cts.odb``, whose inputs did not
change), and on route-7's partition. The tree step ran at 8 threads, everything after it at
``NUM_CORES=12``. It is not a clean ``make signoff``: the partition, the top's synthesis,
floorplan and placement were not built again, so the synthesis change of commit a92cdfa (the
partitions' core reset flops kept apart) is not in this layout.

What changed, and why
---------------------

Route-8's flat clk_core skew was 141.1 ps at SS against 100 ps: the top's registers, gated
registers and SRAM clock pins came at 394.8 to 473.9 ps and the partitions' registers at
478.7 to 535.9 ps, 62 ps after the top's at their medians. The tree builder balances the
partitions' clock pins against the top's register tree and leaves out the partition's own
insertion (193.2 to 213.4 ps at SS in the partition's run). A probe on route-8's tree step
database (``4_2_tree.odb``) read the same gap before routing:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - route-8, SS
     - placement estimate
     - global-route estimate
     - routed (flat)
   * - partitions' clk_core pins
     - 362.4 to 377.6 ps
     - 363.9 to 375.2 ps
     - about 286 to 322 ps (registers less the partition's insertion)
   * - top sinks, median
     - 501.5 ps
     - 512.6 ps
     - about 445 ps
   * - partitions' registers after the top's median
     - about 70 ps
     - about 60 ps
     - 62 ps

Both estimates read both groups about 60 to 75 ps later than the routed layout does, but
they read the gap between them. The tree step (``flow/barbuda_fhr/clock.tcl``) now:

Register tree delay (``FHR_PARTITION_CLOCK_LATENCY``, ``FHR_PARTITION_CLOCK_MARGIN``)
   Buffers (``FHR_BALANCE_BUFFER``, BUFx4) go ahead of the register tree's root, the tree
   builder's ``clkbuf_regs_0_clk_core``, until the median of the top's sinks on the placement
   estimate reaches the partitions' registers (the median of their clk_core pins plus 204 ps,
   the partition's median insertion at SS) less 20 ps. This comes before the SRAMs and clock
   gates are hung on the register tree, so they follow it; the partitions stay as the tree
   builder made them.
Partition pins padded on the global route
   The four partitions' clk_core pins join the pad rounds: each is wanted where its registers
   meet the median of the top's sinks on the global route, and pad buffers beside the pin
   delay it there. The 20 ps margin leaves them early on purpose, since a pad can only delay.
Partition clock pin buffers first (``flow/barbuda_fhr/pin_buffers.tcl``)
   The buffers beside the partitions' far clock pins, which the tree edits used to add after
   the hooks, now come before the delay, so that the pins are measured as they stay.

Trials of the tree step
~~~~~~~~~~~~~~~~~~~~~~~

The first ran the tree builder again on route-8's placement with the partitions' clk_core pins
taken off, at 4 threads; the others ran on route-8's ``4_1_cts.odb``, at 8 threads:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - trial
     - what it showed
     - what followed
   * - partitions hung like the SRAMs (not committed)
     - the partitions' clk_core pins taken off before the tree builder and hung on the register
       tree through hook buffers and repeaters: on the global route ``u_lane3`` came 80 ps
       late (559.2 ps against 479.2 ps), its branch from a net at 144.9 ps taking 210 ps over
       284 um, about 0.7 ps a micron where the choice counted 0.3; no earlier net stood within
       the 320 um reach, the clk_core port being at the die's north edge and ``u_lane3`` at its
       south-west corner
     - dropped: the tree builder's own trunk reaches the partitions sooner
   * - delay to the partitions' registers (margin 0)
     - 4 buffers took the top's median from 466.2 to 559.2 ps against 556.1 ps; on the global
       route the top's median was 604.8 ps and the partitions' registers 548.3 to 569.8 ps:
       the hooks, pads and edits after the delay added 46 ps to the top's sinks and 14 ps to
       the partitions' pins; 10,615 hold buffers after the tree
     - stopped; a margin of 20 ps, and pads on the partition pins for the rest
   * - margin 20 ps, partition pins padded (9134646)
     - the run below
     - kept

Tree step
~~~~~~~~~

Three BUFx4 buffers ahead of ``clkbuf_regs_0_clk_core`` took the median of the top's sinks
on the placement estimate from 466.2 to 537.4 ps against 536.1 ps (the partitions' pins at
334.7 to 349.9 ps, their registers at 556.1 ps, less the 20 ps margin). The correction on the
placement estimate still does not settle (worst miss 67.1, 70.7, 84.9, 78.8, 102.9 and 72.0 ps
over six rounds). On the global route the median of the ungated sinks is 585.5 ps, and the
pad rounds took the worst miss from 104.7 to 31.3 ps (236, 62, 19 and 14 changes). The
partitions' registers then stand at 581.6 to 588.5 ps with one or two pads each, and the gate
and SRAM pins within -34.7 to +38.5 ps of their targets (route-8: -31.7 to +26.6 ps). The
whole tree on the global route: 16,510 sinks of the top from 530.8 to 623.1 ps, 10% to 90%
from 568.3 to 601.8 ps. The step placed 85 repeaters and 188 pad buffers (route-8: 102 and
155). Hold repair after the tree inserted 9,331 buffers (route-8: 8,173), and 448 more after
global routing (route-8: 644).

Routed result
~~~~~~~~~~~~~

Global routing had no overflow, and found no setup violation after its repair. Detailed
routing took 77 minutes at 12 threads, with a CI rehearsal running beside it at low priority
for its first half hour, and ended with no violation after 9 iterations (31,952, 3,863, 2,504, 68,
23, 6, 6, 8 and 0). The closing swaps read setup +3.6 ps and hold -2.1 ps before them
(route-8: +6.0 and -4.1 ps); 8 setup swaps took setup to +34.3 ps and 68 hold swaps hold to
+6.0 ps (the session's own setup figure after ``replace_cell`` reads -2,451.5 ps again, as on
route-8), and the shift-mode round made 40 swaps first. The final report, from the extracted
parasitics one corner a session, reads clk_core setup +34.3 ps at SS and hold +7.7 ps at FF,
no TNS, 108,707 cells and 15,229 um2 of cell area (route-8: 15,142).

Sign-off runs
-------------

The partition is route-7's, unchanged, and its last full run (signoff-18, SIGNOFF PASS) stands;
it was not run again.

The top's full run (signoff-21, ``signoff run signoff/barbuda_fhr.toml -j 9``,
``route-9/signoff-21.txt``) ran with the pending rows of route-8's record. Every check of the
design passes, electrical is OPEN on the 'tool:' row for the 640 west ports alone (tried again
with signoff 1.6d), and the verdict is SIGNOFF FAIL on the record check alone, for one figure
that moved up:

::

    OPEN  electrical   12 of 13 items passed, 806 s
    FAIL  record       26 of 27 items passed, 0 s
            fail setup_slack_ns: 0.034257, recorded as 0.006039 (within 0.02)
    SIGNOFF FAIL barbuda_fhr (not signed off): 27 passed; failed: record; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults

It ran in a clone without the locked limits beside it, so its lock check reads N/A. check-22
(``route-9/check-22.txt``) runs ``--only lock,slack --record`` on the same layout in the
project, with the locked limits beside it: lock and slack (42 of 42) pass, and the record check wrote
3 figures to runs/signoff.csv (period, setup +34.3 ps, hold +7.5 ps); the run is PARTIAL, as
every ``--only`` run is. No full run has been made with the recorded figures of route-9.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - route-8 (signoff-19)
     - route-9 (signoff-21)
   * - setup, func SS / shift SS
     - +6.0 / +131.9 ps
     - +34.3 / +142.3 ps
   * - hold, SS / TT / FF, both modes
     - +21.8 / +18.3 / +8.3 ps
     - +21.9 / +16.7 / +7.5 ps
   * - slew over 320 ps
     - none, worst 277.4 ps
     - none, worst 280.3 ps
   * - clock-pin slew at TT
     - 47.8 ps
     - 51.6 ps
   * - port skew at port registers
     - 24.0 ps
     - 30.9 ps
   * - IR drop, VDD / VSS (top's share 1.5%)
     - 1.42% / 1.42%
     - 1.42% / 1.22%
   * - power at TT
     - 181.4 mW
     - 181.3 mW
   * - wire length
     - 1,088,956 um
     - 1,090,196 um
   * - placed cells, cell area
     - 15,142 um2
     - 108,707, 15,229 um2

Own checks
----------

Each ran on this build (``route-9/own-checks.txt`` holds the excerpts):

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - check
     - route-9
     - route-8
   * - own-clocks
     - pass: clk_core skew 76.6 ps at SS and 63.5 ps at FF, insertion 551.6 and 366.4 ps; at
       SS the top's registers 494.7 to 546.6 ps, gated registers 483.5 to 538.9 ps, SRAM
       clock pins 475.1 to 551.6 ps, the partitions' registers 501.1 to 530.5 ps; tx_clk
       40.1 ps skew at SS
     - miss: 141.1 ps and 107.7 ps, insertion 535.9 ps
   * - own-sta
     - pass: clk_core setup +34.3 ps at SS, hold +7.7 ps at FF; shift setup +13.4 ps at SS on
       the path from ``lane_core_rst_n[0]`` into ``u_lane3`` (rx_clk3), the flop still shared
       by the four partitions in this synthesis
     - miss: that path at -7.1 ps
   * - own-crossings
     - pass: 88 of 88 buses, worst bit skew 74.7 ps and path 167.1 ps at SS
     - pass: 103.1 ps and 197.2 ps
   * - own-floorplan
     - pass: 58.55%, channels 6.21 and 5.92 um, SLVT 21.9%, 9.8%, 16.1%
     - pass
   * - own-ports
     - pass: 644 of 644, 1.01 um
     - pass
   * - own-ir
     - pass: VDD 1.64%, VSS 1.42% for both levels added
     - pass: 1.64% and 1.62%
   * - own-scan
     - pass: all 16 top chains and 3 partition chains
     - pass
   * - reset-sweep-gates
     - pass: 491 of 491 on the final netlists of both levels (1,333 s)
     - pass

The partition's checks (own-xcheck of its netlist) and the RTL checks (own-static,
own-rate-margin, reset-sweep, formal) were not run again: neither the partition nor the RTL
changed. own-rate-margin stays at 15 of 16 corners.

Hand-off
--------

``make handoff`` built the hand-off views from route-9, and ``make handoff-check`` passes on
them (``route-9/handoff-check.txt``). The top's clk_core timing on the partition's views equals
flat timing through both netlists: setup +34.3 ps at SS, hold +7.7 ps at FF (route-8: hold
+8.3 ps on the views and +3.6 ps flat); ``route-9/handoff-timing.txt`` has every clock.

What stays open
---------------

- Route-9 is not a clean ``make signoff``; the top's synthesis with the partitions' core reset
  flops kept apart (a92cdfa) has been placed once as a trial and never routed.
- The tree step's placement-estimate correction still does not settle, and the register tree
  delay aims by a 20 ps margin taken from one trial; the pads on the global route do the rest.
- The rate adapter's corner beyond the required lane skew (own-rate-margin, 15 of 16).
- The 'tool:' row for the west ports.
