Route-16: route-15's layouts with the SRAM clock step in the top's closing ECO
=============================================================================

Route-16 is ``make top-eco NUM_CORES=4`` in a clone of commit 99ab286, at 04:14 UTC on
2026-12-30, with a ``build/`` copied from route-15's (runs/route-15.rst) and the clone's files
dated before it, so that only the top's closing ECO ran again. 99ab286 adds one step to that
ECO, and no RTL, constraint or other flow file changed since route-15's commit 5f9bfd5 (the
commits between them change documents, records, the formal proof limit and the marker lock
self-test). The partition's databases, GDS and sign-off run (signoff-44) are route-15's: its
final GDS has the same MD5 sum in both builds.

Why
---

Route-15's flat clock check (own-clocks at SS) missed on clk_core skew: 110.0 ps against
100 ps. The earliest sinks were the top's SRAM clock pins (454.5 ps), while the top's
registers spread from 477.7 to 564.5 ps and the partitions' registers from 491.4 to 531.2 ps.
The tree step wants each SRAM clock pin 20 ps ahead of the register tree's median
(``FHR_SRAM_CLOCK_LEAD``), and its pad rounds end on the global route's estimate: in route-15
the last of its eight rounds still changed six pins, and the pin of
``u_extract.g_antenna[3].u_grid.g_buffer[1].g_bank[1]`` was left 37.5 ps ahead of its
target with no pad, on a 127 um branch.

The step
--------

``flow/lib/eco_clock.tcl`` runs on the routed database before the shift-mode swaps. It takes
the top's clk_core register clock pins and SRAM clock pins in the ECO's own timing (the
extracted parasitics, the partition's views), and delays every SRAM clock pin that arrives
before the top's earliest register plus 2 ps by threshold swaps on the pin's own branch (hook
buffer, repeaters, pads), which share footprint and pins, so no wire moves. It never puts a
pin after the top's latest register or a slew on the branch over 290 ps.

In route-15's database the step read the top's registers at 501.6 to 592.7 ps and the SRAM
pins from 477.2 ps (its own timing reads about 23 to 28 ps later than the flat check). Five
SRAM pins were under the floor of 503.6 ps; eight swaps moved them to 506.9 to 514.0 ps
(the earliest from 477.2 to 510.3 ps, with its BUFx8 repeater and BUFx12 hook buffer taken
to RVT), and setup (+27.6 ps) and hold (+4.0 ps) did not move (``route-16/eco-clock.txt``).
The shift-mode swaps and the closing swaps after it made the same swaps as route-15's (89 and
14) with the same results: shift setup +55.3 ps, hold +6.1 ps. The closing swap session then
printed a worst setup slack of -10,175.3 ps after its hold round, where route-15's same
session printed +27.6 ps; a new session on the final database reads +27.6 ps
(``make top-final-report``, below), as do own-sta and the sign-off run, so the figure is
listed below as a weakness of the session's incremental timing. The ECO took 22 minutes
(04:14 to 04:36) beside the top's sign-off run of route-15.

The pictures of the final database equal route-15's byte for byte (``route-15/barbuda_fhr.png``
and ``route-15/barbuda_fhr_placement.png``), since the swaps change no shape.

Flat checks
-----------

- own-clocks (04:36 to 04:56, ``route-16/own-clocks.txt``) passes at SS and FF. clk_core:
  insertion 564.4 ps and skew 86.7 ps at SS (route-15: 564.5 and 110.0 ps), 371.1 and 72.1 ps
  at FF; the SRAM pins now arrive at 479.7 to 520.9 ps at SS, and the skew is the top
  registers' own spread (477.7 to 564.4 ps). tx_clk 327.5 and 43.0 ps, rx_clk0 to rx_clk3
  199.5 and 14.7 ps at SS; inside the partition clk_core 211.1 and 25.4 ps.
- own-sta (04:56 to 05:10, ``route-16/own-sta.txt``) passes: clk_core setup +27.6 ps at SS and
  hold +6.7 ps at FF in function mode, shift setup +101.1 ps at SS.
- ``make top-final-report`` (``route-16/barbuda_fhr-final-report-slow.txt`` and ``-fast.txt``):
  clk_core setup +27.6 ps at the slow corner, hold +6.7 ps at the fast corner, no negative
  slack in any clock, 105,656 cells and 14,705 um2.
- own-crossings (``route-16/own-crossings.txt``) passes: all 88 Gray buses within 150 ps of bit
  skew and 1 ns of path at SS and FF, worst 80.0 ps and 170.4 ps (clk_core to clk_smp).
- own-floorplan (``route-16/own-floorplan.txt``) passes: partition 58.06%, channels 6.21 and
  5.92 um, SLVT 23.0% in the partition, 10.5% in the top's own cells, 17.0% over the chip.
- own-scan passes (all 16 top chains and 3 partition chains), reset-sweep-gates passes (05:26
  to 05:53), own-ports passes (644 ports alone with their partition pins, 1.01 um) and own-ir
  passes on signoff-47's reports (VDD 0.51% + 1.507% = 2.02%, VSS 0.19% + 1.56% = 1.75%,
  against 3%). own-xcheck was not run again: the top's RTL and the partition's netlist are
  route-15's, where it passes.

Top sign-off
------------

signoff-47 (``signoff run signoff/barbuda_fhr.toml --record -j 10``, 04:58 to 06:38, with
own-crossings, own-floorplan, own-scan and reset-sweep-gates beside it,
``route-16/signoff-47.txt``) ends in SIGNOFF FAIL: 26 checks pass, electrical is open on the
'tool:' row alone (port_buffers, 640 ports, signoff 1.6d, tried again), and two fail:

- ir: VDD 1.507% (10.6 mV at ``clkbuf_4_15_0_clk_core_regs``, 169.668, 283.77) and VSS
  1.560% (10.9 mV at ``clkbuf_5_28_0_clk_core_regs``, 178.578, 306.72) against 1.5%. Both
  spots lie where the standard-cell rows end at the west edge of the grid SRAM
  ``u_extract.g_antenna[1].u_grid.g_buffer[0].g_bank[0]`` (2.83 mW), among a cluster of
  clock cells: the register tree's nodes, leaf buffers and the tree step's hook buffers, about
  200 uW in 8 x 8 um at the VDD spot. Route-12 read 1.15% and 1.22%. route-17 answers it.
- rtl: "2650 of 16086 registers' next states differ from the RTL", with 195 registers of the
  RTL and 127 of the netlist left without a partner; the names listed are registers of the
  extract's readout FIFOs, the parser and the rewrite that both designs have. Run again alone
  (``signoff run signoff/barbuda_fhr.toml --only rtl --out ... -j 3`` from 06:30, beside
  only the single-thread OpenROAD sessions of route-17's drop and timing trials,
  ``route-16/rtl-only.txt``) the same
  check on the same netlist passes 7 of 7 items, with 64 of 52,270 compare points resting on
  random cycles (route-12: 64 of 51,986). The failing run's item count (6) differs from the
  passing run's (7). The cause of the failure in the full run was not found; it is listed
  below.

The rest: setup +27.6 ps func SS and +55.3 ps shift SS, hold +6.7 ps FF, +16.8 ps TT and
+29.2 ps SS in both modes, clock-pin slew 51.5 ps, port skew 48.8 ps (limit 50), clk_core
skew 84.0 ps and latency 502.0 ps at SS on the command's own count (top registers only), 0
router violations, 0 DRC violations, 84,319 logic cells and 105,656 placed cells, 178.7 mW with
each partition at its own run's 5.19 mW, coverage 99.4% and 98.5%, mutants 93.3% and 90.0%,
gatesim 24 of 24, levels passing on signoff-44. Its figures are recorded in
runs/signoff.csv.

Runs stopped
------------

signoff-46 (``signoff run signoff/barbuda_fhr.toml --record -j 8`` on route-15's top, 04:12 to
04:58) was stopped once route-16's own-clocks passed, so that route-16's run had the cores.
It had passed lock, size, placement, grid, design, structure, equiv, parasitics, slack,
corners, lvs and crossings, with electrical open on the 'tool:' row alone (port_buffers, 640
ports, signoff 1.6d). Beside it, route-15's own-crossings, own-floorplan, own-scan and
reset-sweep-gates passed (reset-sweep-gates 04:29 to 04:55).

Listed weaknesses
-----------------

- The step moves only SRAM pins that are early; the cause, pad rounds of the tree step that
  end while pins still change, stays in the tree step, and a new top layout would again rely
  on the ECO step.
- The floor is the top's earliest register in the ECO's own timing, which reads the partition
  by its views; the flat check is the judge, and route-16 leaves 13.3 ps of skew margin there.
- The closing swap session's incremental timing printed -10,175.3 ps of setup after its hold
  round on this database; the cause was not traced. Fresh sessions on the same database read
  +27.6 ps.
- The layout was not built from an empty ``build/``: the top's databases up to its routed
  final are route-15's, which ``make signoff`` at 99ab286 rebuilds, and the top does not
  repeat exactly at a fixed thread count (route-13 against route-12).
- signoff-47's rtl check failed in the full run and passed alone on the same netlist; why is
  not known, so a top run with other work beside it may fail rtl again.
- The top's port skew, 48.8 ps against 50 ps, has 1.2 ps of margin.
- The weaknesses of route-15's record stand.
