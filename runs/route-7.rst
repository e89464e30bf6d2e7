route-7: one make signoff from a clean checkout, with scan segments and a routed check of the tree
=================================================================================================

Route-7 is the build of ``make signoff THREADS=12`` on a clean checkout of commit 2e957d0, with
an empty build folder: both levels from synthesis to their closing ECOs, the sign-off command on
each, and every own check. It carries the two RTL changes of bench-5 (static configuration held
by the register file, the rate adapter's idle raise), the top's scan chains split around the
partitions, and a global-route check in the top's clock tree step. Both levels ran at
``NUM_CORES=12``. The RTL checks and the partition's sign-off run ran beside the layout on three
more threads (``scripts/signoff_all.sh``).

RTL changes after the freeze
----------------------------

The two changes of bench-5 (``rtl/barbuda_fhr.sv``, ``rtl/fhr_regs.sv``, ``rtl/fhr_txpath.sv``)
are in the top only. Each was asked for by an own check that failed on route-6's RTL:
``make own-static`` and ``make own-rate-margin``. Both were run again in this build (below).

Partition
---------

The partition's RTL, configuration and flow are route-6's, and this build, at 12 threads where
route-6 ran at 6, gave the same figures: 27,323 cells after synthesis, 4,350.8 um2 of cells,
detailed routing clean after 31.6 minutes, setup +136.3 ps at SS, hold +8.1 ps at FF,
5.30 mW.

Its full run in the build (signoff-13, ``signoff run signoff/fhr_lane.toml -j 3``,
``route-7/lane-signoff.txt``) gives SIGNOFF PASS with 26 checks, and a run with the release
bars (signoff-14, ``--release -j 4``, ``route-7/lane-release.txt``) gives SIGNOFF PASS too:
mutants 28 of 30 and 16 of 20 by the main bench alone, coverage 100% of lines and branches,
record 25 of 25. Both ran in a clean clone without the locked limits beside it, so their lock
check reads N/A; ``signoff run --only lock`` in the project passes on both configurations.

Top
---

Scan segments (``flow/lib/scan.tcl``, ``FHR_SCAN_SEGMENTS``)
   Route-6 missed setup by 12.5 ps from ``scan_in[7]`` to ``u_lane3/scan_in[1]``: the
   partitions' scan pins stand at their south-east corners, up to 380 um from the north scan
   ports, and the chain went there in one wire. The partitions' clk_core chains (4 to 7) now
   run through top flops on both sides of their partition: from ``scan_in[N]`` through a tenth
   of the top's clk_core flops (those nearest the port first), into the partition, and back
   through another tenth to ``scan_out[N]``. Chain 12 keeps the rest. Each of chains 4 to 7
   holds 3,294 top flops and 2,460 partition flops; chain 12 holds 3,292. The partition's own
   build is unchanged. ``scripts/scan_shift.py`` and the floorplan check follow the chains
   through the partitions.

Clock gates and SRAM pins checked on a global route (``flow/barbuda_fhr/clock.tcl``)
   Route-6's gated registers spread from 359 to 534 ps routed, where the tree step's
   placement estimate had put 10% to 90% of all sinks within 29 ps, because the estimate read
   the long hook branches far from their routed delay. The hooks now aim 30 ps early
   (``FHR_CLOCK_HOOK_BIAS``). The step then routes globally, times the tree on that route, and
   hangs a chain of pad buffers (BUFx2, about 27 ps each) beside each gate and SRAM clock pin
   that arrives early, until it reaches the median of the ungated sinks (an SRAM 20 ps ahead
   of it), in up to four rounds of incremental global routing. A pin that arrives late keeps
   no pad: it can only be moved to an earlier net, which the step does not yet do.

Routed fix-up off by default (``flow/flow.mk``)
   Route-6's fix-up after the closing swaps changed one buffer and then routed the whole die
   again without converging. ``FHR_TOP_ECO_FIX`` is now 0 by default: the swapped database
   goes to the final steps.

Tree step
~~~~~~~~~

The placement estimate's correction does not settle, as in route-6: its worst miss went
125.5, 96.5, 115.8, 355.6, 316.2 and 102.3 ps over its six rounds. On the global route the
median of the ungated sinks is 500.8 ps (466.2 ps at the placement estimate), and the pad
rounds took the worst miss of the 72 gate and SRAM pins from 115.0 to 101.0 ps with 168 pad
changes. 48 of the 72 pins then stand within 10 ps of their target, and one SRAM
(``u_extract.g_antenna[0].u_grid.g_buffer[0].g_bank[1]``) 27.5 ps early, one pad's delay.
The 23 late ones stay: ``u_deskew.g_pair[2].u_pair.u_sram_low.u_ram`` 101.0 ps, the action
gates of eAxC entries 5 and 11 93.7 and 74.9 ps, and 20 more pins 10 to 59 ps behind.
The whole tree
on the global route: 16,514 sinks from 360.3 to 595.2 ps, 10% to 90% from 489.1 to 518.8 ps.
Hold repair after the tree inserted 9,362 buffers (route-6: 10,496), and 644 more after
global routing (route-6: 493).

Routed result
~~~~~~~~~~~~~

Global routing had no overflow. Detailed routing took 72 minutes at 12 threads and ended with
no violation after 7 iterations (32,249, 4,018, 2,512, 71, 9, 9 and 0). The closing swaps in functional
mode read setup +10.9 ps and hold -107.3 ps before them, and left hold at -99.8 ps after four
rounds (406, 96, 54 and 37 swaps): a threshold swap cannot give a path 100 ps. In shift mode
they took setup from -86.5 to +124.9 ps with 39 swaps.

flat clk_core by group (``make own-clocks``, route-7 against route-6; histograms in 10 ps bins
in its report):

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - group
     - sinks
     - route-6 at SS (ps)
     - route-7 at SS (ps)
     - route-7 at FF (ps)
   * - top registers, ungated
     - 13,830
     - 420.2 to 517.9 (97.7)
     - 420.5 to 471.4 (50.9)
     - 274.5 to 318.4 (43.9)
   * - top SRAM clock pins
     - 24
     - 277.9 to 516.4 (238.5)
     - 403.5 to 490.1 (86.6)
     - 265.2 to 330.7 (65.5)
   * - top registers behind clock gates
     - 2,656
     - 358.6 to 534.4 (175.8)
     - 350.4 to 626.9 (276.5)
     - 227.5 to 458.8 (231.3)
   * - partitions' registers
     - 4 x 2,464
     - 462.8 to 513.0
     - 461.9 to 505.7, 21.3 within each
     - 310.8 to 344.8, 13.3 within each
   * - all, skew and insertion
     - 26,366
     - 256.6 and 534.4
     - 276.5 and 626.9 (both miss)
     - 231.3 and 458.8

Without the gated registers, the tree's sinks stand within 102.2 ps at SS (403.5 to
505.7 ps): the SRAM pins came within the ungated registers' band, which route-6 missed by
120 ps. The gated registers are the whole miss, and they also give the hold misses below.

Cause: the gate hooks' long branches. A gate whose registers need an early arrival hangs on an
upper net of the register tree, and its hook buffer stands beside that net's driver, so the
branch to the gate is one wire of up to 315 um (``clk_gate_...g_entry__1__`` and
``g_entry__2__`` of antenna 2: 268 um on M5 and 45 um on M6 each). Two such branches of the
same length and layers read 42 fF and 70 fF after extraction, and their wire delays at FF
were 111 ps and 261 ps. The global route's estimate, on which the pads were set, had
neither, and a wire's delay does not shrink at FF as the cells' do, so these branches also
move against the rest of the tree from one corner to the other. Gated FIFO entries that shift
into each other (``u_extract.g_antenna[N].u_fifo.g_entry[k]`` into ``g_entry[k+1]``) then miss
hold: the worst is -98.6 ps at FF from ``g_entry[1].entry[17]`` to ``g_entry[2].entry[16]/SI``,
whose capture branch is the 261 ps one. What has to change: no hook branch longer than a
buffer's reach (a repeater every 60 to 80 um, or the gate hung on a net near it with a lower
tree of its own), and the branches routed with the tree's non-default rule so that their
neighbours do not load them.

Netlist names of the scan segments
   The partition's ``scan_out[1]`` net kept the name of the port that it had fed, ``scan_out[N]``,
   after the port moved to the segment's last net. ``6_final.v`` writes that net as
   ``scan_out[4]`` and so on, which a Verilog reader takes for the port's bit: the netlist joins
   the partition pin to the port, beside the port's own output buffer (``output643``). The
   database and the GDS are right; the Verilog netlist is wrong on four nets. Flat timing found
   it as eight partly unannotated drivers (``parasitics/drivers_not_annotated``), so
   own-sta, own-clocks and own-crossings fail on that item too. ``flow/lib/scan.tcl`` now gives
   the net a name of its own (``scan_segment_out_N``) before the port leaves it; no layout has
   been built with that change.

Sign-off runs
-------------

The top's full run in the build (signoff-15, ``signoff run signoff/barbuda_fhr.toml -j 9``,
``route-7/signoff-15.txt``) gives SIGNOFF FAIL: 20 checks pass, among them routing, DRC, LVS,
gatesim (24 of 24), bench, coverage, mutants, power and setup at every corner and mode.

::

    FAIL  structure    fail drivers: 4 nets with drivers that can fight: scan_out[4], scan_out[5], scan_out[6], scan_out[7]
    FAIL  crossings    fail reset/rx_rst*_n: tx_rst_n: matches no crossing that an earlier entry has not taken
    FAIL  electrical   fail slew/func/SS: 16 pins over; worst clkpad_40/A 0.7433 ns (at most 0.32), g_consumer_rst[3].u_sync.meta_n$_DFF_PN0_/RESETN 0.6606 ns
    FAIL  slack        fail hold/func/FF: -0.098624 ns, g_entry[1].entry[17]/QN to g_entry[2].entry[16]/SI; 550 of 36887 endpoints miss
                       fail hold/func/TT: -0.072192 ns; 238 endpoints.  hold/func/SS: -0.029374 ns; 1 endpoint (and the same in shift mode)
                       fail pending/setup/func/SS: nothing fails under the pending row: remove the row
    FAIL  equiv        fail macros: 4 of 3304 macro inputs differ from the synthesised netlist: u_lane3/scan_in[1], u_lane2/scan_in[1], ...
    FAIL  rtl          fail macros: 4 of 3304 macro inputs differ from the RTL: the same four
                       error registers: 110 of 17106 registers' next states are undecided, with differences elsewhere
    FAIL  clocks       pending rows for port_skew/func/SS/clk_core, slew/func/TT and slew/shift/TT: nothing fails under them
    OPEN  ir           fail drop/VDD: 2.3029 % (at most 1.5), 16.1 mV at clkbuf_gate_u_extract_g_antenna__1___u_fifo_g_entry__1___u_gate_u_icg
    FAIL  record       hold_slack_ns, setup_slack_ns, wire_length_um, exceptions and excepted_endpoints moved

What each is:

- Setup passes now at every corner in both modes, ``scan_in[7]`` included (+10.9 ps at SS,
  the worst path inside ``u_relay``), and clock port skew and the TT clock-pin slew pass: the
  scan segments and the SRAM and ungated tree did what they were for. Their pending rows were
  stale and are gone.
- Hold, slew on the hook branches, and IR come from the gate hooks' long branches (above).
- Slew on ``rx_rst2_n`` and ``rx_rst3_n``, and ``make own-ports``: bench-5's static
  configuration hold brings ``rx_rst0_n`` to ``rx_rst3_n`` to four top synchronizers and an
  OR gate, 42 to 321 um from the west ports, whose nets the flow leaves unbuffered so that each
  meets only its partition pin. No layout had been built from that RTL before.
- structure: the scan segments' net names (above).
- crossings: synthesis keeps one clk_core synchronizer of ``tx_rst_n`` for the register block
  and ``u_tx_control``, under the latter's name, which the ``tx_rst_n`` entry already takes.
  The configuration's consumer entry no longer lists ``tx_rst_n``.
- equiv and rtl: the scan segments rewire the partitions' ``scan_in[1]`` from the ports to top
  flops, which the RTL does not have. ``[[inserted]]`` takes only top ports (a trial with
  ``u_lane*/scan_in*`` stopped both checks: it matches no port of the final netlist), so the
  four pins stand in pending rows: inside the partition each reaches only its first scan
  flop's SI, which ``scan_en = 0`` leaves unread. The rtl check also leaves 110 registers'
  next states undecided (``u_relay.u_check.s4_data`` among them), which route-6's run settled
  by random cycles; it names no other difference than these four pins, not traced further.
- record: the figures moved with the layout; check-16 wrote the new ones to runs/signoff.csv
  for the checks that it ran (see below).

check-16 (``route-7/check-16.txt``) runs the failed checks again with the new rows and the
crossing fix, as runs with their own folders, on the same build:
``--only lock,size,electrical,slack,clocks,ir,exceptions,constrained -j 6 --record``,
``--only lock,equiv,rtl,crossings,structure -j 6`` and ``--only lock,rtl -j 4``. Lock, size,
clocks (28 of 28), crossings (15 of 15), exceptions and constrained pass; electrical, slack,
ir, structure and equiv are OPEN under their rows, with no FAIL. The second run's rtl check
ended in ERROR on the undecided registers, which then got their row, and the third run gives
rtl OPEN. The first run wrote 8 figures to runs/signoff.csv, and a fourth,
``--only lock,routing,parasitics -j 8 --record``, passes both and wrote the wire length.

Own checks
----------

``make signoff`` ended with these results (``build/signoff_all/summary.txt``); the build began
at 20:38 and ended at 01:18 UTC, 4 h 40 min, the layout of both levels taking 3 h 35 min.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - step
     - route-7
     - route-6
   * - lane-layout, top-layout
     - pass, 51 min and 2 h 44 min
     - (built by hand)
   * - signoff-fhr_lane
     - pass, SIGNOFF PASS (signoff-13)
     - SIGNOFF PASS (signoff-10)
   * - signoff-barbuda_fhr
     - miss, SIGNOFF FAIL (signoff-15)
     - SIGNOFF FAIL (signoff-11)
   * - own-sta
     - miss: clk_core hold -98.6 ps at FF, -29.4 ps at SS; shift setup -6.7 ps at SS from
       ``lane_core_rst_n[0]`` to ``u_lane3/g_rx[3].u_fifo.wr_index[3]`` (rx_clk3), not traced;
       8 partly unannotated drivers (the scan_out nets); clk_core setup +10.9 ps passes
     - miss: setup -36.9 ps at ``scan_in[7]``
   * - own-clocks
     - miss: clk_core skew 276.5 ps, insertion 626.9 ps at SS (table above)
     - miss: 256.6 ps, 534.4 ps
   * - own-crossings
     - miss on the 8 unannotated drivers only; 88 of 88 buses within both limits (worst
       69.8 ps bit skew, 162.7 ps path, at SS)
     - pass (59.7 ps, 149.4 ps)
   * - own-floorplan
     - pass
     - pass
   * - own-ports
     - miss: ``rx_rst0_n`` to ``rx_rst3_n`` (above); the other 644 pass
     - pass
   * - own-ir
     - pass: VDD 0.22% + 2.30% = 2.52%, VSS 2.24% (at most 3%)
     - pass: 1.78%, 1.71%
   * - own-xcheck
     - pass
     - pass
   * - own-scan
     - miss: chains 4 to 7 read 4,107 flops against 5,754 (the netlist names); all others pass
     - pass
   * - own-static
     - pass
     - miss
   * - own-rate-margin
     - miss: 15 of 16 corners; the 477 ns skew corner underflows (pending row)
     - miss: 0.80 blocks at every corner
   * - reset-sweep, reset-sweep-gates
     - pass, 491 cases on RTL and on the final netlists of both levels
     - pass
   * - formal
     - pass
     - pass

Hand-off
--------

``make handoff`` built every view from this build, and ``make handoff-check``
(``route-7/handoff-check.txt``) fails only on the 8 partly unannotated drivers of the top's
netlist in each of its four STA sessions; the LEF, GDS and partition sessions pass. The top's
slack on the partition's views equals flat slack for clk_core, clk_reg and clk_smp; for the
partitions' own clocks the views read up to 330 ps less setup slack at SS than flat timing
(``route-7/handoff-timing.txt``).

Next
----

Route-7 is the third build of the top's clk_core tree to miss its skew target (route-5
166.6 ps, route-6 256.6 ps, route-7 276.5 ps), each for a different cause. What route-7 shows:
the tree without the gates' hooks stands within 102 ps, so the hooks must not be single long wires.
The next build needs: gate hook branches buffered every 60 to 80 um, or gates hung on nets
near them; the rx resets buffered once they feed top logic; the scan segment net names
(done in ``flow/lib/scan.tcl``). On route-7 itself, 550
endpoints at up to 99 ps are beyond threshold swaps, and the routed fix-up stage (``FHR_TOP_ECO_FIX=1``) has not yet been run on them.


