signoff-2: the top's first full sign-off run
============================================

``signoff run signoff/barbuda_fhr.toml -j 6 --record`` ran every check of the top in both modes
and at every corner on route-1 after its closing ECO (threshold swaps only). The verdict was
SIGNOFF FAIL. 19 checks passed, nine failed and size stayed open. The run took 58 minutes and
wrote its figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - check
     - result
   * - slack
     - fails: setup -93.3 ps at SS (``grid_ready`` into a grid SRAM's write data, 483 endpoints
       miss), hold -120.0 ps at SS and -83.9 ps at FF from ``rx_data0[66]`` to the partition
       pin (419 endpoints at SS, all on the west lane ports)
   * - clocks
     - fails on clock-pin slew, 61.2 ps at TT against 60 ps at one flop; mean clk_core arrival
       564 ps at SS, skew 176 ps
   * - electrical
     - fails: 97 pins over the 320 ps slew limit at SS, worst 690 ps at the SE pins of antenna 3's
       readout FIFO clock gates (one long wire), and 644 west ports wired to the partition pins
       with no buffer
   * - ir
     - fails: 12.3 mV (1.76%) on VDD and 11.7 mV (1.68%) on VSS against 1.5%, at a clk_core tree
       buffer at (178.6, 31.6) um
   * - routing
     - fails: the 4 M4 spacing faults that the router left, each between the upper deskew SRAM's
       ``read_data[0]`` wire and the lower SRAM of its pair
   * - macros
     - fails: the partition's LEF has moved its obstructions from y = 1.057 to 0.877 um since the
       top was floorplanned with it
   * - gatesim
     - fails: the registers run reads IDLES_INSERTED 6 after reset from seed 3 and from all ones,
       on the synthesized and the final netlist
   * - rtl
     - fails: 38 registers' next states differ from the RTL (``u_regs.file_value``,
       ``u_extract.u_prb_align.slot_buffer``, ``u_extract.u_decompress.buffer``)
   * - levels
     - fails, because the partition's own report fails (gatesim)
   * - size
     - open, 87,044 cells against 54,000 (pending)
   * - drc, lvs, power, crossings, equiv, bench, coverage, mutants, the rest
     - pass; 0 DRC violations, 180.8 mW on the workload with 126.6 mW of it in macros (the four
       partitions at 5.1 mW each and the SRAMs), mutants 90% and 85%

Causes, as far as they were found:

- The rtl failure was first put down to the netlist having been synthesized two minutes before
  the rate adapter's last RTL change was committed. Route-2's fresh synthesis fails on the same
  38 registers (signoff-3), so that was not the cause, and the cause is still not analysed.
- The IDLES_INSERTED reading comes from the RTL, with the same cause as the partition's gatesim
  failure: the registers run holds tx_clk and the lane clocks stopped through reset, and
  ``lane_tx_rst_n`` and the lock flops clear only on those clocks' edges. Both RTL faults are
  fixed and the top is synthesized again in route-2.
- The hold misses on the west ports are the top reading the partitions' input budgets from the
  clock port, because the mean arrival that the SDC's budgets count from leaves out the
  registers of hardened partitions. Flat timing meets hold on these pins.
- The west port buffers had been removed before global routing because the placer left them east
  of the deskew SRAMs and their wires crossed the partitions twice. Route-2 keeps one buffer per
  port, placed beside the partition pin.
- The tree: SRAMs were hung up to six levels above the leaves, and the clock gates sat on the
  partitions' macro tree, which spread over the whole die and made the register tree take 120 ps
  of delay buffers. Route-2 hangs each SRAM and one stand-in root for all clock gates on the
  register tree by arrival.
- The long SE wire was left because global-route repair was skipped. Route-2 repairs at global
  route again.
- The pair SRAMs abutted, so the upper one's lowest pin lay at the lower one's edge. Route-2
  leaves 1.08 um between them.

Not found: why the IR hot spot sits at that tree buffer. Route-2 builds another tree, and the
grid was not changed.
