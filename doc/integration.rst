Integration notes
=================

barbuda-fhr is a hard macro of 259.2 x 389.07 um with its long edge to the west, where it abuts
the SerDes quad of the fronthaul ports. It relays the north 100GBASE-R port to the south port
and plays its own antennas' symbols to the iFFT on the east edge. The radio-unit SoC carries
one instance. Port and register behaviour is in the interface description, and the design
itself in the specification.

Figures from the layout come from route-21 (runs/route-21.rst), the layout of the present RTL:
its partition is route-15's layout again (signoff-49, and signoff-51 in route-21's build, both
passing), and its top is the one that the closing ECO of the flow at commit c911f7b finished,
whose sign-off run signoff-52 fails on the slew at FF of one data net, the clock-pin slew at TT
of two clk_smp pins and rtl (Open items, below). The die outline is route-12's, and the north
row of ports, spread from 2 um east of the partition to 2 um short of the east edge, starts
4.32 um further west than the table below gives. The hand-off views and the comparison of
views and flat timing below were made on route-21 by ``make handoff`` and ``make
handoff-check``; they are route-9's or route-11's where it says so.
A figure that a later run did not measure again keeps the run that made it. Coordinates are in um from the block's south-west
corner.

Pins and edges
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 44 30 14

   * - edge
     - ports
     - place (route-6)
     - layer
   * - west
     - ``rx_clkN``, ``rx_rstN_n``, ``rx_dataN[79:0]``, ``tx_dataN[79:0]`` for lanes 0 to 3
     - each lane level with its partition, table below
     - M4
   * - west
     - ``tx_clk``, ``tx_rst_n``
     - y 173.68 and 172.91, just south of the keep-out
     - M4
   * - north
     - ``clk_reg``, ``reg_rst_n``, ``reg_*``, ``clk_core``, ``core_rst_n``, ``clk_smp``,
       ``smp_rst_n``, ``scan_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - x 99.2 to 256.5, in that order from west to east
     - M5
   * - east
     - ``m_axis0_*`` to ``m_axis3_*``
     - one quarter of the edge each, antenna 0 at the north
     - M4
   * - top
     - ``VDD``, ``VSS``
     - 14 shapes each, section Power
     - M9

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - lane
     - partition (y)
     - ``tx_dataN`` (y)
     - ``rx_dataN`` (y)
     - ``rx_clkN``, ``rx_rstN_n`` (y)
   * - 0
     - 305.66 to 388.01
     - 306.92 to 346.57
     - 347.10 to 385.79
     - 386.27, 386.75
   * - 1
     - 217.10 to 299.45
     - 218.36 to 258.01
     - 258.54 to 297.23
     - 297.71, 298.19
   * - 2
     - 89.38 to 171.73
     - 90.64 to 130.28
     - 130.81 to 169.50
     - 169.98, 170.46
   * - 3
     - 1.10 to 83.45
     - 2.36 to 42.01
     - 42.54 to 81.23
     - 81.71, 82.19

Each west pin is placed level with the partition pin that it feeds, so the wire inside the
block runs straight east across the 1.08 um margin. No cell stands between a west port and its
partition, and each partition buffers its own ports.

Keep-out
--------

The keep-out is 30 um wide and 40 um high, at x 0 to 30 and y 174.535 to 214.535, between
lanes 1 and 2. It is left for the SerDes quad's shared transmit PLL and its clean supply, which
the SoC brings in. Inside it the block has no cells, rows, signal wires or supply shapes, and
an obstruction on every routing and cut layer. The two westmost pairs of M9 supply stripes stop
1 um short of its north and south edges. The floorplan check holds the placed top to this, and
the route-5 final layout has no supply shape inside it. Route-6 builds the top's grid with the
same script on the same die, and its final layout was not checked for this again. The block's
supply must not be joined to the keep-out's.

Port timing
-----------

The port budgets below are the time left outside the block, in the functional mode.

.. list-table::
   :header-rows: 1
   :widths: 38 14 24 24

   * - ports
     - clock
     - input, max and min (ns)
     - output, max and min (ns)
   * - ``rx_dataN``
     - rx_clkN
     - 1.24, 0
     -
   * - ``tx_dataN``
     - tx_clk
     -
     - 1.24, 0
   * - ``m_axisA_tdata``, ``tvalid``, ``tlast`` and ``m_axisA_tready``
     - clk_smp
     - 2.0, 0 (``tready``)
     - 2.0, 0
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - clk_reg
     - 10, 0
     - 10, 0
   * - ``scan_in``, ``scan_out`` 0 to 3 and 8 to 11, 15
     - rx_clkN, tx_clk
     - 1.24, 0
     - 1.24, 0
   * - ``scan_in``, ``scan_out`` 4 to 7 and 12
     - clk_core
     - 0.4, 0
     - 0.4, 0
   * - ``scan_in``, ``scan_out`` 13 and 14
     - clk_smp, clk_reg
     - 2.0 and 10, 0
     - 2.0 and 10, 0

In scan shift every clock port runs at 100 MHz from the tester, and every data port, the west
lanes, the AXI4-Stream, register and scan ports, has 3.0 ns in and out against its own clock.
The resets are asynchronous and have no budget. Each is timed from its port to its
synchronizers within 1 ns. ``scan_mode`` and ``scan_en`` are held at 0 in operation.

In the functional mode the constraints drive every input with a ``BUFx2_ASAP7_75t_R``
(``rx_data*`` with a ``BUFx4``) and load every output with 6 fF (``tx_data*`` with 4 fF). A
larger load or a weaker driver must be timed again with the block's views.

Budget reference. The sign-off command counts each budget from the mean clock arrival at the
top's own registers of that clock, through the register nearest that mean, at each corner. The
partitions' registers are left out of the mean. The top has no rx_clk register, so the
``rx_data*`` budgets count from the ``rx_clkN`` port edge itself. An SoC register at the far
end of a port path that is clocked at this reference sees exactly the budget, and any
difference in clock arrival moves time from one side of the path to the other. The minimum of
0 means that an input may change no earlier than the reference arrival. The mean arrivals of
signoff-11 are:

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - farthest port register from the mean, SS
   * - clk_core
     - 442.4
     - 339.2
     - 284.1
     - 53.3 ps, limit 50 ps (miss)
   * - tx_clk
     - 283.3
     - 218.9
     - 183.6
     - pass
   * - clk_smp
     - 309.3
     - 240.7
     - 204.5
     - pass
   * - clk_reg
     - 83.5
     - 61.4
     - 49.5
     - pass
   * - rx_clk0 to rx_clk3
     - 0
     - 0
     - 0
     - no top register

The clk_core miss is ``u_extract.g_antenna[0].u_fifo.g_entry[0].entry[6]``, which drives
``scan_out[12]`` and is clocked 389.1 ps at SS, 53.3 ps before the mean. It is one of the two
clk_core port registers. signoff-11 prints the distance only where it fails, so the other clocks
are marked as passing.

The ``tx_data*`` ports are driven by the partitions' registers, which flat timing of route-6
places at 305.9 to 337.6 ps at SS, 19 to 52 ps after the top's own (286.0 to 287.4 ps). The
partitions' views ask for no hold time at ``rx_data`` (-60 ps at FF at worst, route-6), because
the partition's flow pads those inputs against the ``rx_clk`` pin, so ``rx_data*`` may change at
the ``rx_clkN`` port edge.

Worst slack at the ports, signoff-11, functional mode:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - ports
     - setup, SS (ps)
     - hold, FF (ps)
   * - ``rx_data*`` in
     - +1,452.1
     - +45.8
   * - ``tx_data*`` out
     - +1,647.4
     - +39.1
   * - ``m_axis*_tready`` in
     - +1,319.5
     - +8.1
   * - ``m_axis*`` out
     - +1,653.5
     - +30.1
   * - ``reg_*`` in
     - +8,975.7
     - +13.5
   * - ``reg_ack``, ``reg_rdata`` out
     - +9,186.2
     - +45.7
   * - ``scan_in`` in
     - -12.5 (miss)
     - +13.4
   * - ``scan_out`` out
     - +74.2
     - +40.7

The ``scan_in`` miss is ``scan_in[7]`` into ``u_lane3/scan_in[1]``, the only endpoint of 36,980
that misses setup in signoff-11. Shift mode met setup and hold at every corner in the same run
(worst setup +136.0 ps at SS).

Clocks
------

All clocks are asynchronous to each other, and the block assumes no phase or frequency relation
between them beyond the rules below. Setup uncertainty is 3% of each period and hold
uncertainty 10 ps, so jitter must stay inside those.

.. list-table::
   :header-rows: 1
   :widths: 14 18 12 56

   * - port
     - frequency
     - SDC period (ns)
     - rule
   * - ``clk_core``
     - 1000 MHz
     - 1.000
     - SoC PLL, at 1000 MHz. The relay's capacity, the rate adapter's fill target and the
       latency budget are derived at this frequency. A slower clock is not supported, since
       the transmit path can then underflow and restart. Runs through every reset and
       whenever any part of the block is out of reset
   * - ``rx_clk0`` to ``rx_clk3``
     - 322.27 MHz
     - 3.1026
     - recovered by SerDes lane N from the one far-end transmitter, within 100 ppm of
       ``tx_clk``. The period covers +100 ppm. May stop while ``rx_rstN_n`` is asserted
   * - ``tx_clk``
     - 322.27 MHz
     - 3.1029
     - the quad's transmit PLL, the clock with which it serializes ``tx_data*``. The period
       covers about 40 ppm above the nominal 322.265625 MHz, and a faster clock is not signed
       off. May stop while ``tx_rst_n`` is asserted
   * - ``clk_smp``
     - 245.76 MHz
     - 4.0690
     - the RF sample clock itself, because symbols are counted in its cycles, and the iFFT's
       AXI4-Stream clock. Runs through every ``core_rst_n`` and ``smp_rst_n``
   * - ``clk_reg``
     - 50 MHz
     - 20.000
     - system controller, register port only. Runs through every ``core_rst_n`` and
       ``reg_rst_n``

The skew run tests 180 ns of skew between the north lanes, and the alignment accepts about
512 ns, with ``AM_INTERVAL`` at least 2 x (skew in blocks + 2).
The rate adapter absorbs up to 100 ppm between the north and south ports, which the skew run
tests both ways.

The clock trees are balanced inside the block. Flat timing of route-21 through both levels'
netlists (own-clocks, runs/route-21/own-clocks.txt) reads:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - clock
     - insertion, SS and FF (ps)
     - skew, SS and FF (ps)
     - target (ps)
   * - ``clk_core``
     - 530.6, 354.0
     - 75.2, 65.2
     - 595, skew 100
   * - ``tx_clk``
     - 350.1, 241.0
     - 64.2, 54.9
     - 595, skew 100
   * - ``rx_clkN``
     - 199.5, 120.2
     - 14.7, 10.1
     - 350, skew 80

At SS the top's registers spread from 472.5 to 530.6 ps, its SRAM clock pins from 455.4 to
499.6 ps and each partition's registers lie within 26.3 ps (467.3 to 518.2 ps over all four).
The SoC sees the block's clk_core insertion of up to 530.6 ps at SS. Hold at FF is +7.1 ps on
the partition's views in signoff-52 and +7.1 ps flat; the port skew passes (clk_core 22.2 ps
against 50 ps), and the clock-pin slew at TT does not: 61.2 ps against 60 ps at two clk_smp
pins (Open items).

Resets
------

Every reset port is active low, asynchronous and synchronised inside the block, so the SoC can
drive it from any domain. The resets can be asserted and released in any order. Each must be
held for its minimum length in cycles of a running clock, with the clocks in the table running.

.. list-table::
   :header-rows: 1
   :widths: 14 16 22 48

   * - reset
     - minimum length
     - clocks that must run
     - what it does alone
   * - ``core_rst_n``
     - 64 ns
     - clk_core, clk_reg, clk_smp, and the lane clocks whose resets are released
     - resets the register file, relay, grid and the core halves of every crossing. Frames in
       flight are lost and the south lanes restart. The grid is swept and an open packet is
       padded to its end
   * - ``rx_rstN_n``
     - 32 rx_clk cycles
     - clk_core
     - clears lane N's receive half. The port realigns and a frame in flight is cut
   * - ``tx_rst_n``
     - 32 tx_clk cycles
     - clk_core
     - clears the transmit halves. The south lanes send zeros, then idles at a new phase, and
       restart
   * - ``smp_rst_n``
     - 32 clk_smp cycles
     - clk_smp, clk_core
     - resets the symbol timer and the AXI4-Stream outputs. An open packet ends without
       ``tlast`` and the timer starts again at symbol 0
   * - ``reg_rst_n``
     - 32 clk_reg cycles
     - clk_reg, clk_core
     - resets the register port handshake. The register contents are kept

The interface description, section Resets, gives each of these at the ports. The 64 ns of
``core_rst_n`` cover two clk_reg cycles and five clk_core cycles, so a clk_reg slower than
50 MHz needs a longer core reset. The lengths of ``rx_rstN_n`` and ``tx_rst_n`` may be counted
at the nominal period while their clocks are stopped. With ``scan_mode`` high every synchronizer
passes its reset port straight through.

``rx_clkN`` and ``tx_clk`` may be stopped while their own resets are asserted, and must run
again before the reset is released. While they are stopped the lane's bits of ``BLOCK_LOCK``
and ``AM_LOCK`` read 0 and ``tx_data*`` hold their last word. A ``tx_clk`` that starts more
than about 30 ns after ``tx_rst_n`` rises can add one count to ``TX_RESTARTS`` that no
underflow caused. Assert ``rx_rstN_n`` when SerDes lane N loses its recovered clock. A
recovered clock that stops or wanders while its reset is released was not simulated.

Every restart of the transmit path (``tx_rst_n``, ``core_rst_n`` or an underflow) moves the
south block phase once, so the next unit in the chain loses block lock and realigns. The south
lanes carry zeros through the partitions' transmit reset (12 tx_clk cycles after ``tx_rst_n``
rises) and then the idle pattern until the first row of data is written.

We suggest this order at power-up:

1. Assert every reset and start every clock. The lane clocks may start later, before their
   resets are released.
2. Release ``core_rst_n`` and ``reg_rst_n``, wait for the grid zero sweep (``STATUS[2]``), and
   write ``AM_INTERVAL`` if it is not the default.
3. Write ``WIN_OPEN`` and ``WIN_CLOSE`` if needed, then release ``smp_rst_n``. The first strobe
   comes 8,896 clk_smp cycles (36.2 us) later.
4. Write the MAC addresses and the eAxC table.
5. Release ``rx_rst0_n`` to ``rx_rst3_n`` and ``tx_rst_n``, and wait for ``STATUS[0]``
   (aligned) and ``STATUS[1]`` (transmit started).

South port
----------

The south lanes carry 100GBASE-R PCS lanes with clause 82 markers. Their BIP3 counts the
previous marker in, as clause 82 does, and the receive slots check it the same way, so the
BIP of a standard neighbour checks clean at both ports.

The lanes leave with a skew of at most 49 bits (9.5 ns) from the transmit stagger, well inside
what a 100GBASE-R receiver deskews.

During a transmit reset the lanes carry zeros, whose sync headers are invalid. Before the
transmit path starts they carry the unscrambled idle pattern, which has a valid sync header at
bit offsets 0, 2, 6 and 65 of every block. A clause 82 receiver at the next unit can lock at a
false offset on it, and then loses block lock once when scrambled data begins.

Static configuration
--------------------

``AM_INTERVAL`` is read by the partitions and the deskew without a synchronizer, so the register
block changes it only in clk_core cycles in which every ``rx_rstN_n`` and ``tx_rst_n`` is seen
asserted, each through a clk_core reset synchronizer of its own. Write it while all five are
asserted. A write at any other time is acknowledged and ignored, and the register keeps its
value. Keep the default of 16,383 in the product. Short intervals serve tests only.

``WIN_OPEN`` and ``WIN_CLOSE`` are read by the symbol timer on clk_smp, and the register block
changes them only while ``smp_rst_n`` is seen asserted. ``WIN_CLOSE`` must be at least 42 and
``WIN_OPEN`` plus ``WIN_CLOSE`` below 8,768. The reset values (0 and 74) meet both.

``core_rst_n`` alone keeps all three registers. They return to their reset values only when
``core_rst_n`` is asserted together with their consumers' resets. After ``core_rst_n`` alone the
lanes keep marker lock, and the relay forwards frames with the reset MAC registers and an empty
eAxC table until the host writes them again, so the host should hold the receive resets too if
no frame may leave with the reset configuration.

The MAC address and eAxC table registers can be written in traffic, with the outcomes in the
interface description, section Where requests meet. An eAxC entry is changed in traffic by
clearing its valid bit first, then writing the action, then the match with the valid bit set.
A 48-bit MAC address changed in traffic leaves the frames that pass between its two writes
with half of each value, so change it while the north port carries no frames, or accept those
frames.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V nominal. Its pins are vertical M9
stripes, 1.6 um wide on a 21.6 um pitch, 14 for each net: VDD at x 6.68 to 244.28 and VSS
2.4 um west of each. They run the full height of the core, except that the two westmost pairs
stop short of the keep-out (route-5, and signoff-11 reads the same 14 shapes of each net). The
SoC joins them from above. Inside, an M8 and M9 mesh joins the top's own grid through M7, and
the partitions' M6 supply pins.

Static IR drop inside the block is held to 3% per rail. The drops of the two levels add, so
the budget is split as 1.5% inside a partition and 1.5% in the top. The analysis takes ideal
supplies at the M9 pins, so the SoC's own drop up to those pins comes on top of these
figures.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 30

   * - level
     - share
     - VDD
     - VSS
     - run
   * - lane partition
     - 1.5%
     - 0.511%
     - 0.193%
     - signoff-49 (route-15's layout, which route-21 repeats)
   * - top
     - 1.5%
     - 0.998%
     - 1.049%
     - signoff-52 (route-21)
   * - both levels added
     - 3%
     - 1.509%
     - 1.242%
     - route-21, own IR check

The top's worst VDD point is at clkbuf_leaf_23_clk_core_regs (100.818, 112.05) and its worst
VSS point at (100.845, 80.46). The top's grid has M5 channel straps where the rows end at a grid
SRAM halo far from a regular strap pair (barbuda-fhr specification, Power).

The power is 172.2 mW at TT on the workload's activity (signoff-52), with each partition at the
5.19 mW of its own run (signoff-49). It is an estimate, as below.

SRAM models
-----------

The 8 deskew (``fakeram7_256x34``) and 16 grid (``fakeram_256x128``) macros are the kit's
fakeram models, with a typical-only timing view and no layout of their own. Every path that
passes through them is timed at the slow and fast corners with 10% derate each way, so its
slack is an estimate. Their power is taken as 2.0 mW for each 256x128 and 0.8 mW for each
256x34 macro (38.4 mW in all), so the power and the IR drop figures are estimates too. DRC and
LVS take them as their LEF pins (signoff-11).

Scan
----

The flow inserts 16 scan chains, one clock domain each. With ``scan_mode`` high every reset
synchronizer passes its reset port straight through and every clock gate is enabled, so the
tester controls resets and clocks directly. ``scan_en`` selects shift. The reset synchronizer
flops stay out of the chains.

The partitions' clk_core chains (4 to 7) run through top flops on both sides of their partition,
because the partitions' scan pins stand at their south-east corners, up to 380 um from the north
scan ports. Each takes a tenth of the top's clk_core flops on each side, and the flops nearest
the ports end every clk_core chain, chain 12 included.

.. list-table::
   :header-rows: 1
   :widths: 14 30 20 36

   * - chain
     - level
     - clock
     - flops (route-7)
   * - 0 to 3
     - ``u_lane0`` to ``u_lane3``
     - rx_clkN
     - 2,340 each
   * - 4 to 7
     - top, ``u_lane0`` to ``u_lane3``, top
     - clk_core
     - 3,294 top and 2,460 partition flops each
   * - 8 to 11
     - ``u_lane0`` to ``u_lane3``
     - tx_clk
     - 666 each
   * - 12
     - top
     - clk_core
     - 3,292
   * - 13
     - top
     - clk_smp
     - 288
   * - 14
     - top
     - clk_reg
     - 82
   * - 15
     - top
     - tx_clk
     - 10

The project's shift simulation at 100 MHz, with ``scan_mode`` and ``scan_en`` high and every
reset released, passes every chain of the partition's netlist and all 16 chains of the top's
route-8 netlist, chains 4 to 7 at 5,754 flops each (on route-7's netlist they read 4,107,
because that netlist joined each partition's ``scan_out[1]`` to its port). Chains 4 to 7 set the shift length: 5,754 cycles, 57.5 us. No capture patterns were generated, and the equivalence checks
compare the netlists only with both scan controls at 0.

Hand-off views
--------------

``make handoff`` builds no layout. It takes the final files of both levels, which the flow must
have built, writes the top's abstract and timing models from its final database, and collects
the views in ``build/handoff``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - contents
   * - ``barbuda_fhr.gds``, ``fhr_lane.gds``
     - final layouts after the closing ECO. The top's GDS holds the partition four times
   * - ``barbuda_fhr.v``, ``fhr_lane.v``
     - final netlists, without physical-only cells
   * - ``barbuda_fhr.spef``, ``fhr_lane.spef``
     - parasitics extracted from the routing, one rule set for every corner
   * - ``barbuda_fhr.lef``, ``fhr_lane.lef``
     - abstracts with every routing layer that the level uses blocked over its area
   * - ``barbuda_fhr_slow.lib``, ``barbuda_fhr_fast.lib``
     - timing models of the top, from the extracted parasitics through the built trees
   * - ``fhr_lane_slow.lib``, ``fhr_lane_typical.lib``, ``fhr_lane_fast.lib``
     - timing models of the partition, which the top's own flow reads
   * - ``*.func.sdc``, ``*.shift.sdc``
     - constraints of both modes at both levels

Each timing model is written by a separate OpenROAD run with only its corner loaded, from the
functional SDC without driving cells, because a driving cell would be counted into every arc.
Every figure in the top's models that passes through an SRAM is an estimate.

The hand-off SDCs source ``/opt/signoff/sdc.tcl`` from the sign-off command, which places each
port budget at the mean clock arrival (section Port timing). An integrator needs that file or
an equivalent that defines the same reference before the SDCs can be read.

``make handoff-check`` tables the top's worst slack per clock on the partition's views against
flat timing through both netlists. On route-9 (runs/route-9/handoff-timing.txt), clk_core,
clk_reg and clk_smp read the same slack both ways in both modes at SS and FF, clk_core hold
+7.7 ps at FF among them. The partitions' own clocks read up to 331 ps less setup slack on the
views than flat (rx_clk0 at SS: 401.3 against 731.9 ps), so the views are the safe side
there, and tx_clk hold reads 7.4 ps less on the views than flat at SS (24.9 against 32.3 ps).
In the shift mode clk_core setup reads +686.3 ps on the views against +180.2 ps flat, so only
flat timing covers that path. On route-10 (runs/route-10/handoff-timing.txt) clk_core hold
reads less on the views than flat, -0.8 against +6.8 ps at FF and +11.0 against +23.4 ps at
SS, on a scan path from ``u_lane3``; the rest compares as on route-9. On route-11 and route-21
(runs/route-21/handoff-timing.txt) clk_core, clk_reg and clk_smp read the same both ways again
(route-21: clk_core hold +7.1 ps at FF, +26.1 ps at SS), and the partitions' own clocks read up
to 110.1 ps more hold on the views than flat (rx_clk2 and rx_clk3 at SS), so flat timing
judges their hold.

Open items
----------

The design is not signed off. What is open for the integrator:

- The top of route-21 is not signed off. Its sign-off run signoff-52 fails three checks: the
  slew at FF on the 119 loads of one data net (21 pins over 320 ps, worst 334.4 ps), the
  clock-pin slew at TT at two clk_smp register pins (worst 61.2 ps against 60 ps), and rtl,
  whose register matching failed in that full run. electrical is also open on the 'tool:' row,
  since the command takes the partitions' pins for logic and finds the 640 west data ports
  unbuffered; ``make own-ports`` shows each of them alone on its net with its partition pin.
  The partition's runs signoff-49 and signoff-51 end in SIGNOFF PASS.
- The hand-off views were built and checked from route-21's top as signoff-52 judged it, a top
  that fails its sign-off run (runs/route-21/handoff-check.txt).
- The abstract blocks every used layer over the block's area, and whether it leaves the
  keep-out open to the SoC has not been checked.
- The relay latency is 79.6 ns in the sign-off bench's latency run on the present RTL
  (rtl-20), and at most 79.6 ns over 40 seeds, against 80 ns. The rate adapter's fill target
  stands 2 blocks above the last value that underflowed in the skew runs. The north-marker reserve keeps its own 10 blocks beyond the hole and is built in
  one gap by the 16-pair insertion queue, and every rate-margin corner passes on the present
  RTL, 477 ns of lane skew included.
