route-1: both levels to GDS
===========================

The partition ran from synthesis to GDS with ``make lane-abstract`` at eight threads, the top
from its placement through the tree, the global and detailed route and the final step at ten.
Each level then took the closing ECO (``make lane-eco``, ``make top-eco``), which swaps cells
between threshold flavors on the routed database and so moves no wire. The figures below come
from the final databases, with parasitics extracted from the routing and one corner loaded per
session (``make lane-final-report``, ``runs/route-1/*_slow.txt`` and ``*_fast.txt``).

.. image:: route-1/fhr_lane.png

Partition
---------

The first pass to GDS ended two of its three scan chains on the first stage of a synchronizer,
which the sign-off crossing check rejects. The chain builder already moved such a flop away from
the end of a chain, but it matched only bus bits (``meta[3]``) and missed the single-bit stages
that synthesis names ``u_sync.meta$_DFF_P_``. With the name match fixed, the partition was
placed, routed and finished again. Its clock tree uses SLVT buffers, which brought the clk_core
insertion from 274 ps to 242 ps at the placement estimate (250 ps is the partition's share).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - slow corner
     - fast corner
   * - clk_core setup, hold (ps)
     - +179.4, +25.7
     - +358.2, +8.8
   * - rx_clk setup, hold (ps)
     - +317.8, +16.8
     - +436.4, +9.0
   * - tx_clk setup, hold (ps)
     - +239.0, +32.1
     - +435.7, +8.4
   * - cells, cell area, utilization
     - 27,097 cells, 4,184 um2, 49.6% of the 8,435 um2 core
     -

Hold buffers: 507 after the tree and 37 after the global route. Detailed routing took 33 minutes
(ten passes from 10,622 violations to none). The closing ECO swapped the driver of the one net whose slew
came within 30 ps of the 320 ps limit (298 ps) to SLVT, and one scan input buffer to RVT for
hold. In the first pass the same step mended a slew of 327 ps and a hold miss of -0.4 ps on
``scan_in[0]``, both found by the sign-off run.

A first version of the ECO extracted parasitics in the session that wrote the database, and
OpenROAD's extraction dropped the router's patch wires. The sign-off run then found 7,926
minimum-area faults on M2 and missing wires in the GDS. The ECO now reads the final step's SPEF,
and both checks pass.

Top
---

The top's first tree step repaired hold with 50 ps to spare. It inserted 8,112 hold buffers in
the functional pass alone and was stopped. With 15 ps to spare it inserted 11,056, and the
detailed placement that follows failed (``DPL-0036``): the buffers crowd the SRAMs' pin edges,
where every input needs 50 ps of hold. Allowing the legalizer 200 x 40 um, against its default
of 500 sites by 100 rows, cleared it. The final tree step inserted 14,186 hold buffers in the
functional pass and 1,208 in the scan pass, and ended at +0.9 ps of setup and +10.0 ps of hold
on the placement estimate. Before repair, the misses were at these endpoints:

=====================  =====
endpoint               count
=====================  =====
SDFHx1 (flops)         1,245
fakeram_256x128        830
fhr_lane pins          305
fakeram7_256x34        79
=====================  =====

The SRAM clocks are taken from the tree of their nearest flop. Hung four buffers above that
flop's leaf regardless of distance, they arrived up to 170 ps after the flops that feed them,
because the upper nets then reach the SRAMs over long wires (1,496 SRAM endpoints missed hold,
the worst by 512 ps). Walking up only while the next driver stands within 40 um cut that to 830.
Most upper drivers stand further off, so most SRAMs stay on or near a leaf.

The clk_core registers of the top arrive between 567 and 738 ps at SS after the tree, a spread
of 171 ps against the 100 ps of skew that the specification allows, with most of them between
575 and 650 ps. The partitions' clock pins arrive at 415 to 466 ps.

The first global route overflowed over the partitions. The port buffers and hold buffers on the
west lane nets (1,900 cells) stood east of the partitions, so each of those nets crossed a
partition twice, where the top has only M7. They are now removed before the global route and
their nets kept from repair, so each port wire runs straight into the partition. The global
route then had no overflow (1,456,812 um of wire, 115,303 nets). Its hold repair then ran for
over 15 minutes on the partitions' ``rx_data`` pins (-120 ps), which it cannot mend on the kept
nets, and was stopped; the global route now skips repair. The detailed route took 82 minutes
at ten threads (11.3 hours of CPU, 27 GB at its peak), from 33,885 violations after the first
pass to 3,979 after the second and 4 from the sixth on, which the remaining passes did not
mend. The four are metal spacing on M4 at x = 116.42 um, one at the pin edge of each deskew SRAM
pair. The final step then wrote the database, the extraction and a GDS merged with the
partition's, which first failed because the merge was not given the partition's GDS.

The flow's own drop analysis, fed over the top straps, read 9.49% on VDD and 8.56% on VSS at
the worst point, against 1.5% for the top. That analysis is not the sign-off's, which feeds the
grid at the bumps, but it points at the grid as the next thing to check.

.. image:: route-1/barbuda_fhr.png

Not run at the top: the closing ECO, the sign-off run, the crossing report of the four copies,
the floorplan figures on the final database and the IR sum.

Own checks on the partition
---------------------------

The partition alone was timed from its own ports on the final netlist and SPEF
(``runs/route-1/fhr_lane_clock_slow.txt``, ``fhr_lane_crossings_slow.txt``), and its chains
were shifted in simulation (``fhr_lane_scan.txt``):

- clk_core insertion 209.2 ps and skew 24.4 ps at SS, against 250 ps and 100 ps,
- all 20 Gray buses found, with crossing paths of 89.9 to 136.4 ps and bit skews of 2.9 to
  35.3 ps at SS, against 1.0 ns and 150 ps,
- chains of 2,340 (rx_clk), 2,460 (clk_core) and 666 (tx_clk) flops, each repeating its input
  after its length.

The four-state simulation of the top RTL (``make own-xcheck``) finds every control output known
after reset, and ``tx_data0`` to ``tx_data3`` unknown for 25 samples after it, from 656 ns, until
the partition's transmit gearbox has been rephased. Its ``fill`` and ``store`` have no reset.

Flat checks of the routed top
-----------------------------

``make own-sta own-clocks`` timed both final netlists together, the partition's SPEF under each
of the four copies, before the top's closing ECO (``runs/route-1/flat_sta.txt`` and
``flat_clocks.txt``). Both fail:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - SS
     - FF
   * - clk_core setup, hold (ps)
     - -151.9 (``grid_ready`` into a grid SRAM), +1.8
     - +220.7, -10.7
   * - tx_clk setup, hold (ps)
     - -70.5 (``lane_tx_rst_n`` into the partitions' reset synchronizers), +32.1
     - +336.1, -7.6
   * - rx_clk3 setup (ps)
     - -16.0
     - +393.0
   * - rx_clk0 to rx_clk3 hold, functional mode (ps)
     - -176.8, on ``rx_rstN_n`` into the partitions' reset synchronizers
     - -114.4
   * - clk_core insertion, skew (ps)
     - 701.0, 235.7 (limits 595 and 100)
     - 486.7, 176.6
   * - tx_clk insertion, skew (ps)
     - 342.1, 106.0 (limits 595 and 100)
     - 242.3, 91.3
   * - rx_clk0 to rx_clk3 insertion, skew (ps)
     - 211.4, 22.5 (limits 350 and 80)
     - 127.0, 15.3

The ``rx_data`` inputs meet hold in the flat view, so the -120 ps that the top's own flow read
at the partitions' pins comes from the top counting those budgets from the clock port. The
``rx_rstN_n`` hold misses are on asynchronous reset ports whose bound the partition's own SDC
sets, which the flat session may not carry; that is not yet checked. The clk_core tree of the
top is the largest open item: its insertion and skew are both over their targets by more than
100 ps, and its setup miss into the SRAMs follows from the late SRAM clocks.
