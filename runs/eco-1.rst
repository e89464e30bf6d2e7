eco-1: closing ECO of the route-2 top
=====================================

Eco-1 starts from the routed route-2 top (``base/6_final.odb``) and aims at the setup, slew,
hold and clock misses of signoff-3. The layout that signoff-4 judged comes from the swap
steps alone. The routed ECO that was meant to come first did not run to its end.

Swaps
-----

Two steps change only the threshold flavor of cells, which keeps footprints and pins, so no
wire moves.

- ``eco_shift.tcl`` reads the shift-mode SDC. In shift mode the scan reset bypass hands the core
  reset register (``top_core_rst_n``, clk_core) to the readout FIFOs' read side (clk_smp) and to
  the register file (clk_reg) in one combinational path of about 1.1 ns, and the crossing bound
  there is 1 ns. The flow repairs functional mode only, so nothing had worked on these paths.
  One round swapped 104 cells to SLVT, leaving out any cell with under 16 ps of hold slack.
- ``eco.tcl`` gained a setup round, which swaps cells on paths within 5 ps of missing to SLVT
  under the same hold guard. It took 431 swaps.

The first trial of the shift step crashed the timer (``PathExpanded::expand``): cells were
swapped while the list of paths was still being read, and asking for hold slack also leaves
the paths stale. Both scripts now gather the pins of every path first. The same change maps
cells through the timer instead of looking up the database by name, since the database
escapes the brackets that the timer's names show bare.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (flow session, both corners)
     - before
     - after the shift step
     - after ``eco.tcl``
   * - functional setup
     - -26.7 ps
     - -26.7 ps
     - +13.1 ps
   * - shift setup
     - -140.9 ps
     - +78.5 ps
     - not measured
   * - functional hold, west ports left out
     - -18.5 ps
     - -18.5 ps
     - -18.5 ps

Functional hold stays at -18.5 ps on scan-input paths into clk_smp flops, which a swap to a
slower flavor cannot mend (9 swaps in the first hold round, none in the second). The slew step
found nothing to swap, because every driver of the slow nets is already a BUFx10 in SLVT.

Routed ECO, not finished
------------------------

``eco_route.tcl`` was written for the misses that need new cells. The probes behind it, on
signoff-3's layout and parasitics, found the following.

- The slew misses sit on nets of 65 to 95 loads, 30 um or more from their BUFx10 drivers. The
  slew is the wire's, so the nets must be split.
- The clock-pin slew miss (143.4 ps at TT) is one flop, ``u_extract.g_antenna[3].u_axis.
  m_axis_tdata[0]``, that the tree builder left on the upper net ``clknet_2_0__leaf_clk_smp``, 67 um
  from its driver.
- The port skew miss is the last flop of scan chain 12, behind a clock gate that hangs below
  four balancing delay buffers of the stand-in gate tree.
- The flat hold misses into the partitions come from the top's clock wires. One BUFx16f drives
  the tx_clk pins of ``u_lane0`` and ``u_lane1``, 148 and 60 um away, and another the clk_core
  pins. At FF the lane0 tx_clk pin sees 238 ps of slew, and flat timing finds about 140 ps from
  that buffer to the partition's first tree buffer. The view counts a fixed 44 ps of internal
  latency, whatever the slew at its pin.

The script gives each partition clock pin more than 20 um from its driver a BUFx12 of its own
beside the pin, moves a register clock pin from an upper tree net to the nearest leaf net
below it, moves a late port register's clock gate past delay buffers, and then runs
``repair_design`` and setup and hold repair on the final step's extraction. The cells that
are new or resized are legalised with every other cell locked, the nets whose pins changed lose
their wires, and the router routes them again. Its first round placed the 8 pin buffers and
moved the one clock pin and the one gate. ``repair_design`` inserted 89 buffers on 83 nets, setup
repair went from -26.7 to +16.1 ps, and hold repair inserted 968 buffers (-19.5 to +12.0 ps,
mostly on the deskew inputs that the partitions now clock earlier).

It did not finish:

- Two early attempts were stopped to add the pin buffers and to mend the lookup of
  the port registers, whose bracketed names the database escapes.
- The next stopped on DRT-1231 (no access point for ``u_regs.g_eaxc[9].match_id[1]/SI``) in
  the router's second iteration, 65 minutes in. The script now takes the wires off the nets of
  every cell within 1 um of a changed one, and retries with the failing pin's net stripped too.
- The last met DRT-1231 again (``u_regs.g_perf_counter[2].u_counter.count[20]/SE``), and its
  retry was killed for memory at 26 GB once a sign-off run had started beside it.

The router's first iteration took about 35 minutes and left 5,305 violations (25,584 once the
neighbours' wires went too), so the router does not treat these as small edits. The step is off by default
(``FHR_TOP_ECO_ROUTE=0``) until it has run to its end, and must not share the machine with a
sign-off run.
