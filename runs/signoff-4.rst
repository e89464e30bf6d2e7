signoff-4: the top's full sign-off run after eco-1
==================================================

``signoff run signoff/barbuda_fhr.toml -j 10 --record`` (signoff 1.6d) ran every check of the
top in both modes and at every corner on route-2 after eco-1's swaps. The layout was built as
a flow variant of its own (``swap``, with the base database copied in as the routed ECO's
output) and then copied into ``eco``, where the make targets now build the same steps with
``FHR_TOP_ECO_ROUTE=0``. The run took about 36 minutes.

The verdict was SIGNOFF FAIL with 24 checks passed. Setup now passes in both modes, and the only
item that failed outright was the two pending rows for setup, which had nothing left under them
and have since gone. Every other miss is open in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - check
     - signoff-3 (route-2)
     - signoff-4 (eco-1)
   * - slack, setup
     - -26.7 ps func SS (125 endpoints); -143.1 ps shift SS (60 endpoints)
     - +13.1 ps func SS; shift passes
   * - slack, hold
     - -114.3 ps SS and -90.7 ps TT on the 320 ``rx_data`` pins; at FF 9 more endpoints, worst
       -7.5 ps
     - the same 320 pins; at FF 9 more endpoints, worst -14.7 ps on a scan input of an AXI output
       flop, and ``u_lane0/txb_start`` at -4.0 ps
   * - electrical
     - 56 slew pins at SS (359 ps), 644 ports unbuffered
     - unchanged
   * - clocks
     - clock-pin slew 143.4 ps at TT, port skew 54.3 ps
     - unchanged
   * - rtl
     - 38 registers differ, not analysed
     - the same 38, cause found (below)
   * - crossings
     - failed on a stale entry
     - pass, 14 of 14
   * - ir, power
     - 1.29% VDD, 1.30% VSS; 180.3 mW
     - 1.29% VDD, 1.30% VSS; 180.3 mW
   * - drc, lvs, routing, gatesim, mutants, levels
     - pass
     - pass; mutants 90% and 90%

The hold misses at FF that are not on the west ports grew from -7.5 to -14.7 ps. The setup swaps
that sped up cells on those paths are the likely cause, which was not checked path by path.
Threshold swaps cannot mend them.

The rtl check's 38 registers were analysed with Yosys on the single modules. None is a
functional difference. The FSM pass recodes ``u_regs.group`` one-hot, so the netlist's
``group[1]`` to ``group[3]`` carry other meanings than the RTL's two bits, and every
``file_value`` bit, whose next state selects by them, differs. The slang option
``--no-implicit-memories`` packs ``slot_buffer`` with element 0 at its top bit, so the netlist's
``slot_buffer[k]`` holds the RTL's slot 3-k, and ``u_decompress.buffer``, which loads from it,
differs too. The twelve ``stored`` bits that only the RTL has are unread and were removed. The
attributes ``fsm_encoding = "none"`` on ``group`` and ``ram_style = "logic"`` on ``slot_buffer``
keep the names in a trial synthesis of the modules. They need a new synthesis of the top, which
this run did not have.

We retried the 'tool:' rows with signoff 1.6d (``--only slack,electrical``, before eco-1). The
command still leaves the partitions' registers out of the mean clock arrival and still takes
the partitions' pins for logic, so the rows stand.

Own checks on the same layout:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - ``make own-sta``
     - func setup passes at SS; hold at FF clk_core -34.1, tx_clk -53.6, clk_smp -14.7 ps; shift
       setup rx_clk3 -8.8 ps at SS (miss)
   * - ``make own-clocks``
     - unchanged from route-2: clk_core skew 215.9 ps and tx_clk 166.7 ps at SS (miss)
   * - ``make own-crossings``
     - 87 of 88 buses pass; antenna 1's readout ``wr_gray`` 187.4 ps (miss)
   * - ``make own-ir``
     - 1.559% VDD and 1.562% VSS summed (pass)
   * - ``make own-floorplan``
     - pass; top SLVT share 10.2% (9.7% before), chip 16.1%
   * - ``make own-scan``
     - every chain passes
   * - ``make own-xcheck``
     - ``tx_data0`` to ``tx_data3`` unknown for 25 samples (miss, unchanged)

Excerpts are in ``runs/eco-1/``: the slack by clock from the final report (``final_slack.txt``),
the swap steps' figures (``eco_swaps.txt``), the flat timing, clock and crossing summaries,
the IR sum and the layout picture.
