route-10: one clean ``make signoff`` of both levels
===================================================

Route-10 is ``make signoff THREADS=12 SIDE_THREADS=3`` from a clean checkout of commit
9a42fb8, with an empty ``build/``, started at 15:19 UTC on 2026-12-27. It builds both levels
from the RTL to GDS with their closing ECOs, runs the sign-off command on each and every own
check (``scripts/signoff_all.sh``): the RTL checks and the partition's sign-off run on three
threads beside the layout, the top's sign-off run on nine beside the flat checks. It is the
first build of the top from the synthesis that keeps the partitions' core reset flops apart
(a92cdfa), and the first routed build of that synthesis.

Beside it, at the lowest priority, ran the partition's release run (signoff-24, four threads,
once the partition was built) and ``make handoff`` once the top was built. A release run of the
top was started beside its sign-off run and stopped once own-clocks had missed, since route-10
cannot be the release build. ``make handoff-check`` ran after ``make signoff``.

Partition
---------

The partition came out bit for bit as route-7's: every stage's database hash in the flow's logs
equals route-7's, and the final netlist, the abstract and the three timing views have the same
MD5 sums (the GDS differs only in its time stamps). Its layout took 34 minutes at 12 threads.

- signoff-23 (``signoff run signoff/fhr_lane.toml -j 3``, ``route-10/lane-signoff.txt``):
  SIGNOFF PASS, 27 checks, lock included; setup +136.3 ps, hold +8.1 ps, the figures equal to
  those recorded.
- signoff-24 (``--release -j 4``, ``route-10/lane-release.txt``): SIGNOFF PASS under the
  release bars, 27 checks; mutants 2 of 2 items, with survivors 0 and 9 of all and 93, 95, 98
  and 106 of the control draw, as in signoff-14.

Result
------

``make signoff`` ended at 18:52 UTC, 3 hours 33 minutes after its start, and failed
(``route-10/make-signoff.txt``): 14 of its 17 steps pass, and three miss.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - step
     - result
     - figure and cause
   * - lane-layout, top-layout
     - pass
     - both levels to GDS through their closing ECOs, 34 minutes and 2 hours 17 minutes
   * - signoff-fhr_lane (signoff-23)
     - pass
     - SIGNOFF PASS, 27 checks
   * - signoff-barbuda_fhr (signoff-25)
     - miss
     - SIGNOFF FAIL on crossings, slack, ir and record, electrical OPEN on the 'tool:' row alone;
       below
   * - own-clocks
     - miss
     - flat clk_core skew 155.9 ps at SS and 119.3 ps at FF against 100 ps, insertion 631.0 ps
       at SS against 595 ps; below
   * - own-rate-margin
     - miss
     - 15 of 16 corners, as before: 10,000-byte frames at 477 ns of lane skew and -100 ppm underflow
       24 times, with 0.04 blocks of relay slack
   * - own-sta, own-crossings, own-floorplan, own-ports, own-ir, own-xcheck, own-scan,
       own-static, reset-sweep, reset-sweep-gates, formal
     - pass
     - figures below and in ``route-10/own-checks.txt``

Top layout
----------

Synthesis kept the partitions' core reset flops apart, as a92cdfa intended: four
``lane_core_rst_n`` and four ``lane_core_rst_stage_n`` flops, 94,848 cells (route-7's
synthesis: 94,843). The tree step put three delay buffers ahead of the register tree (the
top's median on the placement estimate from 464.5 to 539.6 ps against 534.6 ps); on the global
route the top's median was 592.4 ps and the partitions' registers 585.1 to 593.0 ps with 0 to 2
pads each, and the whole tree 546.8 to 687.9 ps (10% to 90%: 572.8 to 614.0 ps). Hold repair
inserted 9,959 buffers after the tree and 565 after global routing (route-9: 9,331 and 448).
Global routing had no overflow. Detailed routing took 50.7 minutes at 12 threads and ended with
no violation after 8 iterations. The closing ECO read setup -3.7 ps and hold -5.9 ps before it;
9 setup swaps and 141 hold swaps took them to +19.8 and +1.0 ps in its own session, and the
shift-mode round took shift setup from -63.8 to +107.6 ps with 28 swaps.

signoff-25
----------

``signoff run signoff/barbuda_fhr.toml -j 9`` (``route-10/signoff-25.txt``), with the locked
limits beside the clone, so that lock passes:

::

    FAIL  crossings    14 of 15 items passed, 154 s
            fail unlisted/func: 3 crossings with no [[crossing]] entry: lane_core_rst_n[1] (clk_core) to u_lane1.core_rst_n (clk_core+rx_clk1+tx_clk), ...
    OPEN  electrical   12 of 13 items passed, 510 s
    FAIL  slack        40 of 42 items passed, 515 s
            fail hold/func/FF: -0.000836 ns (at least 0), u_lane3/scan_out[1] to u_extract.g_antenna[3].u_fifo.g_entry[3].entry[123]$_DFF_P_/SI; 1 of 36901 endpoints miss, by 0.000836 ns in all
    FAIL  ir           1 of 2 items passed, 1476 s
            fail drop/VDD: 1.7457 % (at most 1.5), 12.2 mV at clkbuf_gate_u_extract_g_antenna__0___u_fifo_g_entry__0___u_gate_u_icg (169.884, 209.25)
    FAIL  record       26 of 27 items passed, 0 s
            fail excepted_endpoints: 2295, recorded as 2297 (within 0.02)
    SIGNOFF FAIL barbuda_fhr (not signed off): 25 passed; failed: crossings, ir, slack, record; open: electrical

Each, with its cause:

Crossings
   The crossing entry for the partitions' resets named ``lane_core_rst_n[0]``, the one flop that
   the old synthesis had made of all four. With the four kept apart, bits 1 to 3 had no entry.
   The entry now names ``lane_core_rst_n[*]`` (signoff/barbuda_fhr.toml). check-26
   (``--only crossings`` on route-10 with the new entry, ``route-10/check-26.txt``) passes, 15
   of 15 items.
Hold at FF
   One scan path misses by 0.8 ps at FF in both modes: from ``u_lane3/scan_out[1]`` through two
   RVT buffers of the top into a grid readout FIFO register's SI. The closing ECO read +1.0 ps
   there and had nothing left to swap. The launch is early because ``u_lane3``'s registers came
   early on the routed layout: 475.1 to 496.4 ps flat at SS, against 506.8 to 540.4 ps for the
   other three partitions, where the global route had read ``u_lane3`` at 585.1 ps and the
   others at 586.9 to 593.0 ps. Part of the cause: the pad rounds gave ``u_lane3`` no pad, since
   it stood 7.3 ps early on the global route, under half of a pad's 27.9 ps, and the other three
   one or two; in the routed top alone (SS, with the SDC's derates) its clk_core pin arrives at
   333.7 ps against 343.6 to 356.7 ps. The rest of the 30 to 45 ps has not been traced.
   Flat timing through both netlists reads this hold +6.8 ps at FF (own-sta, and
   ``make handoff-check`` below): the miss is on the partition's timing view, by which the
   sign-off run times the partitions.
IR drop, VDD
   1.75% against 1.5% at the clock gate hook buffers of the grid readout FIFOs (antennas 0 and
   1), which stand together at x = 169.9 um in the 14 um channel between the first two grid
   columns. Route-9's worst point, 1.42%, stood in the same channel at y = 161.7 um, among
   relay registers. Clock buffers switch every cycle, and in this layout several of them sit
   where the channel's rails are fed only from the straps between the SRAM columns. Not fixed
   in this record. A probe of the hook buffers' places: a hook whose pin stands beyond the
   reach gets a BUFx12 beside its net's driver, so these gather at the upper nets' drivers. In
   route-10, 4 of them stand within a 5 um square at the hot spot, beside the clock trunk's
   ``wire23597`` at (169.2, 208.4); in the database of trial 2's tree step below, with the leaf
   hooks, 14 stand at one point near (230, 280) and 8 at the hot spot. The leaf hooks may thus
   raise the drop; hook buffers placed part of the way along their branches would spread them,
   which has not been tried.
Record
   The kept flops change the count of excepted endpoints (2,295 against 2,297). The figures
   are recorded again only once a full run gives them.
Electrical
   OPEN on the 'tool:' row alone, 640 west ports, tried again with signoff 1.6d: the same.

The other figures of signoff-25: setup +19.8 ps func SS (route-9: +34.3 ps), +107.6 ps shift
SS; hold +11.0, +5.3 and -0.8 ps at SS, TT and FF; no slew over 320 ps (worst 289.8 ps); clock
pin slew 35.3 ps at TT (route-9: 51.6 ps); port skew 22.7 ps; IR VSS 1.40%; power 181.5 mW;
wire 1,103,573 um; 109,527 placed cells, 15,312 um2 of cells; 86,973 logic cells; die
100,847 um2.

Own checks
----------

own-clocks misses. At SS the top's ungated registers spread from 482.9 to 631.0 ps, with
690 of them after 560 ps, the gated registers 495.3 to 555.5 ps, the SRAM clock pins 484.4 to
547.4 ps, and the partitions' registers 506.8 to 540.4 ps but ``u_lane3`` at 475.1 to 496.4 ps.
The latest registers hang on 7 leaf buffers (``clkbuf_leaf_711`` to ``_718``) at the east edge,
x = 252 to 257 um, driven by one BUFx8 (``clkbuf_7_107_0``) at x = 178.6 um, west of the grid
columns: 133 to 150 um of wire to each, 196 ps of slew at their inputs at SS, and 108 ps from
that buffer's output to theirs. The tree builder places its upper buffers where its topology
branches, and none can stand on the SRAMs. Route-10 has 94 leaf buffers more than 60 um from
their driver (route-9: 50, up to 130.6 um, whose registers still came by 546.6 ps).

The fix (``flow/barbuda_fhr/clock.tcl``, leaf buffers far from their driver): a leaf buffer
further than 80 um (``FHR_LEAF_DRIVER_REACH``) from its driver hangs on the register tree as
the clock gates do, through a hook buffer of its own with repeaters every 70 um, at the arrival
that puts its registers at the tree's median, and joins the correction rounds and the pad rounds
on the global route. A first trial showed that a leaf's own net could be chosen for its hook,
which made a loop; the net choice now leaves out the pin's own output net. Two trials of the tree step on route-10's ``4_1_cts.odb``, through its
hold repair, at 8 and 12 threads, judged on the global route:

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - tree step, SS
     - route-10
     - trial 1 (committed)
     - trial 2 (not kept)
   * - change
     - none
     - far leaves on hooks
     - as trial 1, and no hook of any kind on a leaf net
   * - leaf buffers hooked
     - 0
     - 79
     - 79
   * - correction on the placement estimate, worst miss of its last round
     - 96.0 ps
     - 367.9 ps
     - 289.7 ps
   * - pad rounds on the global route, worst miss of the last
     - 37.5 ps
     - 35.7 ps
     - 43.6 ps
   * - median on the global route
     - 592.4 ps
     - 595.0 ps
     - 611.9 ps
   * - whole tree on the global route
     - 546.8 to 687.9 ps
     - 536.5 to 645.8 ps
     - 548.3 to 656.8 ps
   * - 10% to 90%
     - 572.8 to 614.0 ps
     - 583.9 to 614.6 ps
     - 600.5 to 629.7 ps
   * - partitions' registers
     - 585.1 to 593.0 ps
     - 589.0 to 604.5 ps
     - 606.7 to 611.9 ps
   * - hold buffers after the tree
     - 9,959
     - 10,148
     - 10,043

Trial 1 takes 42 ps off the latest sink on the global route. Its spread there, 109.3 ps, is under
route-10's 141.1 ps but over route-9's 92.3 ps, whose routed layout read 76.6 ps flat, so
whether a routed build comes within 100 ps is not known. With the leaf hooks the correction on
the placement estimate no longer settles (worst miss 81.4, 117.0, 150.6, 96.6, 218.8 and
367.9 ps over its six rounds, the worst pins being leaf hooks on the earliest nets and a gate
hooked to a leaf net); the pad rounds on the global route then bring every hooked pin within
35.7 ps. Trial 2 kept every hook off the leaf nets and came out no better.

A third trial (at 6 threads, not kept) stood each far hook's buffer 15 um from its net's
driver towards its pin instead of beside the driver, to spread the hook buffers that gather
there (VDD drop, above). The largest group of hook buffers within 5 um fell from 14 to 8, but the
tree on the global route read 563.2 to 684.1 ps (10% to 90%: 620.1 to 642.8 ps) and the last
pad round's worst miss 67.2 ps, so the change was taken out again.

The other own checks pass: own-sta (clk_core setup +19.8 ps at SS, hold +6.8 ps at FF; shift
setup +206.6 ps at SS), own-crossings (88 buses, worst bit skew 85.7 ps and path 184.8 ps at SS,
clk_smp to clk_core), own-floorplan (58.55%, channels 6.21 and 5.92 um, SLVT 21.9%, 12.7% and
17.4%), own-ports (644 ports, 1.01 um), own-ir (VDD 1.96%, VSS 1.60% for both levels added,
against 3%), own-xcheck, own-scan (16 top chains, 3 partition chains), own-static,
reset-sweep (491 of 491 on RTL) and reset-sweep-gates (491 of 491 on the final netlists), and
formal.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - route-9 (signoff-21)
     - route-10 (signoff-25)
   * - setup, func SS / shift SS
     - +34.3 / +142.3 ps
     - +19.8 / +107.6 ps
   * - hold, SS / TT / FF
     - +21.9 / +16.7 / +7.5 ps
     - +11.0 / +5.3 / -0.8 ps (miss)
   * - flat clk_core skew, SS / FF
     - 76.6 / 63.5 ps
     - 155.9 / 119.3 ps (miss)
   * - flat clk_core insertion, SS
     - 551.6 ps
     - 631.0 ps (miss)
   * - clock-pin slew at TT
     - 51.6 ps
     - 35.3 ps
   * - port skew at port registers
     - 30.9 ps
     - 22.7 ps
   * - IR drop, VDD / VSS (top's share 1.5%)
     - 1.42% / 1.22%
     - 1.75% (miss) / 1.40%
   * - power at TT
     - 181.3 mW
     - 181.5 mW
   * - wire length
     - 1,090,196 um
     - 1,103,573 um
   * - placed cells, cell area
     - 108,707, 15,229 um2
     - 109,527, 15,312 um2

Hand-off
--------

``make handoff`` built the views from route-10 (4 minutes), and ``make handoff-check`` passes
on them (``route-10/handoff-check.txt``). The top's clk_core hold reads less on the partition's
views than flat through both netlists (``route-10/handoff-timing.txt``): -0.8 against +6.8 ps
at FF and +11.0 against +23.4 ps at SS, in both modes; on route-9 the two had read the same.
So the hold miss of signoff-25, which times the partitions by their views, is one that flat
timing does not show; the views are the safe side here. Setup of clk_core, clk_reg and clk_smp
reads the same both ways.

What stays open
---------------

- own-clocks on the top (the late leaf buffers, fixed in the tree step but not yet built
  through), and ``u_lane3``'s early registers, partly from the pads' step, the rest not traced.
- The hold miss at FF on ``u_lane3/scan_out[1]`` on the partition's views (flat +6.8 ps), which
  follows from ``u_lane3``'s early clock.
- The top's VDD drop at the grid readout FIFOs' clock gates, where hook buffers gather beside
  their nets' drivers, more of them with the leaf hooks.
- The record figures, to be written from the next full run.
- own-rate-margin's corner beyond the required lane skew, and the 'tool:' row.
