place-2: both levels placed after the partition was resized
===========================================================

``FIFO_DEPTH`` was set to 4 and the partition's core recomputed from its post-scan area (R9):
3,658 um2 of cells at the first synthesis, 11.4% more with scan flops (4,077 um2), times 1.2 for
the clock tree and repair, at 58%, gives 8,435 um2. The west column fixes the height at 80.19 um,
so the core is 105.19 x 80.19 um and the die 107.35 x 82.35 um. The top keeps its die of
259.2 x 389.07 um. Both levels ran through placement at eight threads (``make top-place``), and
``make lane-report top-report`` gave the figures below (``runs/place-2/*_slack.txt``).

.. image:: place-2/barbuda_fhr.png

Partition
---------

- 25,260 placed cells, 3,889 um2, 46.5% of the core before the tree. Scan chains: 2,340 flops
  on rx_clk, 2,460 on clk_core, 666 on tx_clk. The floorplan check passed.
- Setup at the slow corner, worst endpoint per clock, crossings included:

  =========  ==========  ================================================
  clock      slack (ps)  endpoint
  =========  ==========  ================================================
  clk_core   +177.3      ``g_tx[3].u_fifo.wr_gray[0]``
  rx_clk     +319.6      ``g_rx[4].u_slot.u_marker_lock.count[13]``
  tx_clk     +221.3      ``g_tx[1].u_fifo.rd_empty``
  =========  ==========  ================================================

- Hold at the fast corner reads -2.2 ps before the tree, which the tree step repairs.

Top
---

- 94,366 placed cells, 13,596 um2 of standard cells. Chains 12 to 15 stitched (16,489, 288, 82
  and 10 flops). The keep-out holds no cell or strap; lanes sit 1.08 um from the west edge with
  channels of 6.21 and 5.92 um.
- Setup at the slow corner: clk_core -30.5 ps (``u_deskew.g_pair[2].u_pair.rank[0]``), clk_smp
  -60.4 ps (``m_axis_tdata`` of antenna 1, which carries the 2.0 ns output budget), every other
  clock positive. Both misses are within 5% of their periods, the bar for this stage.
- Hold at the fast corner: -10.4 ps into an SRAM's ``wd_in``, before the tree and before the
  SRAM clock pins join the register tree.

Not run: clock trees at the top, routing, GDS and the sign-off run.
