signoff-3: the top's full sign-off run on route-2
=================================================

``signoff run signoff/barbuda_fhr.toml -j 10 --record`` ran every check of the top in both modes
and at every corner on route-2 after its closing ECO. The verdict was SIGNOFF FAIL:
23 checks passed, five failed (slack, electrical, clocks, rtl and crossings) and size stayed open. The run took 40 minutes. The partition's own run had passed just before (route-2), so the levels check reads
a passing partition.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - check
     - signoff-2 (route-1)
     - signoff-3 (route-2)
   * - slack, setup
     - -93.3 ps func SS (483 endpoints); shift passes
     - -26.7 ps func SS, ``u_txpath.queue_read`` to ``queue_entry`` (125 endpoints); -143.1 ps
       shift SS, ``top_core_rst_n`` to a readout FIFO's ``rd_empty`` through the scan reset
       bypass (60 endpoints)
   * - slack, hold
     - -120.0 ps SS, -83.9 ps FF, all on the west ports
     - -114.3 ps SS and -90.7 ps TT on exactly the 320 ``rx_data`` pins of the partitions; at FF
       also 9 endpoints of the readout FIFOs and AXI outputs, worst -7.5 ps
   * - electrical
     - 97 slew pins (690 ps worst), 644 ports unbuffered
     - 56 slew pins at SS, worst 359 ps against 320; the same 644 ports
   * - clocks
     - clock-pin slew 61.2 ps at TT
     - clock-pin slew 143.4 ps at TT at one AXI output flop; port skew 54.3 ps against 50 ps on
       one readout FIFO entry flop
   * - ir
     - 1.76% VDD, 1.68% VSS (fail)
     - 1.29% VDD, 1.30% VSS, 9.1 mV worst (pass)
   * - routing
     - 4 M4 spacing faults
     - pass, 0 faults
   * - macros
     - the partition's LEF had moved since the floorplan
     - pass
   * - gatesim
     - registers run fails (IDLES_INSERTED reads 6)
     - pass, 22 of 22
   * - rtl
     - 38 registers' next states differ
     - the same 38 registers differ, on a fresh synthesis
   * - crossings
     - pass
     - fails: the ``[[crossing]]`` entry still named ``lane_tx_rst_n`` as a register; with the
       entry naming ``lane_reset_held_n`` and ``u_tx_rst_sync.sync_n``, ``--only crossings``
       passes 14 of 14 (not a sign-off run)
   * - levels
     - fails (partition gatesim)
     - pass
   * - size
     - open, 87,044 cells
     - open, 86,893 cells
   * - drc, mutants
     - pass
     - pass; 0 DRC violations, mutants 90% and 90%
   * - power
     - 180.8 mW
     - 180.3 mW

Not analysed yet: the rtl check's 38 registers (``u_regs.file_value``, ``u_regs.group[1]``,
``u_extract.u_prb_align.slot_buffer``, ``u_extract.u_decompress.buffer``), the shift-mode reset
path and the slew misses. The hold misses on the ``rx_data`` pins come from the top reading the
partitions' input budgets from the clock ports (see signoff-2), and flat timing meets hold on
them. The port buffers cannot stand between the west ports and the partitions' pins, and each
partition buffers those ports itself. Both now stand in ``signoff/pending`` as 'tool:' rows, and
every other miss of this run stands there with its figure.
