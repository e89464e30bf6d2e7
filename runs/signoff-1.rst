signoff-1: the partition's full sign-off run
===========================================

``signoff run signoff/fhr_lane.toml -j 4 --record`` on the final database of route-1 ran every
check in both modes and at every corner. 25 checks passed and one failed; frozen, macros,
antenna, rebuilt, levels, goals and faults had nothing to judge. The run wrote its figures to
``runs/signoff.csv``. The verdict was SIGNOFF FAIL, on gatesim alone, which now stands in the
pending list. No run has been made since with that row in place.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - result
   * - slack
     - setup +168.5 ps (SS, func), hold +8.4 ps (FF), both modes at SS, TT and FF
   * - clocks
     - mean clock latency 196 ps at SS (rx_clk), skew 22.6 ps, clock-pin slew 20.9 ps at TT, port
       skew 12.5 ps
   * - electrical, sdc, constrained, exceptions, corners, parasitics
     - pass
   * - crossings, equiv, rtl, structure
     - pass; equivalence with scan held off and ``scan_out`` not compared, as listed under
       ``[[inserted]]``
   * - placement, grid, routing, lvs, drc
     - pass; 0 router violations, 0 DRC violations on the sampled windows and 13,186 markers
       in rules that stock blocks break too, which the command does not judge
   * - power, ir
     - 5.10 mW on the workload, static drop 1.69 mV (0.24%) against 1.5%
   * - bench, coverage
     - all runs pass through the top (the partition's four copies), 100% of lines and branches
   * - mutants
     - 90% of 30 and 75% of 20 caught
   * - gatesim
     - fails: ``+test=registers`` on the synthesized and the final netlist reads BLOCK_LOCK
       ``000b731c`` and AM_LOCK ``000b8204`` after reset, against 0, from every start
   * - record
     - figures written, not compared (first run)

The first full run of route-1's first pass had failed equivalence (no ``[[inserted]]`` entry for
the scan flops), the crossings (no ``[[crossing]]`` entries), electrical (a slew of 0.327 ns
against 0.32), slack (hold -0.4 ps on ``scan_in[0]``) and rtl. The second, after the closing ECO
that extracted parasitics itself, failed routing and lvs on the lost patch wires, and crossings
on the two chains that ended on a synchronizer. The third, on the partition placed again with
the chain fix, passed everything but mutants at 83.3% (25 of 30): the partition's bench ran only
the workload, relock and resets runs. It now also runs txstart, registers and a skew run, which
raised mutants to 90% and brought in the gatesim failure above.

The gatesim failure is not understood yet. The lock flops have synchronous resets on the lane
clocks, and the values stay through the whole run, so the status path from the partitions to
the register file must be traced in the netlist simulation.

Not run: the top's sign-off run, which waits for its detailed route.
