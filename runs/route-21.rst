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

Not made
--------

The top's closing ECO (``make top-eco``, with no IR spot swaps), its final reports and
pictures, the top's sign-off run (the first to judge the added straps), the flat checks
(own-sta, own-clocks, own-crossings, own-floorplan, own-scan, own-ports, own-ir,
reset-sweep-gates), the skew run on its netlist and the hand-off views. The end of the session
stops the build here; it lies outside the checkout, in a clone of 24948e9 whose layout inputs
keep their dates from before the build, and a checkout that takes it up again must not give
those inputs newer dates, or make redoes every stage.
