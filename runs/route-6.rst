route-6: both levels again, the partition at 58% and the top's gates on its register tree
==========================================================================================

Route-6 builds both levels again from synthesis. The partition is sized for the specification's
58% utilization, its timing views carry electrical limits on every pin, and its transmit lanes
are defined through their reset. The top has two RTL fixes, hangs each clock gate on its
register tree at the arrival its registers need, splits long wires before routing, and runs
the routed fix-up after its closing swaps. Thread counts: the partition at ``NUM_CORES=6``
(its first 58% layout at 8), the top at ``NUM_CORES=12``.

RTL changes after the freeze
----------------------------

Each was asked for by a failing check, which now passes.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - change
     - failing check before
     - after
   * - transmit lanes defined through their reset (``fhr_lane.sv``, ``fhr_lane_gearbox_tx.sv``):
       the gearboxes hold the new block phase while ``tx_rst_n`` is asserted, and ``tx_data``
       reads zeros until the second tx_clk edge after release
     - ``make own-xcheck``: ``tx_data0`` to ``tx_data3`` unknown through reset and for 25
       samples after it (route-5); the partition's route-4 netlist unknown on ``tx_data`` at
       32 of 32 edges in reset
     - RTL and the partition's netlist pass; the unit testbench and the south model expect
       zeros
   * - a bad frame ending in the cycle after a symbol swap no longer mutes the next symbol
       (``fhr_extract_grid_control.sv``)
     - ``fhr_extract_tb`` case written for it: ``bad frame ending after its swap muted 1
       symbols``
     - passes
   * - a clearing write clears its counter on the edge at which the read data samples it
       (``fhr_regs.sv``)
     - ``fhr_regs_tb`` case written for it: ``clearing write read 422 and left 2577 of 3000
       events``
     - passes

Partition
---------

Size
   Route-4 held 4,332.4 um2 of cells and taps in a core of 8,435 um2 (51.4%). The core is now
   93.312 x 80.19 um (7,482.7 um2) at the same height, so the die is 95.472 um wide, 11.9 um
   narrower. The own floorplan check now holds utilization to 57% to 59% and fails on route-4
   (51.36%).

Views with limits (``flow/lib/abstract.tcl``)
   Each view's pins carry the kit's slew limit (320 ps), and each output the smaller of its
   port driver's capacitance limit and the largest load of the model's tables (92.16 fF), so
   that the top's repair judges the nets into the partitions. Route-5 had driven
   ``u_lane3/tx_rst_n`` at 800 ps and ``scan_mode`` at 776 ps without a check.

First 58% layout, replaced
   The first layout at 58% (8 threads, 34 minutes of detailed routing, no violation) failed two
   checks of a sign-off run of its layout groups (``--only lock,logic,layout,decks,timing``).
   Its electrical check read 11 pins over the slew limit at FF, all on one net of 118 loads
   from a placement buffer (``place2139``, 322.4 ps at ``_43507_/B``), which repair before
   routing had judged under the limit with no margin. A larger driver does not serve: the
   same net read 313 ps with a BUFx16f, so the wire itself is too slow. The partition's flow
   now repairs slew to 20% under the limit, as the top's does, and the partition was built
   again. Its crossings check found the transmit reset's first clk_core stage under the TX
   FIFO synchronizer's name, since synthesis merges the six identical synchronizers and kept
   another name this time; the configuration names it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - partition figure
     - route-4
     - route-6, first
     - route-6
   * - core (um)
     - 105.192 x 80.19
     - 93.312 x 80.19
     - 93.312 x 80.19
   * - utilization, final
     - 51.36%
     - 58.52%
     - 58.55%
   * - detailed route
     - 39 min, 0 violations
     - 34 min, 0 violations
     - 39 min, 0 violations
   * - setup and hold after the closing swaps, in their session
     - +137.9 ps, +6.6 ps
     - +123.3 ps, +3.5 ps
     - +135.5 ps, +7.2 ps
   * - slew at FF (sign-off electrical)
     - pass
     - 11 pins over, 322.4 ps
     - pass

Top
---

Clock gates on the register tree (``clock.tcl``)
   Route-5 grew one balanced stand-in tree over the 48 clock gates and hung its root on the
   register tree. Its gated registers came 385 ps behind the stand-in root, which only the
   upper nets near the core's middle could meet, and the root landed 70 ps late: the gated
   registers were the late end of the top's 128 ps spread. The tree builder still grows each
   gate's own branch below the stand-in root, but the tree step now takes every gate off it,
   measures how far its registers stand behind its clock pin (74 to 223 ps), and hangs it on the
   register tree through a buffer of its own at the arrival that puts its registers at the
   register tree's median. The stand-in tree is removed.

   Three trials on route-5's placement decided the hook. With the reach of 40 um alone
   (``build/tree_dev`` trial 3), the gates found no net early enough and their registers came
   up to 160 ps late. Letting the reach grow to 320 um with the branch hung straight on the
   upper nets (trial 4) loaded those nets with long wires and slowed the whole register tree:
   10% to 90% of its sinks moved from 510 to 599 ps to 671 to 777 ps. With the hook's buffer
   placed beside the upper net's driver where the branch is long (trial 5, kept), the
   10% to 90% band was 518 to 550 ps.

Long wires (``flow/lib/repair.tcl``, ``FHR_MAX_WIRE_LENGTH``)
   Route-5's two slew misses were single-load wires of 140 um from BUFx2 that repair before
   routing had read well under the limit. Both repair_design calls before routing now also split
   every wire over 100 um. At placement that inserted 2,044 buffers in 1,657 nets (route-5: 1,092
   buffers in 313 nets, for slew), and repair after global routing found 6 slew violations.
   The tool warns that wires under 151 um increase delay, which the setup figures below include.

Routed fix-up by default (``flow.mk``, ``eco_fix.tcl``)
   After the closing swaps the routed fix-up now runs by default with slew and capacitance
   repair to 2% under the limit. With nothing to fix it routes nothing.

Scan inputs
   The flow-only 45 ps margin on the clk_core scan inputs is removed (see the results for flat
   timing of ``scan_in[4]`` to ``scan_in[7]``).

Implementation
--------------

The top was synthesized with the two RTL fixes and placed on the first 58% partition's views.
The partition was then built again for its slew (above), and its new views and GDS went into
the top from global routing on. The new LEF differs from the first only in its obstructions,
which start 0.036 um higher and so lie inside the old ones; the top's routing, made against
the old LEF, is legal against the new one, and the closing steps read the new one. ORFS counts
the partition's LEF and Liberty among the inputs of the top's synthesis and floorplan, so its
``finish`` target started the top again from synthesis when the new views landed. That rebuild
was stopped in global placement; the routed database was not touched, and the finish steps ran
as ``do-finish``. The floorplan and placement logs in the build folder are those of the stopped
rebuild, whose synthesis gave the same netlist.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - top figure
     - route-5
     - route-6
   * - buffers from repair at placement
     - 1,092 in 313 nets
     - 2,044 in 1,657 nets (wires over 100 um)
   * - clk_core tree at the tree step, 10% to 90% of sinks (estimate)
     - 543.2 to 589.8 ps
     - 501.7 to 530.5 ps
   * - clock gates' and SRAMs' misses after the tree step's correction (estimate)
     - gate root +69.7 ps; SRAMs -17.6 to +118.1 ps
     - gates -72.6 to +110.5 ps; SRAMs -46.8 to +109.8 ps
   * - hold buffers after the tree, and after global routing
     - 9,116 and not recorded
     - 10,496 and 493
   * - global route overflow
     - 0
     - 0
   * - detailed route
     - 60 min, 0 violations after 18 iterations
     - 59 min, 0 violations after 8 iterations, no short at ``u_lane2``
   * - closing swaps, shift mode
     - not recorded
     - 19 cells, setup -16.5 to +136.0 ps
   * - closing swaps, functional mode
     - 980 cells, setup -79.4 to +8.6 ps
     - 176 cells, setup -29.1 to +6.0 ps, hold +2.7 to +6.1 ps

The correction of the tree step does not settle: its worst miss went 144.8, 133.6, 143.6,
279.3, 107.9 and 135.6 ps over its six rounds, since neighbouring hooks move between the same
few early nets, and the SRAMs end up to 110 ps late at the step's estimate.

Routed fix-up, stopped
   After the swaps the routed fix-up found no router violation and one slew violation within
   2% of the limit, and inserted one buffer. Its cell and the cells within 1 um took the wires
   off 67 nets. The router then ran over the whole die: 606 violations after its first
   iteration (12 minutes), rising from 205 as it went, and 584 at 40% of the second. It was
   stopped for time, and the swapped database went to the final steps as with
   ``FHR_TOP_ECO_FIX=0``. The flow keeps the fix-up on by default.

Sign-off runs
-------------

The partition's full run (signoff-10, ``signoff run signoff/fhr_lane.toml -j 4 --record``,
``route-6/lane-signoff.txt``) gives SIGNOFF PASS with 26 checks: setup +136.3 ps at SS, hold
+8.1 ps at FF, utilization 58.55%, IR 0.22%, 5.30 mW, mutants 93.3% and 75%, coverage 100% of
lines and branches, DRC and LVS clean.

The top's full run (signoff-11, ``signoff run signoff/barbuda_fhr.toml -j 10 --record``,
``route-6/signoff-11.txt``) fails:

::

    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.012483 ns (at least 0), scan_in[7] to u_lane3/scan_in[1]
    FAIL  clocks       25 of 28 items passed
            fail port_skew/func/SS/clk_core: 0.053285 ns (at most 0.05), u_extract.g_antenna[0].u_fifo.g_entry[0].entry[6]$_DFF_P_/CLK at 0.3891, mean 0.4424
            fail slew/func/TT: 64.588 ps (at most 60), u_extract.g_antenna[0].u_fifo.g_entry[3].entry[24]$_DFF_P_/CLK; 15 of 16861 pins over
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.5623 % (at most 1.5), 10.9 mV at clkload82 (178.47, 306.99)
            fail drop/VSS: 1.5024 % (at most 1.5), 10.5 mV at clkbuf_sram_u_extract_g_antenna__3___u_grid_g_buffer__0___g_bank__1___u_sram_u_ram (178.308, 307.26)

Slew passes at every corner, and size passes under the corrected limit, so the three pending
rows for them failed as stale and were taken out after the run, and each miss above got a row.
check-12 (``signoff run signoff/barbuda_fhr.toml --only lock,size,electrical,ir,slack,clocks``,
``route-6/check-12.txt``) then gives lock and size PASS and ir, slack, clocks and electrical
OPEN, with no FAIL. The electrical check fails
only on the 'tool:' row for the west ports, which make own-ports now stands in for.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - check
     - route-6
     - route-5
   * - own-floorplan
     - pass: partition 58.55%, channels 6.21 and 5.92 um, SLVT 21.9%, 11.5%, 16.9%
     - pass at 51.4% (now a miss of the 57% to 59% band)
   * - own-ports
     - pass: 648 west ports, each 1.01 um to its partition pin alone
     - not written
   * - own-xcheck
     - pass: top RTL, and the partition's netlist with ``tx_data`` defined from the first
       tx_clk edge in reset
     - miss: ``tx_data0`` to ``tx_data3`` unknown
   * - own-scan
     - pass, every chain of both levels
     - pass
   * - own-ir, both levels added
     - pass: VDD 1.78%, VSS 1.71% (at most 3%)
     - pass: 1.55% and 1.68%
   * - own-crossings
     - pass: 88 buses, worst bit skew 59.7 ps and path 149.4 ps at SS
     - pass: 61.4 ps and 163.8 ps
   * - own-sta
     - miss: clk_core setup -36.9 ps at SS from ``scan_in[7]`` into ``u_lane3``, and -9.7 ps
       from ``u_lane3`` to ``scan_out[7]``; every other check passes in both modes
     - pass (with the flow margin)
   * - own-clocks, clk_core
     - miss: skew 256.6 ps at SS (133.0 at FF), insertion 534.4 ps
     - miss: 166.6 ps, insertion 589.0 ps
   * - own-clocks, tx_clk and rx_clk
     - pass
     - pass
   * - own-static
     - miss: the core reset alone changes ``WIN_CLOSE`` and ``AM_INTERVAL`` under running
       consumers
     - not written
   * - own-rate-margin
     - miss: inserted idles read 0.80 blocks of slack against 0.85 in every corner
     - not written
   * - reset-sweep, RTL and the final netlists of both levels
     - pass, 491 cases on each (the netlists in 976 s)
     - not written

flat clk_core at SS, by group (``make own-clocks``; histograms in 10 ps bins in its report):

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - group
     - sinks
     - arrival (ps)
     - spread (ps)
   * - top registers, ungated
     - 13,815
     - 420.2 to 517.9
     - 97.7
   * - top registers behind clock gates
     - 2,656
     - 358.6 to 534.4
     - 175.8
   * - top SRAM clock pins
     - 24
     - 277.9 to 516.4
     - 238.5
   * - partitions' registers
     - 4 x 2,464
     - 462.8 to 513.0
     - 21.1 to 21.3 within each

The bulk of the top's registers stands at 430 to 470 ps and the partitions' at 463 to 513 ps.
The gated registers spread 176 ps and one SRAM pin stands 140 ps ahead of the next: the tree
step's estimate had put 10% to 90% of all sinks within 29 ps, but it read the long hook
branches far from their routed delay. Route-6 therefore misses clk_core skew by more than
route-5 did. What has to change: hook branches built from a buffer at each end rather than one
long wire, the correction counting each hook's own measured delay and keeping each hook's best
net, and the estimate checked against global routing before the tree is kept.

Not run in route-6: the routed fix-up to its end (stopped, above), ``make handoff`` and
``make handoff-check`` on this build (they ran on route-5's pair), and one ``make signoff`` from
a clean checkout.
