Design review
=============

The findings below came from a review of the plan, which worked concrete cases through it
before any design work began. Each was fixed in the plan and in the specification. R10 and R11 are
two further cases, of the AXI outputs and the grid readout under reset.

Bench runs are named by their plusarg (``+test=NAME``) and belong to the main bench unless the
second bench or a unit testbench is named. The runs are listed in the specification, section
Verification. The main bench's eleven runs passed in signoff-11, on the RTL of route-6, and
again on both netlists in its gatesim check. The seven unit testbenches passed under
``make unit`` in bench-5. The last column gives what each run checks, as read in the benches,
and says where no run covers a part of the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 32 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With no lane skew the 20 blocks of a round arrive together. Each deskew pair writes its
       five blocks and then reads them, the reorder gives two a cycle, and a transmit side
       that reads all lanes in lock-step waits for the last block of the round. The latency
       comes to 83 ns, and 93 ns once an inserted idle shifts the round boundary, against
       80 ns.
     - serious
     - A block that reaches a lane already at its read point is also written straight into
       the read-ahead queue. The transmit lanes start their blocks at a fixed stagger in
       reorder order (13/5 bit per lane, 49 bits for lane 19). The relay pipeline is held to
       10 core cycles and the budget is taken for the last lane.
     - ``latency``: start blocks on all 20 lane positions, after idle insertions and deletions
       (18,700 and 197 in rtl-20), with every lane's start checked against the stagger by the
       south receiver model. ``relay_latency_ps`` 79,648 in rtl-20
   * - R2
     - A start block that meets a south marker round leaves one round (12.8 ns) late. The
       removed north marker leaves a one-round hole in the input, usually inside a long frame,
       and the TX FIFOs run empty during it.
     - serious
     - The rate adapter raises its fill target by one round for the 64 rows before the next
       north marker, whose position is known from the deskew, so the first gap there inserts a
       round of idles. A marker round is counted as contention and its latency is reported
       separately.
     - ``latency`` (``marker_round_latency_ps`` 95,403 in rtl-20) and ``markers``
       (``AM_INTERVAL`` 127, at least 10 frames across a north marker and 10 meeting a south
       round, ``TX_RESTARTS`` at 0 and no fall back to the idle pattern). ``markers`` had 14 and
       13 such frames in signoff-11. ``make own-rate-margin`` measures the adapter's read
       margin at 16 corners of interval, frame length, skew and port offset. On route-6's RTL
       all 16 missed the 0.85-block bar on idle reads (0.80 to 0.83 blocks). With the insert
       threshold raised while no relay pair arrives, 15 pass in bench-5 with at least 2.33
       blocks, and the longest frames at 477 ns of skew and -100 ppm, beyond the 180 ns
       required, still underflow 24 times (again in route-7's ``make signoff`` and in route-8's run)
   * - R3
     - With lane 12 180 ns late, lane 3 loses block lock and regains marker lock on marker
       k+1 while lane 12 still holds marker k from 16,383 blocks earlier. Lane 12 is then read
       from the wrong row, every frame fails its FCS and nothing recovers.
     - serious
     - Alignment is taken on one marker set recorded after all 20 lanes hold lock. Every later
       set must fall in one read row, and a mismatch or a lost lock realigns the whole port.
     - ``relock``: at 180 ns skew, a one-bit slip on one lane, then that lane's partition
       reset with its first marker spoiled so that it locks one interval late, then this case
       itself (the earliest lane relocks one marker later while the latest holds the old
       one). ``STATUS[0]`` is polled low until every lane has relocked, ``REALIGNS`` is
       checked, and frames after each case are checked
   * - R4
     - After power-up or ``tx_rst_n``, a tx_clk read instant sees lanes 0 to 13 of a row but
       not lanes 14 to 19. Those lanes stay one row behind for good with their markers in
       step, so the far end cannot detect it and every frame is scrambled.
     - serious
     - One start signal for all 20 slots, raised only after a whole first row is written.
       Distribution restarts at lane 0 after the TX FIFOs are cleared, and an underflow in
       any slot restarts all 20.
     - ``txstart``: ``tx_rst_n`` alone four times in traffic at random phases and lengths. The
       south receiver model checks the lane order and data of five starts (95 lane starts
       against the stagger in signoff-11), and ``TX_RESTARTS`` must stay at 0. No top-level
       run checks an underflow restart. ``fhr_txpath_tb`` (a stalled frame gives one counted
       restart) and ``fhr_lane_tb`` (underflow once the feed stops) cover it
   * - R5
     - After an odd number of register accesses, ``core_rst_n`` alone clears the core half
       of the toggle handshake. The port acknowledges while the file is in reset and the core
       replays the last request later. ``reg_rst_n`` alone makes a phantom access, and
       ``smp_rst_n`` alone a phantom strobe that swaps the grid in mid-symbol.
     - serious
     - Both halves of every toggle crossing are cleared while either reset is asserted, no
       request is captured while the core is in reset, and every minimum reset length covers
       the round trip.
     - ``resets``: each reset alone at its minimum length in traffic, an access in the first
       clk_reg cycle after each, then all together. ``handshake``: ``core_rst_n`` swept over a
       register write in 3 ns steps and ``reg_rst_n`` in 20 ns steps, with no replayed or
       phantom write, ``smp_rst_n`` during an access, and ``smp_rst_n`` and ``core_rst_n``
       during a readout, where the packet spacing check catches a phantom strobe.
       ``fhr_regs_tb`` repeats the register cases on the unit. The ``resets`` run checks no
       whole AXI4-Stream packet (0 in signoff-11). ``make reset-sweep`` (in CI) applies every
       reset at its minimum length, alone and together, from random flop and SRAM contents and
       in each cycle of one transfer of every crossing, with an access in the first cycle after
       each reset, and passes 491 cases on the RTL of route-7 and of route-8. ``make reset-sweep-gates``
       runs the same cases on the final netlists of both levels, and passes 491 on route-7, on
       route-8, on route-9, on route-10 and on route-11.
       ``make own-static`` runs ``resets`` and ``grid`` with a check that follows
       ``AM_INTERVAL``, ``WIN_OPEN`` and ``WIN_CLOSE`` from the ports and fails on an access
       that returns a value the register rules do not allow. On route-6's RTL ``core_rst_n``
       alone returned ``AM_INTERVAL`` (127 to 16,383) and ``WIN_CLOSE`` (500 to 74) to their
       reset values while lane 0's receive side and the symbol timer ran. The register file
       now holds them while their consumers run, and both runs pass in bench-5, route-7 and route-8. ``resets``,
       ``grid`` and ``registers`` read the kept values and the ignored writes themselves
   * - R6
     - The grid macros power up with random contents, so the first strobe plays 1,272 random
       elements per antenna and unsent PRBs of the other buffer play random data.
     - serious
     - All 16 grid macros are swept to zero after ``core_rst_n`` (256 addresses in parallel).
       Grid writes and the first swap wait for the sweep.
     - ``grid``: every packet is compared with the grid model, which holds zeros wherever no
       PRB was sent. Gatesim repeats every run on both netlists with memories filled at
       random, and passed 24 of 24 in signoff-15 (route-7), signoff-19 (route-8), signoff-21 (route-9), signoff-25 (route-10) and signoff-30 (route-11). ``make own-xcheck``
       runs the top's RTL and the partition's final netlist (route-7's, which route-10 and route-11 rebuilt bit for bit) in
       four states, and passes. The top's run
       qualified no AXI beat, so it does not show the swept contents in the played data
   * - R7
     - Four lanes at 25.78125 Gb/s carry 1.5625 blocks per ns, so a sustained workload can
       show at most 1,562 relay blocks and 446 PRBs per 1,000 cycles, against 2,000 and 500.
     - serious
     - Both figures are defined as capacity, counted only over cycles in which work waits,
       with the end-to-end rate printed beside them.
     - ``workload``, from the PERF counters, stopped with ``PERF_CONTROL`` and checked to hold
       still: ``relay_blocks_per_kcycle`` 2,000.0 and ``prb_per_kcycle`` 500.0 in signoff-11
   * - R8
     - A 106-PRB section takes 212 ns to decompress. If its first PRB is written 100 ns before
       the strobe, about 56 PRBs land after the swap in the buffer being played and cleared,
       and its FCS is known too late to mute the symbol.
     - moderate
     - The window closes about 300 ns before the strobe (``WIN_CLOSE`` reset value 74 clk_smp
       cycles), and a write that would land after its buffer swapped is dropped and counted
       in ``WRITES_DROPPED``.
     - ``grid``: a bad section just before the window close mutes its symbol, and a section
       after the close counts in ``SECTIONS_LATE`` (1 late, 2 muted in signoff-11). No write is
       dropped in that run (0), so a write after the swap and ``WRITES_DROPPED`` are shown only
       by ``fhr_extract_tb``, which also ends a bad frame in the cycle after a swap
   * - R9
     - A partition has about 5,600 flops. Scan replacement adds about 410 um2 and routing
       repair adds 8 to 24%, so the first 92 x 73 um core would be 64% full or more against
       58%.
     - moderate
     - The core is sized from the post-scan area times 1.2 (planned 111 x 80 um). Recomputed
       from the first synthesis at ``FIFO_DEPTH`` 4 it was 105.19 x 80.19 um. Route-15 sizes
       it to 58%, 92.232 x 80.19 um, and the die stays 259.2 x 389.07 um.
     - the floorplan check in CI on the placed partition, and the own floorplan check on the
       final layout, which holds utilization to 57% to 59%: 58.06% of the 7,396.1 um2 core
       (route-15)
   * - R10
     - ``core_rst_n`` alone, in the middle of an AXI packet, while the iFFT keeps running.
       If the AXI register and element counter were reset with the core, the packet would
       stop short of 1,272 elements without ``tlast`` and the iFFT would lose symbol
       alignment.
     - serious
     - The AXI output register and element counter are on ``smp_rst_n`` only. A beat waiting
       with ``tvalid`` high is held until it is accepted, and the open packet is padded with
       zero elements to its 1,272nd element with ``tlast``. A new packet starts only with the
       first word of a symbol read after a strobe.
     - ``grid``: ``core_rst_n`` while antenna 2 waits at element 600 with ``tready`` low. The
       AXI4-Stream checker holds every packet to 1,272 beats with ``tlast`` on the last, and
       every beat to the hold rule. ``handshake`` adds ``core_rst_n`` during a readout
   * - R11
     - The buffers swap while the previous readout has not finished and has not cleared its
       words (``tready`` held low), so stale PRBs play in a later symbol. ``smp_rst_n`` alone
       in mid-readout leaves the core-side reader half-way through a buffer.
     - serious
     - At window close an unfinished readout is abandoned and its remaining words are cleared
       before the swap, both banks together, within 164 core cycles of the close, which
       ``WIN_CLOSE`` of 42 or more covers. After ``smp_rst_n`` the core-side reader
       is restarted as well, with no resume in mid-symbol.
     - ``grid`` (``tready`` held low from element 400 across the strobe) and ``handshake``
       (``smp_rst_n`` and ``core_rst_n`` during a readout, at two phases of a word).
       ``fhr_extract_tb`` adds a stall across the strobe on the unit. No top-level run sets
       ``WIN_CLOSE`` below 42
