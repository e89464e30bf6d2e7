route-5: the top from synthesis on the partition's route-4 views
================================================================

Route-5 builds the top again from synthesis on the partition's route-4 views, so that its
database carries the partition's current abstract from the floorplan on, with two changes to its
flow: the tree step balances tx_clk between the top and the partitions, and the flow times the
clk_core scan inputs with a margin for flat timing. The partition is route-4's, unchanged (its
sign-off run gave SIGNOFF PASS, ``route-4/lane-signoff.txt``). Thread count: the top at
``NUM_CORES=12`` for every step.

Changes
-------

tx_clk balance (``tree_edits.tcl``, ``FHR_PARTITION_LATENCY``, ``FHR_BALANCE_BUFFER``)
   The tree builder balances the top's own registers against the partitions' clock pins, and
   so leaves out the partitions' own insertion. Route-4's routed top read the partitions' tx_clk
   pins at 211 to 277 ps and its own 12 tx_clk registers at 242 ps (top timing, SS); flat timing
   read the partitions' tx_clk registers at 307 to 384 ps, about 96 to 107 ps after their pins,
   and the top's at 230 ps, a skew of 153.5 ps against 100 ps. The tree step now delays each
   partition's tx_clk pin to the latest of them and the top's tx_clk registers to that arrival
   plus 100 ps, with SLVT BUFx4 buffers, measured with the step's placement estimate. The
   partition's own sign-off run reads a mean tx_clk arrival of 143.8 ps from its port; the
   100 ps is what flat timing read from the pin, driven by the top's pin buffer. The cause of
   the difference was not traced.

   The estimate does not hold for the long wires into the partitions' clock pin buffers: route-4's
   tree step had read the four tx_clk pins at 233 to 247 ps, and the routed top at 211 to 277 ps.
   The top's tx_data budgets count from its own tx_clk registers, whose later arrival leaves less
   hold at the tx_data ports, which the partitions drive (route-4: +73.3 ps at FF on
   ``tx_data1``).

Flow margin on the clk_core scan inputs (``FHR_FLOW_MARGINS``)
   The top's flow, and only the flow, times ``scan_in[4]`` to ``scan_in[7]`` and
   ``scan_in[12]`` with 45 ps more setup than their 400 ps budget. The budget counts from the
   mean clk_core arrival of the top's own registers, and flat timing counts it from the mean of
   all registers, the partitions' included, which came 44 ps later on route-4. The chain ends
   behind them are the partitions' ``scan_in[1]`` pins at their south-east corners, up to about
   380 um from the north edge where the plan puts the scan ports.

Edge strips, tried and taken out
   A first detailed route had routing obstructions on M5 and M6 in 0.3 um strips outside the
   partitions' east and west edges, to keep the router's via stacks clear of the partitions' M6
   obstruction (the one short of route-3 and route-4). With them the router reached three of
   ``u_lane2``'s east pins (``net9905``, ``txb_data[196]``, ``rxs_lane_id[64]``) with via stacks
   inside the partition, and held 12 to 13 violations (shorts on M4 to M6 with the partition's
   obstruction, spacing to the strips) in its last 24 reports, up to its 35th iteration. It was
   stopped after 55 minutes (``route-5/edge_strips_drc.txt``), the strips were taken out of the
   flow, and the top was routed again from global routing.

Implementation
--------------

Synthesis gave route-4's netlist byte for byte. Floorplan, placement and the floorplan check
(partition utilization, channels, SLVT share) passed as before.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - top figure
     - route-4
     - route-5
   * - tree step: tx_clk balance
     - none
     - one buffer each at ``u_lane1`` and ``u_lane2``'s tx_clk pins (estimate 237 to 261 ps
       after), three ahead of the top's tx_clk registers (about 291 to 357 ps, against 361 ps),
       20 buffers in all
   * - tree step: hold misses before repair, hold buffers
     - 2,137 (320 at the partitions' ``rx_data`` pins), 9,336
     - 1,452 (none at the partitions), 9,116
   * - tree step: setup after repair (flow session)
     - +0.1 ps
     - -62.2 ps, at ``u_lane3/scan_in[1]`` with the 45 ps margin
   * - global route: overflow; setup after repair; hold buffers
     - 0; +2.7 ps; 3
     - 0; +0.1 ps (the margin met); 32
   * - detailed route
     - 89 min at 8 threads, 1 violation (M6 short at ``u_lane2``)
     - 60 min at 12 threads, 0 violations after 18 iterations
   * - closing swaps (flow session, margin included)
     - -24.8 ps to +9.0 ps, 130 cells to SLVT
     - -79.4 ps to +8.6 ps, 980 cells to SLVT; shift mode +69.9 ps, no swap

The router's short at ``u_lane2``'s east pins did not come back: the top routed with no
violation against the partition's current abstract. Nothing in the flow was changed for it, so
whether the short returns on another placement is open.

Slew at two pins stays over the limit after the closing swaps: ``_118293_/B`` at 328.6 ps and
``_123323_/B`` at 326.5 ps at SS, against 320 ps. Each net has one load and is driven by a
placement buffer (``place19393``, BUFx2; ``place19831``, BUFx6f) that global-route repair, which
holds slew 20% under the limit, had left alone. The swaps took both drivers to SLVT (357.1 and
335.1 ps before). A larger driver or a repeater needs a routed ECO, which was not run.

Sign-off run (signoff-8)
------------------------

``signoff run signoff/barbuda_fhr.toml -j 11 --record`` (31 minutes, ``route-5/signoff-8.txt``)
judged the final layout with the routing rows of ``signoff/pending`` already taken out:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - check
     - signoff-7 (eco-3 on route-4)
     - signoff-8 (route-5)
   * - verdict
     - SIGNOFF FAIL, 26 passed; failed: routing; open: size, electrical
     - SIGNOFF FAIL, 27 passed; failed: electrical (the two slew pins above, before their rows
       existed); open: size, and electrical's 'tool:' row for port buffers
   * - slack, setup
     - +9.0 ps func SS; +114.2 ps shift SS
     - +8.6 ps func SS; +76.1 ps shift SS
   * - slack, hold
     - +29.6 ps SS, +18.9 ps TT, +4.6 ps FF
     - +26.1 ps SS, +16.7 ps TT, +5.7 ps FF
   * - electrical, slew
     - pass
     - two pins at SS, 328.6 and 326.5 ps (above)
   * - routing
     - seven markers at ``u_lane2``'s north edge, the router's M6 short
     - pass, no marker
   * - clocks
     - pass (clock-pin slew 23.8 ps at TT, port skew 42.0 ps)
     - pass (clock-pin slew 35.7 ps at TT, port skew 42.1 ps)
   * - size
     - 86,978 logic cells (open)
     - 86,978 logic cells (open)
   * - ir, power
     - 1.25%; 180.6 mW
     - 1.42%; 181.4 mW
   * - mutants
     - 27 of 30 and 20 of 20
     - 27 of 30 and 20 of 20
   * - macros, rtl, drc, lvs, gatesim, crossings, levels
     - pass
     - pass

With the top's tx_clk registers later, hold at the ``tx_data`` ports fell from +73.3 to
+43.8 ps at FF (``tx_data1[26]``), and hold at ``u_lane0``'s ``txb_start`` pin rose from +8.3 to
+40.7 ps.

The two slew pins then got rows in ``signoff/pending``, and ``signoff run
signoff/barbuda_fhr.toml --only lock,size,electrical --out build/signoff/check9 -j 8``
(check-9, ``route-5/check-9.txt``) gave lock PASS and size and electrical OPEN, every miss
under its row, with no FAIL.

Own checks
----------

On route-5's final layout (``route-5/flat_sta.txt``, ``flat_clocks.txt``, ``flat_crossings.txt``):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - check
     - route-4 (eco-3)
     - route-5
   * - flat setup at SS
     - func clk_core -13.6 ps (one path from ``scan_in[6]``); shift passes
     - every clock passes in both modes: func clk_core +8.6 ps
   * - flat hold at FF
     - every clock passes: clk_core +4.6 ps
     - every clock passes in both modes: clk_core +5.7 ps, tx_clk +9.1 ps
   * - flat clk_core insertion and skew at SS
     - 572.9 ps, 216.3 ps (miss)
     - 589.0 ps, 166.6 ps (miss); the top's registers 461.0 to 589.0 ps, its SRAM clock pins
       422.3 to 576.3 ps, the partitions' registers 507.2 to 549.5 ps
   * - flat tx_clk insertion and skew at SS
     - 383.8 ps, 153.5 ps (miss)
     - 363.6 ps, 68.2 ps (pass); the partitions' registers 330.4 to 363.6 ps, the top's 295.4
       to 296.6 ps (66.2 ps at FF)
   * - flat rx_clk insertion and skew at SS
     - 203.9 ps, 28.9 ps
     - 203.9 ps, 28.9 ps
   * - Gray bus crossings
     - all 88 pass (79.0 ps, 166.2 ps)
     - all 88 pass (worst bit skew 61.4 ps, longest path 163.8 ps)
   * - floorplan
     - pass (partition 51.4%, SLVT 10.9% top, 16.1% chip)
     - pass (partition 51.4%, SLVT 11.7% top, 16.5% chip)
   * - IR drop, both levels added
     - VDD 1.52%, VSS 1.43%
     - VDD 1.55%, VSS 1.68%
   * - scan shift, final netlists
     - every chain passes
     - every chain passes

The tx_clk balance held after routing: the partitions' tx_clk registers now spread 33 ps among
the four copies (77 ps on route-4), and the top's 12 registers stand 35 ps before the earliest of
them. The clk_core skew miss is the top's own: its registers alone spread 128 ps, the clock
gates' registers coming late behind the stand-in gate tree, and the SRAM clock hooks of the tree
step still miss their targets by up to 100 ps (``4_2_tree.log``), which the tree step's
correction does not settle.

In ``signoff/pending`` the five routing rows of route-4 were taken out before signoff-8, the two
slew rows added after it, the own-sta row taken out (flat timing passes) and the own-clocks row
brought to route-5's figures.

Not done in this run: a routed ECO for the two slew pins; the clk_core skew; the four-state
``tx_data`` miss.
