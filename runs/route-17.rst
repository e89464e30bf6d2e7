Route-17: route-16 with RVT clock cells at its two IR drop spots
================================================================

Route-17 is ``make top-eco NUM_CORES=8`` in the clone of route-16 (runs/route-16.rst), taken
to commit 5ba7a51 at 06:56 UTC on 2026-12-30, after the clock step's database was removed so
that the top's closing ECO ran again from its routed start. 5ba7a51 adds a second part to the
closing ECO's clock step; nothing else changed. The partition is route-15's, with signoff-44.
Before the ECO, make merged both levels' base GDS again (the lane's and the top's
``6_1_merged.gds`` of the ``base`` variant); their DEF and databases did not change, and the
partition's final GDS kept its MD5 sum.

Why
---

Route-16's sign-off run (signoff-47) failed ir: VDD 1.507% and VSS 1.560% against 1.5%, at
two spots where the standard-cell rows end at the west edge of a grid SRAM. The drop there
comes from the SRAM (2.83 mW) and a cluster of clock cells: about 200 uW within 4 um of the
VDD spot, of which two thirds is the cells' internal power.

Trials on route-16's final database, before the step was written:

- The drop was estimated again with the sign-off run's own drop scripts of signoff-47 and
  the listed cells' powers lowered (a what-if for choosing the cells, not a check). SLVT clock
  cells within 10 um of either spot, below the upper tree nodes (64 cells, 571 uW): at RVT's
  internal power (0.63 times SLVT's, from the kit's BUFx12 tables at TT) the estimate read
  VDD 1.473% and VSS 1.474%; at LVT's (0.75 times) 1.484% and 1.494%. With the level-7 tree
  nodes as well (74 cells) at RVT, 1.467% and 1.430%.
- Timing of the same swaps in OpenSTA sessions of one corner each: leaf-level cells to RVT
  left setup at +27.5 ps SS and hold at +3.9 ps FF (from +6.7 ps), and the clk_core sinks of
  the top within 0.4 ps of before; with the level-7 nodes too, hold read -2.3 ps at FF.

So the step swaps the leaf-level cells only, to RVT, and the closing swaps that follow take the
hold back over their margin.

The step
--------

``flow/lib/eco_clock.tcl``, after the SRAM clock pins: within ``FHR_ECO_IR_REACH`` (10 um) of
each spot in ``FHR_ECO_IR_SPOTS`` (the two spots of signoff-47), every SLVT clock cell whose
name is not an upper tree node (``clkbuf_N_M``) takes ``FHR_ECO_IR_FLAVOR`` (RVT). In
route-17 it swapped 65 cells, and the session read setup +27.5 ps and hold +2.0 ps after them
(``route-17/eco-clock.txt``).

The shift-mode swaps then took shift setup from -157.9 to +55.3 ps as before, and the closing
swaps took hold from +2.0 to +4.7 ps with 30 swaps (route-16: 14 swaps to +6.1 ps), setup
staying at +27.5 ps. The ECO ran from 06:56 to 07:21, the merges of the base GDS included.

Top sign-off
------------

signoff-48 (``signoff run signoff/barbuda_fhr.toml --record -j 12``, 07:22 to 08:58, alone on
the machine) ends in SIGNOFF OPEN: every check passes or has nothing to judge, and electrical
is open on the 'tool:' row alone (port_buffers, 640 ports, signoff 1.6d, tried again). The
run's console log did not survive the machine's restart; ``route-17/signoff-48.txt`` is made
from its report.json, and runs/signoff.csv carries the 25 figures that the report marks as
recorded, rewritten from it for the same reason.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - limit
     - route-16 (signoff-47)
     - route-17 (signoff-48)
   * - IR drop, VDD
     - 1.5%
     - 1.507% (miss)
     - 1.470%, at ``clkbuf_4_15_0_clk_core_regs`` (169.668, 283.77)
   * - IR drop, VSS
     - 1.5%
     - 1.560% (miss)
     - 1.485%, at the hook buffer of the grid SRAM's clock pin (178.713, 279.72)
   * - rtl
     - pass
     - fail in the full run, pass alone
     - pass, 7 of 7 items
   * - setup, func SS and shift SS
     - 0
     - +27.6 and +55.3 ps
     - +27.5 and +55.3 ps
   * - hold, FF, TT and SS, both modes
     - 0
     - +6.7, +16.8 and +29.2 ps
     - +6.8, +13.0 and +19.9 ps
   * - clock-pin slew at TT
     - 60 ps
     - 51.5 ps
     - 51.5 ps
   * - port skew, clk_core at SS
     - 50 ps
     - 48.8 ps
     - 48.1 ps
   * - power at TT
     - none
     - 178.7 mW
     - 178.6 mW

The rest is as in signoff-47: 0 router violations and 0 DRC violations, 84,319 logic cells and
105,656 placed cells (14,705 um2), clk_core skew 83.6 ps and latency 502.3 ps at SS on the
command's own count, coverage 99.4% and 98.5%, mutants 93.3% and 90.0% (survivors 10 and 15,
control 93 and 95), gatesim 24 of 24, bench 22 of 22, levels passing on signoff-44.

Flat checks
-----------

Run on 2026-12-30 from 15:54, after the machine's restart, in a new clone of 5ba7a51 on the
same ``build/``, one after another:

- own-sta (to 16:05, ``route-17/own-sta.txt``) passes: clk_core setup +27.5 ps at SS and hold
  +6.8 ps at FF in function mode, shift setup +101.1 ps at SS.
- own-clocks (to 16:16, ``route-17/own-clocks.txt``) passes at SS and FF. clk_core: insertion
  564.0 ps and skew 86.3 ps at SS (route-16: 564.4 and 86.7 ps), 370.8 and 68.6 ps at FF; the
  SRAM pins arrive at 479.7 to 524.3 ps at SS. tx_clk, rx_clk0 to rx_clk3 and the partition's
  clk_core read as in route-16.
- own-crossings (to 16:24, ``route-17/own-crossings.txt``) passes: worst 80.0 ps of bit skew
  and 170.4 ps of path (clk_core to clk_smp at SS), as in route-16.
- own-floorplan (``route-17/own-floorplan.txt``) passes: SLVT 10.4% in the top's own cells
  (route-16: 10.5%) and 16.9% over the chip; the partition and channel figures are route-16's.
- own-ports passes (644 ports, 1.01 um) and own-ir passes on signoff-48's reports (VDD 0.51% +
  1.47% = 1.98%, VSS 0.19% + 1.485% = 1.68%, against 3%), ``route-17/own-ports-ir.txt``.
- own-scan (16:24 to 16:34) passes: all 16 top chains and 3 partition chains.

``make top-final-report`` and reset-sweep-gates were not run on route-17: the swaps change no
cell count or area, and route-16's reset-sweep-gates ran on the same netlists but for cell
flavors, which its zero-delay simulation does not see.

Listed weaknesses
-----------------

- The spots and the reach are figures of this layout, taken from signoff-47's report; a new
  top layout needs its own. The drop estimate that chose the cells is not the sign-off run's
  check, and a lower-power clock cell slows the slew at its registers, which the estimate did
  not count.
- The cause of the drop, clock cells clustered where the rows end at a grid SRAM, stays in
  the tree step.
- The weaknesses of route-16's record stand.
