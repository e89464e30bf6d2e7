route-4: partition hand-off margins, tree and slew fixes, routed fix-up
======================================================================

Route-4 builds the partition again from synthesis with hand-off margins in its flow, and takes
the top again from the tree step (route-3's placement and tree builder result) to GDS with two
more tree edits and a larger slew margin. The top's closing ECO gains flop swaps and a step that
reads the layout again against the current LEFs. The routed fix-up again did not finish.
Thread counts: the partition at ``NUM_CORES=6``, the top at ``NUM_CORES=8``.

Partition hand-off margins
--------------------------

The top has no rx_clk register of its own, so sign-off counts its ``rx_data*`` budgets from the
rx_clk ports, while each partition counted the same budgets from its registers' mean arrival.
Route-3's partition views therefore asked for 35 ps (FF) to 68 ps (SS) of hold at the rx_data
pins, and the top missed hold by up to 114.3 ps there (the 'tool:' rows of signoff-3 to
signoff-5). Flat timing also read clk_core hold into ``u_lane3`` 16.1 ps short, because the
partition's clock came about 30 ps later through the netlists than through its view.

The partition's flow now sets ``FHR_HANDOFF_MARGINS``, under which its SDC times ``rx_data``
hold from the rx_clk port's edge and keeps 30 ps more hold on the clk_core inputs (and 30 ps
more setup on ``scan_in[1]``, the chain end behind the flat setup miss). Sign-off and the views
read the SDC without it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - partition figure
     - route-2
     - route-4
   * - hold buffers after the tree
     - 520
     - 1,542
   * - view hold at ``rx_data[5]``, FF and SS
     - +34.8 ps, +41.1 ps
     - -88.2 ps, -202.7 ps
   * - view hold at ``txb_data[3]``, FF and SS
     - +49.3 ps, +57.9 ps
     - +15.7 ps, -8.6 ps
   * - detailed route
     - 47 min, 0 violations
     - 39 min at 6 threads, 0 violations
   * - sign-off: setup, hold, power
     - +168.5 ps, +3.9 ps, 5.10 mW
     - +135.0 ps, +4.0 ps, 5.21 mW
   * - cell area
     - 4,222.7 um2
     - 4,297.7 um2

The partition's full sign-off run gave SIGNOFF PASS with 26 checks (``route-4/lane-signoff.txt``).
Its LEF has the same pins, but its obstructions, one rectangle over the partition on each layer
from M1 to M6 and on the implant layers, now reach 81.329 um instead of 81.293 um at the north
edge. The top's floorplan stands, and the top was routed against route-2's abstract (below).

Top changes
-----------

- Tree step: a register clock pin more than 60 um from its leaf buffer (``FHR_LEAF_REACH``)
  moves to a new buffer of the same cell, placed at the register and fed from the leaf buffer's
  input net. Two moved: ``u_extract.g_antenna[1].u_axis.m_axis_tdata[23]`` (128.3 um from its
  clk_smp leaf, the 86.0 ps clock-pin slew of signoff-5) and ``u_txpath.queue_entry[611]``
  (62.2 um).
- The tree step reads the tree builder's own database (``4_1_cts.odb``), so that it can run
  again. It used to read ``4_cts.odb``, which it also writes.
- ``SLEW_MARGIN`` 20 (was 15): global-route repair buffered 44 nets (74 buffers), against the
  single scan net that signoff-5 found at 322.6 ps.
- The routed fix-up (``eco_fix.tcl``, still off by default) keeps only its router part and hold
  repair. The far clock pins and slew are handled before routing, as above.

Implementation
--------------

The top ran from the tree step to detailed route on route-2's partition views, and the new
views came in for the final step, the closing ECO and sign-off. With the views newer than the
top's synthesis, the stock final step began to rebuild the top from synthesis. It was stopped
before it reached the placement, its synthesized netlist matched route-3's byte for byte, and
the final step was run without the stock dependencies (``do-finish``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - top figure
     - route-3
     - route-4
   * - tree step: hold buffers
     - 9,310
     - 9,336
   * - global route: overflow, setup after repair
     - 0, +3.3 ps
     - 0, +2.7 ps
   * - detailed route
     - 55 min at 12 threads, 1 violation
     - 89 min at 8 threads, 1 violation (M6 short at ``u_lane2``, another net)

The router's one violation is again an M6 short at ``u_lane2``'s east edge, now on ``net23200``
at (108.34, 115.71): the router stacked vias on the M4 pin at the partition's edge, and the M6
enclosure reaches 0.09 um into the partition's M6 obstruction. The placement and the tree are
route-3's, so the same pin column is at fault on another net.

Closing ECO (eco-3)
-------------------

The shift step found shift-mode setup met (+95.5 ps) and swapped nothing. ``eco.tcl`` then
started from -24.8 ps of functional setup and -3.0 ps of hold in the flow session:

- slew: three flops whose QN drives a net within 30 ps of the limit took SLVT, among them
  ``u_extract.u_grid_write.write_data[218]``, whose scan net read 330.8 ps at
  ``place24719/A`` (its route ran longer than the global route's estimate, as on route-3);
- setup: 130 cells to SLVT, +9.0 ps;
- hold: the launching flop ``u_tx_control.lane_txb_start`` to RVT, +5.3 ps. Its QN runs
  straight to ``u_lane0``'s ``txb_start`` pin, so no other cell could take the delay.

Flop swaps are new in ``eco.tcl``. A trial sign-off run of the timing checks on the database
before them (the same layout with the fix-up left out) found these two nets only: the four pins
of the scan net at up to 330.8 ps and the one hold endpoint at -0.4 ps at FF. Hold at SS and TT
passed there, and the 320 ``rx_data`` pins were no longer among the misses.

The swapped database then goes through a new step, ``relef.tcl``, which writes the layout to DEF
and reads it again against the current LEFs. The top's database had kept route-2's partition
abstract from the floorplan, and sign-off failed ``macros`` on its 12 obstruction layers, which
now reach 81.329 um instead of 81.293 um (signoff-6). Cells, nets, non-default rules and wires
came out the same in number. With the new abstract, sign-off's routing check finds three top
nets (seven markers on M4 to M6) within spacing of the 36 nm that it adds along ``u_lane2``'s
north edge (signoff-7). The merged GDS passes DRC, so no drawn shape of the partition stands
within spacing of those wires.

Before the flop swaps existed, the routed fix-up ran on the first swapped database. It took the
wires off ``net23200``
with M6 blocked beside the pin, added 3 hold buffers, and took the wires off the 139 nets of
the cells within 1 um of them. Its router stopped on DRT-1231 in its third iteration (no access
point at ``u_relay.u_rewrite.s5_block[18]``'s SE pin), started again with that net's wires
gone, and stopped again in its second iteration on ``u_relay.u_extract.queue[886]``'s SI pin.
Each start runs the first three iterations over the whole die at about 15 minutes each, so it
was stopped after 90 minutes, and the landed layout is the swapped one without it.

Sign-off runs (signoff-6, signoff-7)
------------------------------------

signoff-6 (``signoff run signoff/barbuda_fhr.toml -j 10 --record``, 35 minutes,
``route-4/signoff-6.txt``) judged the swapped layout before ``relef.tcl`` existed. It failed
``macros`` on the partition's obstruction outline (above), and ``clocks`` only on the pending row
for clock-pin slew, under which nothing failed any more. After ``relef.tcl`` and with that row
removed, signoff-7 (the same command at ``-j 11``, ``route-4/signoff-7.txt``) judged the final
layout:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - check
     - signoff-5 (eco-2 on route-3)
     - signoff-7 (eco-3 on route-4)
   * - verdict
     - SIGNOFF FAIL, 22 passed
     - SIGNOFF FAIL, 26 passed; failed: routing (seven new markers at ``u_lane2``'s north edge, above); open: size, electrical (the 'tool:' row for port buffers)
   * - slack, setup
     - +9.2 ps func SS; +89.6 ps shift SS
     - +9.0 ps func SS; +114.2 ps shift SS
   * - slack, hold
     - the 320 ``rx_data`` pins of the 'tool:' rows (-114.3 ps SS, -80.6 ps FF)
     - met at every corner in both modes (+29.6 ps SS, +18.9 ps TT, +4.6 ps FF)
   * - electrical, slew
     - 2 pins at SS, 322.6 ps
     - pass
   * - routing
     - the router's M6 short at ``u_lane2``
     - the router's M6 short at ``u_lane2`` (open), and three nets within spacing of the new
       abstract at ``u_lane2``'s north edge (new rows, checked with ``--only`` below)
   * - size
     - 86,978 logic cells (open)
     - 86,978 logic cells (open)
   * - ir, power
     - 1.25%; 180.2 mW
     - 1.25%; 180.6 mW
   * - clocks
     - clock-pin slew 86.0 ps at TT
     - pass (23.8 ps clock-pin slew at TT, port skew 42.0 ps)
   * - macros, rtl, drc, lvs, gatesim, crossings, levels
     - pass, but rtl and levels failed
     - pass
   * - mutants
     - 27 of 30 and 18 of 20
     - 27 of 30 and 20 of 20

The seven routing markers then got pending rows, and ``signoff run signoff/barbuda_fhr.toml
--only lock,routing,size,electrical --out build/signoff/check8 -j 4`` (check-8,
``route-4/check-8.txt``) gave lock PASS and size, electrical and routing OPEN, every miss under its row, with no
FAIL. The other checks did not change, since only the pending list did.

Own checks
----------

On eco-3's layout (``route-4/flat_sta.txt``, ``flat_clocks.txt``, ``flat_crossings.txt``):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - check
     - eco-2 (route-3)
     - eco-3 (route-4)
   * - flat hold at FF
     - clk_core -16.1 ps (33 paths into ``u_lane3``), tx_clk +7.7 ps, rx_clk +6.0 ps
     - every clock passes: clk_core +4.6 ps, tx_clk +3.2 ps, rx_clk +8.7 ps, clk_smp +12.3 ps
   * - flat setup at SS
     - func clk_core -15.3 ps (one path from ``scan_in[6]``); shift passes
     - func clk_core -13.6 ps (the same path); shift passes
   * - flat clock skew at SS
     - clk_core 220.6 ps, tx_clk 140.0 ps
     - clk_core 216.3 ps, tx_clk 153.5 ps
   * - Gray bus crossings
     - all 88 pass
     - all 88 pass (worst bit skew 79.0 ps, longest path 166.2 ps)
   * - floorplan
     - pass (partition 50.5%, SLVT 11.0% top, 16.5% chip)
     - pass (partition 51.4%, SLVT 10.9% top, 16.1% chip)

The one flat setup miss runs from ``scan_in[6]`` through about 270 ps of top wire and buffers
and then five hold buffers inside the partition on ``scan_in[1]``, to a chain end in
``u_lane2``, in functional mode, where ``scan_en`` holds the chain off. Flat timing counts the
port's 400 ps budget from the flat mean clk_core arrival, which includes the partitions'
registers and comes 44 ps later than the top's own. The partition's flow held 30 ps more setup
and 30 ps more hold on ``scan_in[1]``, and the miss moved only from -15.3 to -13.6 ps.

Not done in this run: a route of the top against the partition's new abstract, which would clear
the seven markers; the router's short, whose fix-up did not finish; the flat setup miss and the
flat clock skew misses; the four-state ``tx_data`` miss. The partition's new abstract was not
compared with its GDS to find the shape that reaches 81.329 um.
