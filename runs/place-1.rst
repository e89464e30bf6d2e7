place-1: first placement of both levels
=======================================

The first run of the flow took ``fhr_lane`` through global and detailed placement with
``FIFO_DEPTH`` 6 and a core of 113.4 x 80.19 um, sized from the plan's post-scan estimate. The
lane views were then written from the placed database, one corner a session, and the top was
synthesized and placed on them. All runs used four threads.

What it showed
--------------

- The partition synthesized to 28,677 cells (3,957 um2, 6,191 flops) against the estimate of
  24,000. The receive FIFOs set the size, so the first synthesis was repeated at depths 4 and 8:

  ============  =======  =========
  FIFO_DEPTH    cells    area um2
  ============  =======  =========
  4             27,155   3,658
  6             28,677   3,957
  8             31,180   4,263
  ============  =======  =========

  Depth 4 is nearest the estimate. The transmit FIFOs hold the rate adapter's fill target and
  keep six entries of their own.
- The partition placed at 48% of its core with +196.7 ps on clk_core at the slow corner (ideal
  clocks, estimated wires), +1,584 ps on rx_clk and +1,489 ps on tx_clk. SLVT was 17.2% of cells.
- The top synthesized to 93,835 cells and placed at 78% of its core including macros. clk_core
  missed by 46.6 ps on the local-extract queue of the relay (``read_ptr`` to ``lx_data``), within
  5% of the period. SLVT was 8.8%.
- A first clock-tree trial of the partition inserted 5,996 hold buffers and stopped (RSZ-0060):
  registers behind the RVT clock gates were clocked 26 ps early at the fast corner. Swapping the
  gates to the LVT cell and keeping each gate's flops together on the chain brought it to 632
  hold buffers. Insertion delay read 258 ps on clk_core against the 250 ps budget.

Not run: clock tree at the top, routing, the power grid's drop.
