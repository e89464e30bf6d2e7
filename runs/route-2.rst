route-2: both levels again, with the reset fixes and a new top clock tree
=========================================================================

Route-2 takes the partition and the top from synthesis to GDS again. It follows the top's first
sign-off run (signoff-2) and the cause that was found for the registers run's gatesim failure.

Changes
-------

- RTL: the lock levels that ``fhr_lane_status`` brings into clk_core read 0 while the receive
  reset is seen there, and ``lane_tx_rst_n`` is gated with the synchronized ``tx_rst_n``. The
  registers run keeps tx_clk and the lane clocks stopped through reset, and flops with a
  synchronous reset on a stopped clock keep their power-up values. The RTL simulation had hidden
  it, because Verilator starts flops behind inlined ports at 0 and the RTL reset synchronizers
  saw no clearing edge when a reset was low from time 0. The testbench now drops every reset
  just after time 0.
- Top clock tree. The tree builder had put the SRAMs and the 48 clock gates on the partitions'
  macro tree. That tree spread over the whole die, and the register tree took 120 ps of delay
  buffers at its root to match it. The SRAM clock pins are now taken off before the tree is
  built and the clock gates are moved to a stand-in root with a clock of its own. After the
  tree, a script hangs each SRAM through a buffer of its own, and the stand-in source, on the
  register tree net whose arrival comes closest to the one that each needs, and corrects the
  choice over a few rounds. This runs in a session of its own, because edits to nets that the
  tree builder made earlier in a session leave the parasitics estimate inconsistent (EST-0104).
- The west port buffers and the nets' dont_touch are now handled before the tree, so that hold
  repair spends no buffers on nets that the top times from the clock port.
- Global-route repair runs again, for the long SE wire that broke the slew limit.
- The deskew SRAM pairs stand 1.08 um apart, for the router's M4 spacing faults.
- The flat timing sessions carry the partition's own bounds on ``cfg_am_interval`` (the sum of
  both levels' 1 ns) and its hold exception on ``rx_rst_n``.

A trial that kept one buffer for each west port, placed beside the partition pin, overflowed
the global route: the partitions' lane pins sit on their west edges, 1 um from the ports, where
no cell can stand, so the buffers went east of the partitions and the wires had to go round
them. That trial was stopped at the global route's 18th extra iteration.

Partition
---------

The partition was taken from synthesis to GDS, its closing ECO and its views with
``make lane-abstract NUM_CORES=6``. Its LEF came out the same as route-1's, so the top's
floorplan did not change with it. Its full sign-off run (``signoff run signoff/fhr_lane.toml -j 4
--record``) gave SIGNOFF PASS with 26 checks:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - route-1 (signoff-1)
     - route-2
   * - verdict
     - FAIL (gatesim)
     - PASS
   * - setup slack, SS
     - +168.5 ps
     - +168.5 ps
   * - hold slack, FF
     - +8.4 ps
     - +3.9 ps
   * - mutants caught, all and control draws
     - 90% and 75%
     - 96.7% and 80%
   * - static IR drop
     - 0.24% (1.69 mV)
     - 0.27% (1.92 mV)
   * - power on the workload
     - 5.10 mW
     - 5.10 mW
   * - utilization
     - 49.6%
     - 50.5%

The first run after the RTL change failed mutants at 83.3% (25 of 30): masking the lock levels
in reset had left the only zero check of BLOCK_LOCK inside reset. The bench gained three checks
(lock registers read 0 just after the receive reset, 15 bad sync headers in every 64 keep the
lock and a burst of 60 drops it, and the south model checks the idle bits around a new idle
phase), and the second run caught 29 of 30. The survivor, ``u_wr_rst_at_rd.meta_n`` stuck at 1
in one RX FIFO, releases the read side one clk_core edge early, after the write side's reset
has already cleared the pointer that it reads, so we know of no port-level test that can see it.

Top
---

The top was taken from synthesis to GDS at 8 threads, stage by stage as ``make top-eco`` runs
them, in a build folder of its own until its final step. The global route converged after 5 extra iterations,
and the stage took 31 minutes with its repair, which added 799 hold buffers. The detailed route ended with 0 violations after
4 iterations in 102 minutes. The closing ECO made 9 hold swaps and no slew swap,
and renamed the two stand-in nets that shared their buffers' names.

.. image:: route-2/barbuda_fhr.png
   :width: 400

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - route-1
     - route-2
   * - tree hold buffers (hold repair after the tree)
     - 14,186
     - 9,489
   * - router violations
     - 4
     - 0
   * - worst setup, flow's final report, SS
     - -151.9 ps (grid SRAM write data)
     - -26.7 ps (``u_txpath`` queue)
   * - flat clk_core insertion and skew, SS
     - 701.0 ps and 235.7 ps
     - 578.1 ps and 215.9 ps
   * - flat tx_clk insertion and skew, SS
     - 342.1 ps and 106.0 ps
     - 402.3 ps and 166.7 ps
   * - flat hold, FF
     - clk_core -10.7 ps, tx_clk -7.6 ps, rx_clkN -114.4 ps
     - clk_core -34.1 ps, tx_clk -53.6 ps, clk_smp -14.7 ps, rx_clkN +6.0 ps
   * - Gray bus crossings, 88 buses, SS
     - not run flat
     - 87 pass, antenna 1's readout ``wr_gray`` bit skew 187.4 ps against 150 ps
   * - top cells (flow report)
     - 112,980 placed
     - 107,814

The tree did what was intended only in part. At the tree estimate the register tree spans 544
to 612 ps from 10% to 90%, against 572 to 643 ps before. But the stand-in tree over the clock
gates came out 411 ps deep, and from the middle of the core no register tree net arrives early
enough for it: the gated registers ended 97 ps after the register tree's median. The SRAMs came
within 25 ps of their targets except for a few at up to 90 ps, because the nets within reach
arrive in steps of a buffer. Flat, the top's clk_core sinks span 362 to 578 ps, and the partitions'
registers 510 to 572 ps. The next tree should build the stand-in root next to the clock root,
where the early nets are.

The new flat hold misses are on paths into the partitions: ``u_txpath.txb_data`` into
``txb_data_q`` (clk_core, -34.1 ps) and ``u_tx_control.lane_txb_start`` and ``lane_reset_held_n``
into the partitions' tx_clk flops (-53.6 ps), whose clock trees start 100 to 160 ps after the
top's tx_clk flops. The top's flow sees those pins through the partition's timing view and met
hold there, so the view's clock latency does not match the flat one by about that much. This is
not analysed further yet.

The own checks on the final databases (``runs/route-2/``): flat timing and clock trees as above;
the floorplan figures pass (partition 50.5% against 58%, channels 6.21 and 5.92 um, SLVT 21.8%
in the partition, 9.7% in the top and 15.8% over the chip); the scan shift passes on every chain
of both levels; the four-state simulation still finds ``tx_data0`` to ``tx_data3`` unknown after
reset. The IR sum of both levels is in the README.
