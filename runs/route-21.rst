Route-21: channel straps in the top's grid, for the static drop over the top's share
=====================================================================================

A ``make signoff`` run of 2161af8 (route-20's flow and RTL) from a clean checkout failed on one
item outside the pending list, the top's static drop on VSS::

    barbuda_fhr:ir:drop/VSS: 1.675 % (at most 1.5), 11.7 mV at clkbuf_4_14_0_clk_core_regs (178.578, 316.98)

Route-21 is the layout of both levels with the change below, made in a clone of 2161af8 with
an empty ``build/`` at 12 threads (``make lane-abstract``, then ``make top-final``), started at
02:16 UTC on 2027-01-02.

Cause
-----

The spot lies in the channel between the antenna 0 and 1 grid SRAM columns. Its rows run from
169.06 to 179.06 um, between the columns' 2 um row halos, and the regular M5 strap pitch of
5.4 um puts a single pair in them, VSS at 174.18 um and VDD at 174.37 um. Every rail there is
fed from that pair alone, and a rail end lies up to 4.9 um (VSS, east end) or 5.3 um (VDD, west
end) from its strap, where a rail between two pairs is never more than 2.7 um from one. The
tree's upper clock buffers stand in that channel, at the grid's centre. Each worst top drop
in the sign-off runs recorded in runs/ (route-6, route-7, route-10, route-16, route-17, and
the run above) lies within 1 um of one of the channel's two row ends, at x 169.67 to 170.05
or 178.31 to 178.71 um, all at clock cells. The closing ECO's
RVT swaps at route-16's two spots took route-17 under the share by 0.030% (VDD) and 0.015%
(VSS), and do not follow the spots of a new placement: the run above had them too, and its spot
lies 10.26 um from the nearer one, just outside their 10 um reach.

Change
------

``flow/barbuda_fhr/channel_straps.tcl``, called from the top's ``pdn.tcl``, adds an M5 pair of the
regular width and spacing halfway between each row end at a grid SRAM halo and the nearest
regular pair wherever that gap is over 2.7 um, over the whole core height. On this floorplan
that is two pairs in the channel, at 171.666 and 176.669 um, and one at 253.233 um, at the west
end of the rows east of the grid (rows from 251.19 um, the nearest regular pair at 255.28 um).
The first attempt of this run added the channel's two pairs only; it was stopped in its global
route after the estimate below showed the rows east of the grid as the next spot of the same
kind, and the top was started again from its grid step.

The closing ECO's IR spot swaps stay in ``eco_clock.tcl`` as an option: ``FHR_ECO_IR_SPOTS`` is
now empty unless set, so the flow swaps no clock cell for the supply.

Estimate on the tree-stage placement
------------------------------------

``make top-ir-estimate`` (``flow/lib/ir_estimate.tcl``, new) runs analyze_power_grid on a top
database at the slow corner and can delete listed strap pairs first, on the same placement. It
is the flow's own estimate for judging the grid, not the sign-off figure: its power is the
STA's, not the workload's. On route-21's ``4_2_tree.odb`` (``route-21/ir-estimate.txt``), with
the clock network's power alone (``IR_ACTIVITY=0``, 101 mW in all):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - worst drop, mV (VDD, VSS)
     - added pairs deleted
     - with the added pairs
   * - channel between antenna 0 and 1
     - 8.98, 7.61
     - 4.18, 3.97
   * - rows east of the grid
     - 5.83, 5.31
     - 3.06, 3.14
   * - channel between antenna 2 and 3
     - 5.28, 5.54
     - 5.26, 5.54
   * - whole top
     - 8.98, 7.61 (channel 0/1)
     - 5.26, 5.54 (channel 2/3)

Without the added pairs the top's worst is at clkbuf_3_7_0_clk_core_regs (178.6, 280.0) for VDD
and beside clkbuf_sram_u_deskew_g_pair__1___u_pair_u_sram_low_u_ram (169.6, 283.0) for VSS, in
the channel, as in the sign-off runs. With them it moves to a cluster of gated FIFO clock
buffers (clkbuf_4_15__f_u_extract.g_antenna[2].u_fifo.g_entry[3].entry_clk and its neighbours,
(229.9, 155.0)), 1.7 um from a regular VSS strap, which the added pairs do not reach.

With the STA's default activity (244 mW), the channel's worst falls from 35.38 to 16.31 mV (VDD)
and from 28.77 to 14.28 mV (VSS), at (169.6, 22.4) near the channel's south end, but that
estimate's top worst, 49.9 mV at (145.3, 169.8) among data cells west of the antenna 0 column,
is unchanged by the pairs and far from anything a sign-off run has read, so its data activity
is taken to be far above the workload's. Neither estimate has been compared with a sign-off run
on the same layout.

The sign-off command's own power and drop could not be read before routing: ``signoff run`` of a
copy of ``signoff/barbuda_fhr.toml`` pointing at the global-route database (``--only power,ir
-j 1``, 05:58 to 06:31) ended with both checks in error, since its extraction found no routed
net. A second such run, on a copy with the added pairs deleted, was stopped.

Partition
---------

The partition's layout took 63 minutes (02:16 to 03:19) and repeats route-15's: its closing ECO
read setup +155.8 ps and hold +7.2 ps after 3 swaps. Its sign-off run in this build, signoff-51
(``signoff run signoff/fhr_lane.toml -j 3``, no ``--record``, 03:19 to 06:29 beside the top,
``route-21/lane-signoff-51.txt``), gives SIGNOFF PASS with 27 checks passed, and its check record
finds all 25 figures of signoff-49's record again (setup +155.8 ps, hold +7.6 ps, 5.19 mW). This
is the partition verdict that the top's check levels reads in this build.

Top
---

Synthesis gave route-20's netlist (54,612.9 um2). The placement departs from route-20's: the
tree step's first summary line reads 614 nets and a median of 462.8 ps (route-20: 615 and
465.6 ps), and on the global route the clk_core sinks spread from 499.5 to 600.8 ps, 10% to 90%
from 550.2 to 577.7 ps (route-20: 474.3 to 561.4 ps and 519.4 to 537.5 ps). The partitions'
clock pins come 17 ps later on the placement estimate (348.7, 333.3, 333.3 and 348.6 ps against
331.6, 316.2, 316.1 and 331.4 ps), so the register tree step put one buffer ahead of the top's
registers to follow them (route-20: none), and the tree step found 27 leaf buffers further than
80 um from their driver (route-20: 8). The tree steps of the two attempts read the same first
line. Whether the later tree moves the port timing is not known before a sign-off run.

The global route (05:54) had no overflow. The added pairs take 0.8% of M5's routing resource
(1,369,376 against route-20's 1,380,929), and M5's usage is 35.34% (route-20: 35.13%). The
repair after it inserted 372 buffers (route-20: 336) and read setup +10.1 ps (+1.0 ps), and the
hold repair 546 buffers (387), for hold +15.0 ps as before. Detailed routing started at 05:54 at
12 threads.
Detailed routing took 1 hour 35 minutes at 12 threads (05:54 to 07:29): 34,586, 3,859, 2,517,
77, 5 and 5 violations after its passes (route-20: 33,668, 3,933, 2,422, 90, 2 and 2), and
none at its end (``route-21/top-route.txt``). The flow's final stage (``make top-final``)
followed and wrote ``6_final.odb``, its GDS and SPEF in the base variant.

Closing ECO, first attempt
--------------------------

The build was taken up again in a new session from a clone of c911f7b with the layout inputs
dated before the build. ``make top-eco NUM_CORES=12`` (11:49 to 12:05, with no IR spot swaps)
made the clock step's 31 swaps (two SRAM pins stay under the floor; clk_core sinks 478.2 to
557.1 ps in its session), the shift step's 20 swaps (shift setup -31.9 to +92.8 ps) and the
closing swaps: 6 for slew, 22 for setup and 67 for hold in four rounds. That session printed a
worst setup slack of -689.7 ps after its first hold round, as route-16's did; a session of its
own on the final database reads +5.5 ps. ``make top-final-report`` (one corner a session) read
clk_core setup +5.5 ps at the slow corner and, at the fast corner, clk_smp hold -0.6 ps at
``m_axis2_tdata[31]``, where the swap session, with both corners loaded, had read +4.1 ps.

signoff-52 (``signoff run signoff/barbuda_fhr.toml --record -j 10`` on that database, 12:06
to 13:57, beside the trials below, ``route-21/signoff-52.txt``) is the first sign-off run on the added straps.
It exported the layout at its start, at 12:05, and its checks read that export; a trial of the
hold step rewrote ``6_final.odb`` at 12:20 (five output buffers to RVT) while it ran, and the
run's report lists that later file's hash.
Its ir check passes: VDD 1.00% (6.98 mV) at clkbuf_leaf_23_clk_core_regs (100.818, 112.05)
and VSS 1.05% (7.34 mV) at clkbuf_leaf_464_clk_core_regs (100.872, 80.46), against 1.5%;
the channel between the antenna 0 and 1 columns is no longer the worst spot. Its slack check
passes (42 items): setup +5.5 ps func SS and +92.8 ps shift SS, hold +7.1 ps FF, +15.1 ps TT
and +26.1 ps SS in both modes, so sign-off reads port hold at FF higher than both of the flow's
readings at ``m_axis2_tdata[31]`` (-0.6 ps alone, +4.1 ps with both corners). The port skew passes (clk_core 22.2 ps against 50 ps, clk_smp
52.0 ps against 203.5 ps), and so do gatesim (24 of 24 gate-level runs, the skew run
included), bench, power (172.2 mW), routing, lvs, drc and mutants. Three checks fail:

- electrical, slew at FF in both modes: 21 pins over 320 ps, worst 334.4 ps at ``_096452_/C``.
  They are loads of ``net16116``, which a BUFx24 (``place16125``, already SLVT) drives to 119
  pins over 114 um of M2 to M5; the far pins see 111 ps of wire at FF, where the loads'
  capacitance is larger than at SS (91.6 against 76.1 fF). A session with the fast corner alone
  reads the same 334.4 ps; the closing swaps, with both corners loaded, read 299 ps there.
- clocks, clock-pin slew at TT: 61.2 ps at ``u_extract.g_antenna[1].u_axis.m_axis_tdata[22]``
  (limit 60 ps), 2 of 17,170 pins, on ``clknet_leaf_2_clk_smp``, whose BUFx12 driver (already
  SLVT) reaches 30 pins up to 40 um away. The flow never loaded the typical corner.
- rtl: 2,650 of 17,168 registers' next states differ from the RTL, with 2,635 registers left
  unmatched, 76 undecided and 15 differing (``rtl/points.txt`` of the run). signoff-47's rtl
  check failed the same way in a full run with other work beside it and passed alone on the
  same netlist (route-16); signoff-48, alone on the machine, passed it. This run had the ECO
  trials below beside it. Its check's folder holds ``read_slang-optimised``, which the passing
  runs' folders do not.

Cause and change
----------------

The closing ECO judged both corners in one session, and the fast corner's slew and the port
budgets' reference arrivals there differ from what a session with one corner reads, which is
how the sign-off command times each corner; the typical corner, where the clock-pin slew is
judged, was not loaded at all. The closing ECO now ends with sessions of one corner each
(``flow/lib/eco_corner.tcl``, and ``TYPICAL_LIB_FILES`` in the top's configuration):

1. at the typical corner, the driver of each register clock pin over 57 ps takes the SLVT
   flavor; a pin whose driver has it already is listed;
2. the routed fix-up (``eco_fix.tcl``, now on by default): repair_design buffers the nets
   within 2% of their slew or capacitance limit at either corner, with the extraction read for
   each corner, the listed clock pins move to the nearest other leaf net of their tree or get
   a buffer of their own, and the changed nets and those of their neighbours within 1 um are
   routed again; the result is extracted in a session of its own (``eco_extract.tcl``);
3. at the fast corner, cells on the functional hold paths within 6 ps take the RVT flavor,
   the launching flop too;
4. at the slow corner, a hold swap whose cell has less than 10 ps of setup slack is undone.

Second closing ECO
------------------

``make top-eco NUM_CORES=6`` with these steps starts from the first attempt's swapped
database (its clock, shift and closing swaps are kept). A first version of the chain ran the
hold step and the guard on that database: in a session with the fast corner alone it reads
hold -0.6 ps, ten swaps (five output buffers and five ``u_axis`` flops of antenna 2) took it to
+6.1 ps, and the slow corner's guard kept all ten (setup +5.5 ps). The hold step and the guard
now follow the fix-up, since its moved clock pins change the hold paths.

At the typical corner five register clock pins read over 57 ps, all behind SLVT leaf
buffers, so the step swapped nothing and listed them: ``u_extract.g_antenna[1].u_axis.
m_axis_tdata[22]`` (61.2 ps), ``u_extract.g_antenna[2].u_fifo.g_wr_gray_sync[1].u_sync.meta``
(60.6 ps), the two flops of ``u_extract.g_antenna[2].u_fifo.g_rd_gray_sync[3]`` (58.4 and 58.3
ps) and ``u_extract.u_decompress.mantissas[4]`` (57.1 ps). The fix-up moved four of them to a
nearer leaf net (40.2 to 32.9 um, 55.0 to 6.5 um, 54.7 to 6.8 um and 58.6 to 22.1 um from their
leaf buffer) and gave the fifth a BUFx12 of its own halfway along its 31.6 um; repair_design
inserted 5 buffers in the 6 nets over 2% of their slew limit, ``net16116`` among them. The
edits changed 454 nets, of which 448 lost their wires (the edits' neighbours within 1 um
included). The router stopped ten minutes into its first pass on DRT-1231 (no access point for
the SE pin of ``u_deskew.g_pair[1].u_pair.in_data[1]``, an SDFHx1 at (99.52, 242.19) whose
nearest cells within 3 um are all old ones; where the fix-up's five repair buffers stood was not
recorded, since its database was never written), and as the
fix-up does, that pin's net, the scan enable ``net23009``, lost its wires and the router ran
again. That run stood at 712 violations at 40% of its first pass after 23 minutes, with
27 GB in use, and was stopped at 14:57: it could not end with a sign-off run inside the
session, and it left too little memory for the flat checks below. No database of the second
closing ECO is finished, and ``6_final.*`` in the ECO's results folder is not a finished layout
of either chain.

Two earlier starts of the fix-up were stopped: one before the clock-pin slew step existed
(repair_design alone), which met the same DRT-1231 on the same pin and had begun the same
retry, and one that took a moved clock pin up a second time on the net it had moved to, which
the fix-up no longer does. The clock-pin slew step's first run read the SRAMs' clock pins too
and gave their branches back the SLVT flavor that the clock step had taken away; it was
stopped, and the step now leaves the SRAMs' and partitions' pins out.


Closing ECO, later tries of the fix-up
--------------------------------------

A new session took the build up again from a clone of b0d16ba. The fix-up's step was run
with its database written just before the router (``eco_fix.tcl`` with ``detailed_route``
replaced by a dump, 18:17 to 18:24): the six new cells are the five repair buffers
``wire32765`` and ``load_slew32766`` (BUFx16f, (135.9, 219.2) and (136.4, 234.1)),
``wire32767``, ``wire32768`` and ``wire32769`` (BUFx2, (228.9, 138.0), (131.9, 231.1) and
(100.5, 125.0)) and ``clkbuf_eco_sink_1`` (227.7, 150.1), none within 100 um of the SE pin
that stopped the second try, and that pin's net ``net23009`` kept its wires.

- Third try (``make top-eco``, 8 threads, 18:25 to 19:48), with ``net23009`` taking no
  wires from the start (``FHR_ECO_RIP_NETS``, new): the router's pin access took 13 minutes,
  and its first pass went past the old stop and stood at 589 violations at 20%, 712 at 40%,
  then stopped on DRT-1231 at about 60%, 31 minutes into the pass, at the SE pin of
  ``u_txpath.queue_entry[816]`` (scan enable ``net22913``). Its retry in the same session stood
  at 1,060 violations at 10% of its first pass, where the fresh session had none, and was
  stopped: a retry after the error does not start clean.
- Fourth try (14 threads, 19:48 to 21:08), with both scan enables taking no wires: its first
  pass ended at 2,319 violations and its second at 432, and it stopped on DRT-1231 10% into
  its third pass at the D pin of ``u_relay.u_rewrite.s3_mac_word[82]`` (net ``_017525_``).

Both SE pins belong to an SDFHx1 directly below or above the BUFx16f that drives its scan
enable; 205 of the top's 17,155 SE pins (178 nets) stand so, so that placement alone does not
single them out, and the third stop is at a D pin. What makes the router find these pins
without access, among old wires that no edit touched, is not traced. Each try read pin access
for 13 to 14 minutes at 8 threads, against 4.5 minutes at 12 threads for the base route, and
its first pass was slower than that route's.

The fix-up now routes every net again from the kept global route
(``FHR_TOP_ECO_REROUTE_ALL=1``, ``eco_round.tcl``), as the base route did, so that no old
wire stands at any pin.

- Fifth try (14 threads, 21:09 to 23:33), with every net's wires off and the global route's
  guides kept: the edits as before (6 cells, 113,570 nets lose their wires), pin access in
  6 minutes, and a detailed route of 1 hour 54 minutes: 34,578, 4,085, 2,557, 59, 5 and 5
  violations after its passes and none at its end, with 0 antenna violations
  (``route-21/eco-fix-route.txt``). The extraction, the fast corner's hold step (hold -1.1 ps
  before, 17 swaps to RVT: 6 output buffers, a placement buffer and 10 flops, +6.7 ps after) and the slow corner's
  guard (all 17 swaps kept, setup +5.8 ps, hold +25.7 ps) followed, and the final stage wrote
  ``6_final.odb``, its SPEF and GDS (``make top-eco NUM_CORES=14``, 23:33).

This layout is finished, but no sign-off run has judged it: a full run of the top takes over
1 hour 40 minutes alone on the machine, longer than the session had left. The figures above are
the flow's own, in sessions of one corner each; the sign-off figures of route-21 in the README
remain signoff-52's, of the layout before the fix-up. Its own checks (own-sta, own-clocks,
own-crossings and the rest), the skew run and the hand-off views were not run on it either.

Own checks on the layout that signoff-52 judged
-----------------------------------------------

signoff-52's own export of the top (its ``layout/final.odb`` and ``final.v``, the database of
12:05) with the ECO's SPEF and GDS was copied to a folder of its own, and the own checks ran on
it with ``TOP_FINAL`` pointed there (14:50 to 15:37), beside the second closing ECO until it
was stopped. All pass:

- own-floorplan, own-ports and own-ir (``route-21/own-floorplan-ports-ir.txt``): partition
  58.06%, channels 6.21 and 5.92 um, SLVT 23.0% in the partition, 10.2% in the top's own cells
  and 16.7% over the chip; 644 west ports alone with their partition pins (1.01 um); drop of
  both levels added VDD 0.511% + 0.998% = 1.509% and VSS 0.193% + 1.049% = 1.242%, against 3%.
- own-sta (``route-21/own-sta.txt``): clk_core setup +5.5 ps at SS and hold +7.1 ps at FF in
  both modes, shift setup +144.4 ps at SS, no negative slack in any clock.
- own-clocks (``route-21/own-clocks.txt``): clk_core insertion 530.6 ps and skew 75.2 ps at SS
  (the top's registers 472.5 to 530.6 ps, its SRAM pins 455.4 to 499.6 ps, the partitions'
  registers 467.3 to 518.2 ps), 354.0 and 65.2 ps at FF; tx_clk 350.1 and 64.2 ps, rx_clk0 to
  rx_clk3 199.5 and 14.7 ps at SS; inside the partition clk_core 211.1 and 25.4 ps.
- own-crossings, the crossing report (``route-21/own-crossings.txt``): all 88 Gray buses within
  150 ps of bit skew and 1 ns of path at SS and FF, worst 95.6 ps and 186.8 ps (antenna 3's
  write pointer, clk_core to clk_smp).
- own-scan (``route-21/own-scan.txt``): all 16 top chains and the partition's 3 chains shift.
- reset-sweep-gates (``route-21/reset-sweep-gates.txt``): 491 cases pass on the final netlists
  of both levels (1,591 s).

The skew run on this top's netlist is signoff-52's gatesim (24 of 24 gate-level runs pass).
``make top-final-report`` on the same database (``route-21/barbuda_fhr-final-report-slow.txt``
and ``-fast.txt``, one corner a session) reads clk_core setup +5.5 ps at the slow corner and
clk_smp hold -0.6 ps at the fast corner, at ``m_axis2_tdata[31]``, where signoff-52 reads no
hold under +7.1 ps; 110,220 cells and 15,351 um2 of cells. The pictures are
``route-21/barbuda_fhr.png`` and ``route-21/barbuda_fhr_placement.png``.

``signoff run signoff/barbuda_fhr.toml --only rtl --out build/signoff-rtl -j 4`` (15:41 to
16:00, alone on the machine, ``route-21/rtl-only.txt``) passes 7 of 7 items on the ECO folder's
``6_final.odb``, which is signoff-52's database with the five output buffers of the hold
trial in the RVT flavor, the same logic: 64 of 55,519 compare points rest on 20,000 random
cycles.

Hand-off
--------

``make handoff`` and ``make handoff-check`` (3 threads, ``TOP_FINAL`` at the same database,
14:57 to 15:37) built the views and passed their load check (``route-21/handoff-check.txt``).
The top timed on the partition's views (``route-21/handoff-timing.txt``) reads clk_core,
clk_reg and clk_smp as flat does in both modes at SS and FF (clk_core setup +5.5 ps at SS, hold
+7.1 ps at FF). The partitions' own clocks read less setup and more hold on the views than
flat, up to 557.8 ps less setup (rx_clk2 at SS) and 110.1 ps more hold (rx_clk2 and rx_clk3 at
SS), as on route-11; flat timing covers those. The views are of a top that fails its sign-off
run.

Listed weaknesses
-----------------

- The top of the present RTL has no layout that passes its sign-off run: route-21's before the
  fix-up fails the slew at FF, the clock-pin slew at TT and rtl (signoff-52). The layout that
  the fix-up finished, which buffers the slow net and moves the clock pins, has no sign-off run.
- Routing the fix-up's changed nets among the old wires stopped three times on DRT-1231 at
  pins of nets that no edit touched (two SE pins, one D pin); the cause is not traced, and a
  retry after the error in the same session does not start clean. The fix-up now routes every
  net again, which takes as long as the base route (1 hour 54 minutes at 14 threads).
- The flow's own timing of port hold at the fast corner disagrees with sign-off's by about
  7 ps (-0.6 ps alone, +4.1 ps with both corners loaded, against no hold under +7.1 ps in
  signoff-52); the cause is not traced.
- The rtl check failed again in a full run with other work beside it (signoff-52), and passes
  alone on the same logic (``route-21/rtl-only.txt``); the cause is not known, so a full run
  of the top with other work beside it may fail rtl again.
