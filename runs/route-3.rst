route-3: the top again, with the RTL fixes and the tree edits
=============================================================

Route-3 takes the top from synthesis to GDS again, with ``make top-eco NUM_CORES=12`` (the
routed fix-up, which did not finish, at ``NUM_CORES=8``). The partition is route-2's, unchanged. Its full sign-off run
was repeated on the same layout, because the top's RTL files count among its inputs, and gave
SIGNOFF PASS with 26 checks (5.10 mW).

Changes
-------

RTL, each change with the report or test that called for it:

- ``fhr_txpath``: a full idle adapter window with no surplus now clears the excess. A stale
  excess from a window that closed as the marker reserve fell had deleted 8 idles, underflowed a
  transmit FIFO and restarted the transmit path (skew run at marker intervals 128, 129, 145,
  149 to 151 and 170). The unit bench checks the excess after every window.
- ``fhr_relay_delineate``: the runt test compares the last data index against 7 instead of
  incrementing it, which wrapped to 0 once the index saturated at 2,047 (long-frame run).
- ``fsm_encoding = "none"`` on ``u_regs.group`` and ``ram_style = "logic"`` on the PRB aligner's
  ``slot_buffer``, so that synthesis keeps the RTL's register meanings (rtl check, 38 registers
  in signoff-3 and signoff-4). Neither changes behaviour.

Flow:

- ``tree_edits.tcl`` runs in the tree step before repair. It gave the 8 partition clock pins
  that stood 57.8 to 149.1 um from their drivers a BUFx12 each, beside the pin, and moved the clock
  gate of one late port register (``u_regs.g_eaxc[6].action_forward[14]``, 106.2 ps after the
  clk_core mean at the estimate) up two delay buffers. No register clock pin stood on an upper
  tree net this time.
- ``SLEW_MARGIN = 15``: global-route repair inserted 51 buffers on 29 nets.
- The tree step is a file target, so that ``make top-eco`` no longer runs it again.

We also tried moving the clock gates' stand-in root from the middle of the core towards the
clk_core port, in scratch runs of the tree step only. At the estimate the gated registers came
106 ps after the register tree's median with the root in the middle, 64 ps at half way and 131
ps at 90% of the way, where the stand-in tree grew 80 ps deeper. The spread of all clk_core
sinks changed only from 252 to 243 ps, so route-3 keeps the middle (``FHR_GATE_ROOT_SHIFT`` 0).

Implementation
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - route-2
     - route-3
   * - tree step: hold buffers
     - 9,489
     - 9,310
   * - global route: setup before and after repair
     - not recorded
     - -53.9 ps, +3.3 ps (25 cells resized)
   * - detailed route
     - 1 h 42 min at 8 threads, 0 violations
     - 55 min at 12 threads, 1 violation (M6 short)
   * - shift-mode setup before the swaps
     - -140.9 ps
     - +89.6 ps, no swap needed
   * - functional setup after the swaps (flow)
     - +13.1 ps (431 swaps)
     - +9.2 ps (23 swaps)

The one router violation is a short on M6 where the net ``rxs_lane_id[67]`` leaves
``u_lane2``'s east pin: the router stacked vias on the M4 pin, at the partition's edge, and the M6
enclosure reached 0.09 um into the partition's M6 obstruction. Sixty iterations did not clear it.

Closing ECO, swaps (eco-2)
--------------------------

The shift step found shift-mode setup met (+89.6 ps), since the new layout's reset paths into
the readout FIFOs and the register file are shorter, and swapped nothing. The setup round of
``eco.tcl`` swapped 23 cells to SLVT (+9.2 ps in the flow session). The first full sign-off
run, signoff-5 (``signoff run signoff/barbuda_fhr.toml -j 11 --record``, 28 minutes, output in
``route-3/signoff-5.txt``), judged this layout:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - check
     - signoff-4 (eco-1 on route-2)
     - signoff-5 (eco-2 on route-3)
   * - slack, setup
     - +13.1 ps func SS; shift passes
     - +9.2 ps func SS; +89.6 ps shift SS
   * - slack, hold
     - the 320 ``rx_data`` pins of the 'tool:' rows; at FF 9 more endpoints, worst -14.7 ps
     - only the 320 ``rx_data`` pins (-114.3 ps SS, -90.7 ps TT, -80.6 ps FF)
   * - electrical, slew
     - 56 pins at SS, worst 366 ps
     - 2 pins at SS, 322.6 ps, on one scan net from an SDFHx1 whose two loads stand 50 um away
   * - clocks
     - clock-pin slew 143.4 ps at TT, port skew 54.3 ps
     - clock-pin slew 86.0 ps at TT at ``u_extract.g_antenna[1].u_axis.m_axis_tdata[23]``, 128 um
       from the nearest clk_smp leaf buffer; port skew passes (73.3 ps over all clocks)
   * - rtl
     - 38 registers differ
     - pass
   * - routing
     - pass
     - the router's M6 short at ``u_lane2``
   * - levels
     - pass
     - the partition's report predates the RTL change; its new run passes
   * - ir, power
     - 1.29% VDD, 1.30% VSS; 180.3 mW
     - 1.25%; 180.2 mW
   * - drc, lvs, gatesim, crossings, mutants
     - pass
     - pass; mutants 90% and 90%

The items for rtl and port skew failed only because their pending rows had nothing left under
them, and those rows have gone. Levels failed because the partition's report predated the RTL
change. After the partition's new run and the new pending rows, ``signoff run
signoff/barbuda_fhr.toml --only lock,levels,slack,electrical,clocks,routing,rtl,size --out
build/signoff/check6 -j 8`` (``route-3/signoff-5-recheck.txt``) gave lock, rtl and levels PASS
and every other item OPEN under its pending row, with no FAIL. The checks that it left out did
not change, since the layout is the same.

Routed fix-up, not finished
---------------------------

``eco_fix.tcl`` was written for the three misses that need new wires. It reads the swapped
database and its extraction, takes the wires off every net that the router's last report names
and blocks M6 around the short until the route is done, moves each register clock pin that
stands more than 25 um from its leaf buffer to the nearest leaf net of the same tree (or gives it
a BUFx4 halfway where its own leaf buffer is the nearest), and runs ``repair_design`` at a 5%
margin and hold repair. It then legalises the new cells with all others locked and routes the
changed nets and their neighbours again, with the round procedures that it shares with
``eco_route.tcl`` (``eco_round.tcl``).

Its edits came out as intended: the net ``rxs_lane_id[67]`` lost its wires, 16 clock pins moved
to leaf nets 3.3 to 9.9 um away (from 25.1 to 62.2 um), ``m_axis_tdata[23]`` got its own buffer,
``repair_design`` buffered 51 nets and hold repair added 14 buffers (+9.2 ps setup and +5.8 ps
hold in the session). The router then stopped on DRT-1231 in its second iteration (no access
point at ``u_relay.u_extract.s6_entry[84]``'s SE pin), ran again after that net lost its wires,
and stopped again on another flop's SI pin. Each restart runs every iteration again at about
15 minutes each, so the step was stopped after 85 minutes, and ``FHR_TOP_ECO_FIX`` is 0 by
default. The landed layout is eco-2's.

Own checks
----------

On eco-2's layout (``route-3/flat_sta.txt``, ``flat_clocks.txt``, ``flat_crossings.txt``):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - check
     - eco-1 (route-2)
     - eco-2 (route-3)
   * - flat hold at FF
     - clk_core -34.1 ps, tx_clk -53.6 ps, clk_smp -14.7 ps
     - clk_core -16.1 ps (33 paths from ``u_txpath.txb_data`` into ``u_lane3``), tx_clk +7.7 ps,
       clk_smp +14.6 ps, rx_clk +6.0 ps
   * - flat setup at SS
     - func passes; shift rx_clk3 -8.8 ps
     - func clk_core -15.3 ps (one path from ``scan_in[6]`` into ``u_lane2``); shift passes
   * - flat clock skew at SS
     - clk_core 215.9 ps, tx_clk 166.7 ps
     - clk_core 220.6 ps, tx_clk 140.0 ps
   * - Gray bus crossings
     - antenna 1's ``wr_gray`` 187.4 ps
     - all 88 pass
   * - floorplan, IR, scan shift
     - pass
     - pass (SLVT 11.0% top, 16.5% chip; IR 1.53% VDD and 1.42% VSS over both levels)
   * - four-state simulation
     - ``tx_data0`` to ``tx_data3`` unknown for 25 samples
     - unchanged

The flat clk_core hold misses run into ``u_lane3``, whose clock pin buffer stands at the end of a
146 um wire from the tree's BUFx16f: that buffer alone shows 74 ps at FF. A buffer halfway along
the wire, or a tree built to the pins, should shorten it. The flow met these paths through the
partition's view with 15 ps of margin.

Not done in this run: the routed fix-up (above); a second full sign-off run after the partition's
new run and the new pending rows, for which the run with ``--only`` above stands; a stand-in gate
root away from the core's middle.

Bench (bench-4)
---------------

The RTL fixes were run through ``make unit`` (7 of 7), the bench and coverage under
``signoff run --only``, and ``make sweep``, a new CI step that runs the skew run at 20 marker
intervals from 90 to 511 with seeds 1 to 3 and the second bench's long-frame run (61 runs,
3.5 minutes). Its first pass failed the three seed-3 runs of every interval, because the lane
slips and the clock phases are drawn apart and the phases left the skew at 179.5 ns. The
testbench now slips the latest lane further, a bit at a time, until the skew reaches 180 ns;
seed 1 keeps its 180.7 ns. All 61 runs then passed.

The new RTL drew a new set of mutants, and five survived both benches. Two new bench checks
catch two of them: the south model checks that each lane's start block comes floor(13L/5) bits
after lane 0's (a gearbox fill one bit off, lane 7 at 19 bits), and the interval run puts
another lane's marker between the candidate round and the confirming round and reads AM_LOCK
one interval later (a marker lock that lets any marker replace its candidate). Each was seen to
fail with its mutant on a copy of the RTL. The three others were argued from the RTL, without a
proof, to be invisible at the ports (README, open items). With the checks, mutants read 27 of 30
and 20 of 20, and gatesim passes 22 of 22.
