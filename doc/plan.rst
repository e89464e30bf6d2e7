barbuda-fhr specification
=========================

barbuda-fhr is the fronthaul relay and local-extract engine of a cascaded O-RAN radio unit. It
receives the shared-cell downlink on the north 100GBASE-R port (four 25.78125 Gb/s lanes, 80
bits per lane from the SerDes) and relays every frame cut-through to the south port, with the
destination and source MAC addresses and the eAxC ID rewritten and the FCS regenerated. Idles
are added or dropped to absorb up to 100 ppm between the two ports. U-plane sections addressed
to the unit's own four antennas are also decompressed (block floating point, 9-bit mantissas)
into a symbol grid, which is played to the iFFT on four 32-bit AXI4-Stream outputs.

The block is built on ASAP7 with clk_core at 1.0 GHz. It has about 196,000 cells (first estimate
114,000, see Levels) and 24 SRAMs.
Port and register behaviour is in the interface description, which a verifier can work from
alone.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 30 16

   * - level
     - module
     - instances
     - cells (estimate)
     - signal layers
   * - top
     - ``barbuda_fhr``
     - 1
     - 87,000 own (first plan 18,000), 8 deskew and 16 grid SRAMs
     - M1 to M7
   * - lane partition
     - ``fhr_lane``
     - ``u_lane0`` to ``u_lane3``
     - 24,000
     - M1 to M6

M8 and M9 carry power only. The partition is hardened once and placed four times. Its size
moves mostly with ``FIFO_DEPTH``, the depth of its five receive elastic FIFOs (4 to 8 accepted).
Throughput and latency do not depend on it. The five TX FIFOs keep six entries of their own,
because they hold the rate adapter's fill target (see Rate adapter). The flow's first synthesis
(Yosys with ABC at the slow corner, before scan, buffering and clock tree) gives:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - ``FIFO_DEPTH``
     - cells
     - area (um2)
   * - 4
     - 27,155
     - 3,658
   * - 6
     - 28,677
     - 3,957
   * - 8
     - 31,180
     - 4,263

We set ``FIFO_DEPTH`` to 4, nearest the estimate of 24,000 cells. A receive FIFO is written
once every 12.8 ns and read within a few core cycles, so it never holds more than two blocks.

Each FIFO entry is clocked through its own clock gate instead of a load enable, which saved
about 8,000 cells against a first version with enables.

The top's plan was corrected at RTL freeze. The first plan gave the top 18,000 cells of its
own, and its first synthesis gave 94,780 cells, 86,800 of them without buffers and ties. The
difference is state that the first plan did not count. The relay holds about 4,400 flops of
pipeline for two blocks a cycle, the deskew 3,239 (1,600 of them in its read-ahead queues) and
the extract 5,600 (2,080 bits of them in the readout FIFOs), and each flop brings its scan
multiplexer and its share of the logic around it. The corrected plan is 87,000 own cells for
the top, with a ceiling of twice that (174,000), and about 196,000 cells for the whole block
with its four partitions of about 27,000. The requirements' figure of about 114,000 cells for
the block stands as the first estimate. Nothing was added or cut to meet either figure.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 14 36

   * - clock
     - frequency
     - SDC period (ns)
     - drives
   * - ``clk_core``
     - 1000 MHz
     - 1.000
     - top and all partitions
   * - ``rx_clk0`` to ``rx_clk3``
     - 322.27 MHz, within 100 ppm
     - 3.1026
     - its own partition only
   * - ``tx_clk``
     - 322.27 MHz
     - 3.1029
     - all partitions and the top's transmit control
   * - ``clk_smp``
     - 245.76 MHz
     - 4.0690
     - symbol timer, readout FIFO read side, AXI outputs
   * - ``clk_reg``
     - 50 MHz
     - 20.000
     - register port

The rx_clk period is taken at the fast end of its tolerance. All clocks are asynchronous to each
other. The modes are ``func`` and ``shift``. In ``shift`` all clock ports run at 100 MHz from
the tester, with ``scan_mode`` and ``scan_en`` high.

Setup uncertainty is 3% of each period and hold uncertainty 10 ps. Crossings are bounded with
``set_max_delay -ignore_clock_latency`` of at most 1.0 ns and ``set_false_path -hold``, not
cut with clock groups, so that the bound stays checked.

The clock tree targets are measured flat across the hierarchy. clk_core and tx_clk have 100 ps
of skew and 595 ps of insertion delay, and rx_clk has 80 ps and 350 ps. We split the clk_core
insertion delay as at most 320 ps from the top pin to a partition pin and at most 250 ps inside
the partition, and the top's own registers are balanced to the sum.

The latest layout with a top sign-off run, route-17 (runs/route-17.rst, the RTL before the
16-pair insertion queue), reads, flat through both netlists (own clock report):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - clock
     - insertion, SS and FF (ps)
     - skew, SS and FF (ps)
     - target (ps)
   * - ``clk_core``
     - 564.0, 370.8
     - 86.3, 68.6
     - 595, skew 100
   * - ``tx_clk``
     - 327.5, 216.2
     - 43.0, 33.5
     - 595, skew 100
   * - ``rx_clkN``
     - 199.5, 120.2
     - 14.7, 10.1
     - 350, skew 80

At SS the top's registers spread from 477.7 to 564.0 ps, its SRAM clock pins from 479.7 to
524.3 ps and the partitions' registers from 491.4 to 531.2 ps. Inside the partition clk_core
takes 211.1 ps at SS with 25.4 ps of skew. Route-15, the same layout before the ECO's clock step,
read 110.0 ps of skew at SS with its SRAM pins from 454.5 ps; route-12 read 98.7 ps of skew
and 596.3 ps of insertion, route-11 99.5 ps and 604.4 ps, route-10 155.9 ps and 631.0 ps.

The tree builder balances the partitions' clock pins against the top's register tree without
the partitions' own insertion, so on route-8 their registers came 62 ps after the top's. The
tree step therefore delays the register tree ahead of its root (the tree builder's
``clkbuf_regs_0_clk_core``) with BUFx4 buffers until, on the placement estimate, the top's
median stands 75 ps ahead of the partitions' registers (their clk_core pins plus 204 ps, the
partition's median insertion at SS), and on the global route pad buffers beside the
partitions' clk_core pins bring their registers to the top's median. The margin covers the
register tree's growth from the estimate to the global route, which is larger than the pins':
on the placement of route-18 it was about 113 ps, and a margin of 20 ps put the top's median at
646.3 ps on the global route. The tree builder clusters the registers by up to 30 within 60 um
(``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``); left to choose, it took clusters of 10 on that
placement and left 150 leaf buffers over 80 um from their drivers.

A leaf buffer further than 80 um from its driver (``FHR_LEAF_DRIVER_REACH``) then hangs on the
register tree as a clock gate does, through a hook buffer of its own with repeaters, at the
arrival that puts its registers at the tree's median, and joins the gates' pins in the
correction and the pad rounds. No pin hangs on the net of a hooked leaf buffer, since that
net moves with its hook. Route-11 hung 79 leaf buffers so and route-12 seven. Far hook buffers
within 6 um of one another step along their branch (``FHR_HOOK_SPREAD``): route-10's four
BUFx12 within 5 um gave a VDD drop of 1.75%, and route-11, with 44 of 119 stepped, read 1.46%.

Each clock gate and SRAM clock pin hangs on the register tree through a buffer of its own. A
gate whose registers need an early clock hangs on an upper net, through a buffer beside that
net's driver and a BUFx8 repeater every 70 um (``FHR_CLOCK_REPEATER_UM``) standing outside the
macros and the keep-out; the net is chosen by its arrival plus 0.3 ps a micron of branch. The
tree step then routes globally and sets chains of pad buffers beside early pins, and moves the
hooks of late pins to earlier nets, in up to eight rounds. Route-7's unrepeated branches of up to 315 um read up to
261 ps of wire at FF and spread the gated registers over 276.5 ps.

The pad rounds end on the global route's estimate, and some pins still change in the last
round: on route-15 the routed SRAM pins came up to 70 ps ahead of the register tree's median
and set the flat skew. The top's closing ECO therefore has a clock step (eco_clock.tcl): every
SRAM clock pin that arrives before the top's earliest register is delayed by threshold swaps
on its own branch, which move no wire. The same step can give the SLVT clock cells below the
upper tree nodes within 10 um of listed IR drop spots the RVT flavor, whose internal power is
lower; the flow lists no spots, since the top's grid has channel straps where the tree's upper
nodes stand (Power, below).

The closing ECO's swap sessions load both corners, and the sign-off command times one corner at
a time: with both loaded the fast corner's slews read lower than sign-off reads them, and the
typical corner, where the clock-pin slew is judged (60 ps), is not loaded at all. The ECO
therefore ends with sessions of one corner each
(eco_corner.tcl): at the typical corner the driver of each register clock pin over 57 ps takes
the SLVT flavor, and a pin whose driver has it already is listed; the routed fix-up
(eco_fix.tcl) buffers the nets within 2% of their slew or capacitance limit at either corner
and moves the listed clock pins to the nearest other leaf net of their tree, or gives them a
buffer of their own, and routes every net again from the kept global route, since routing the
changed nets alone among the old wires stopped on pins without access point (DRT-1231) of nets
that no edit touched (runs/route-21.rst); then at the
fast corner the cells on functional hold paths within 6 ps take the RVT flavor, and at the slow
corner a hold swap whose cell has less than 10 ps of setup slack is undone.

Resets
------

Every reset port is asynchronous. It is synchronised once in its own domain by
``fhr_reset_sync`` (assert on the next edge, release on the second edge), and each functional
flop behind it has a synchronous reset, because no ASAP7 scan flop has an asynchronous one.
Only the first stage of the synchronizer has a clear pin, so its output changes on clock edges
and can clear flops through their data. Where a reset clears logic of another domain, an
``fhr_reset_sync`` of that domain carries it, and it reaches that side one synchronizer stage
ahead of any pointer or toggle that it clears on the near side. The
core reset is distributed to the partitions through pipeline flops, and the transmit reset
reaches all four partitions on the same tx_clk edge.

A recovered or transmit clock may be stopped for the whole of its reset, so a flop with a
synchronous reset on that clock keeps its power-up value until the clock starts. Two outputs
therefore follow their reset without a clock edge: the lane transmit reset is the tx_clk flop
gated with the synchronized ``tx_rst_n``, and the lock levels that ``fhr_lane_status`` brings
into clk_core read 0 while the receive reset is seen there. For this the receive and transmit
synchronizers assert their outputs at once (``ASSERT_AT_ONCE``), and these outputs clear only
flops of their own clock and the first stages of other domains' synchronizers.

Each FIFO and toggle handshake between two domains brings each side's reset into the other
side through its own ``fhr_reset_sync``, so both halves are cleared and held empty while either
reset is asserted. No port accepts a transfer while the logic behind it is in reset:
``reg_ack`` stays low, ``m_axis*_tvalid`` stays low except for the padding described below,
and ``tx_data*`` sends zeros while the transmit path is held in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 12 52 20

   * - reset
     - domain
     - what it does alone
     - minimum length
   * - ``core_rst_n``
     - clk_core
     - Clears the deskew, relay, transmit distribution, extract and register file, the core
       halves of all RX, TX and readout FIFOs, and through them the far halves. The
       register contents return to their reset values, except ``AM_INTERVAL`` and the
       window offsets while their consumers run (see Crossings). Frames in flight are lost.
       The port aligns again on the next marker set and relays frames with the reset MAC
       addresses and eAxC table until the host writes them again. The transmit path drops its
       start, so the transmit control restarts the south lanes (not counted). The grid is
       swept to zero and plays again from the first swap after the sweep. The AXI outputs pad their open packet with zeros, since they see the core
       reset through a synchronizer.
     - 64 ns
   * - ``rx_rstN_n``
     - rx_clkN
     - Clears lane N's receive half and its five RX FIFOs. The lanes of the partition lose
       lock, so the deskew realigns the port (``REALIGNS``) and a frame in flight is cut.
     - 32 rx_clk cycles
   * - ``tx_rst_n``
     - tx_clk
     - Clears the four transmit halves and the TX FIFOs. After release the lanes stay in
       reset 8 more tx_clk cycles and until the core side has seen the FIFOs cleared, and then
       start again from lane 0 (not counted in ``TX_RESTARTS``). ``tx_data*`` send zeros until
       the second tx_clk edge after the lanes leave reset, and then the idle pattern at the new
       block phase.
     - 32 tx_clk cycles
   * - ``smp_rst_n``
     - clk_smp
     - Clears the symbol timer, the readout FIFOs (both halves) and the AXI outputs. The
       window is forced closed on clk_core, so each reader abandons its readout, clears the
       rest of its buffer and waits for the next swap. No strobe reaches clk_core, and the
       strobe toggle is cleared only after clk_core has seen the reset, so the clear is
       never taken for a strobe.
     - 32 clk_smp cycles
   * - ``reg_rst_n``
     - clk_reg
     - Clears both halves of the register port handshake. The register contents are kept. A
       request in flight is dropped and, if ``reg_req`` is still high, captured again, so a
       write can be performed twice.
     - 32 clk_reg cycles

A minimum length must clear the near side and then let the cleared pointer or toggle pass the
far side's synchronizer before the far side leaves reset, so that nothing stale crosses after
release. The units need:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - reset
     - longest need
     - figure
   * - ``core_rst_n``
     - register port: one clk_reg cycle until the port side clears its request toggle, then
       three clk_core edges while the cleared toggle crosses
     - 1 clk_reg + 3 clk_core cycles, 23 ns
   * - ``rx_rstN_n``
     - RX FIFOs: one rx_clk edge, then three clk_core edges
     - 4 rx_clk cycles
   * - ``tx_rst_n``
     - TX FIFOs: one tx_clk edge, then three clk_core edges
     - 4 tx_clk cycles
   * - ``smp_rst_n``
     - readout FIFOs and the strobe toggle
     - 4 clk_smp cycles
   * - ``reg_rst_n``
     - register port: the top's synchronizer then holds the port for two clk_reg edges
     - 1 clk_reg cycle

The specified lengths are 64 ns for ``core_rst_n`` against its need of 23 ns, and 32 cycles
of their own clock for the others against at most 4. The reset tests run at exactly those
lengths.

Data path
---------

The relay carries two 66-bit blocks a core cycle. The line delivers 1.5625 blocks per ns, so
the relay runs at 78% of its capacity with no stalls. The extract decompresses one PRB every
two core cycles.

Lane partition, receive half
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 80-bit word is split by bit position modulo 5 into five 16-bit PCS lane slots. Each slot
gathers its words into an 81-bit store and cuts a block whenever 66 bits are held, so blocks
leave in a 4-4-4-4-4-4-4-5 pattern of rx_clk cycles.

- Block lock. While searching, a bad sync header slips the gearbox by one bit. 64 good headers
  in a row give lock. While locked, the 16th bad header in each fixed window of 64 headers,
  as clause 82 counts them, drops it, and losing block lock drops marker lock at once.
- Marker lock. A marker is a control block whose bytes 4 to 6 are the complement of bytes 0
  to 2, which hold one lane's codes. The first marker sets a candidate lane, and the same lane's
  marker exactly ``cfg_am_interval`` data blocks later gives lock. While locked, the block at
  every expected position is removed, good or not, and the next block is marked. The lane's own
  marker at another position is removed as well, restarts the count and marks the next block.
  After a dropped block the marker comes one block early, so the mark moves one block ahead.
  After a repeated block a data block sits at the expected position and is removed, and the
  marker follows it. The block after such a late marker is written unmarked, so the deskew
  sees an unmarked block where the mark is due. Either slip is therefore found at that lane's
  next marker. The fourth failing marker in a row drops lock.
- BIP. The running parity covers the previous marker and the data blocks since it, sync
  headers included, as clause 82 counts it, and is compared with BIP3 of each good marker of
  the locked lane.

While it holds marker lock, each slot writes its data blocks into its own asynchronous FIFO,
``FIFO_DEPTH`` entries of ``{mark, lane[4:0], block[65:0]}``. The first block after a removed
marker carries mark = 1. On clk_core a round-robin arbiter passes at most one block a cycle
from the five FIFOs to the top. It grants the first non-empty FIFO after the slot granted last,
registers the grant and reads that FIFO in the next cycle. The slot being read is left out of
the next grant, so one slot is read at most every other cycle. At line rate the five slots
fill at most 39% of the cycles, so no RX FIFO fills. The top takes all blocks, so there is no
ready.

The testbench computes BIP3 the same way, with the previous marker counted in
(``BIP_COUNTS_MARKER`` = 1).

Lane partition, transmit half
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slot has a 66-bit FIFO written from clk_core and read on tx_clk. ``txb_*`` are
registered at the partition boundary and written into the FIFO at the next edge. Until
``txb_start`` rises the slot sends the idle pattern and reads nothing. From then on it reads a
block every 66 bits, inserts a marker with its BIP-8 after every ``cfg_am_interval`` data
blocks, and runs a 66-to-16 gearbox. The five slots are interleaved bit by bit into
``tx_data``.

Lane 0's block boundaries are fixed by the first tx_clk edge E at which ``tx_rst_n`` is sampled
high. They fall on bit 0 of the word presented from edge E+1 and every 66 bits after it. Every
partition sees the same E. While ``tx_rst_n`` is asserted, and at edge E, each gearbox is
loaded with the start of the new phase and ``tx_data`` is cleared, so the lane sends zeros from
the first tx_clk edge in reset until E+1 and then the idle pattern at its new phase. The far end
loses block lock on the zeros and regains it on the idles within 64 blocks. A four-state
simulation sees ``tx_data`` defined from the first tx_clk edge at which the reset is seen.

PCS lane L (slot L div 4 of partition L mod 4) starts its blocks floor(13L/5) bits after lane
0, which is 2.6 bits or about 0.5 ns a lane and 49 bits (9.5 ns) for lane 19. This is the rate
at which the reorder releases lanes, two every core cycle, so no lane waits for a whole round.
The south lane skew that results is under one block time. Markers are counted from
``txb_start``, so all 20 lanes send them in the same round. A slot that finds its FIFO empty
at a read instant sends the idle pattern in that position, counts it as a data block and
raises ``txs_underflow``, and the top restarts the whole transmit path.

Top
~~~

The units are listed in pipeline order with their latency in clk_core cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - unit
     - function
     - latency (cycles)
   * - ``fhr_deskew``
     - deskew write into the lane's SRAM pair, alignment on one marker set, read-ahead
       queues and reorder, two logical lanes (2k, 2k+1) a cycle
     - 3 for a lane at its read point (write-through), 5 through the SRAM
   * - ``fhr_relay``
     - descramble, delineation, FCS check, parse, eAxC lookup, rewrite, FCS regeneration
     - 7
   * - ``fhr_txpath``
     - rate adaptation, north-marker reserve, scramble, distribution to the partitions
     - 2
   * - ``fhr_extract``
     - PRB aligner, BFP decompressor, grid write, zero sweep, readout, readout FIFOs, AXI
     - beside the relay, 9 from a PRB's last byte to its first grid write
   * - ``fhr_symbol_timer``
     - symbol strobe and timing window on clk_smp
     -
   * - ``fhr_regs``
     - register port on clk_reg, register file on clk_core
     -

Deskew. Lane N's blocks are written into its SRAM pair (two 256x34 macros used as one 256 x 68
word). Each PCS slot owns 51 words, which hold 653 ns of skew against the 180 ns required. A
write always wins the pair's single port, and a read is issued in a cycle without a write when
the queue has room. At line rate a pair does five writes and five reads in each 12.8 ns round,
78% of its port. A block whose lane is already at its read point, with no word of it waiting,
is also written straight into the read-ahead queue, so a round without skew does not wait for
an SRAM write and read. Write-through is not taken in a cycle in which a read returns, because
the queue takes one entry a cycle. That block is read from the SRAM instead.

Alignment. The deskew waits until all 20 slots hold marker lock with 20 different lane numbers
(WAIT_LOCK), and then arms. Each lane writes its first marked block at the start of its region
and records it (ARMED), and reading starts at row 0 when the last lane has recorded (ALIGNED).
Row r of every lane sits at offset r mod 51 of its region. The first recorded marker opens an
acquisition window of 512 core cycles (40 block times, well above the 180 ns of skew). If the
last lane has not recorded within it, recording starts again on the next set, so that alignment
is never taken on two sets. For an ``AM_INTERVAL`` of 85 or less the window is 6 cycles per
block of the interval, so it stays under half an interval. Every lane then checks that its
markers come every ``cfg_am_interval`` blocks, and each later set must fall in one read row. The
port returns to WAIT_LOCK when:

- a slot loses marker lock,
- a marked block comes early or an unmarked block comes where the marker is due,
- a block arrives for a region that is full, or for a lane that matches none of its partition's
  slots,
- the acquisition window ends before the last lane has recorded (while armed).

In ALIGNED this gives a one-cycle ``realign`` pulse and ``aligned`` falls in the same cycle.
Realignment takes up to one marker interval plus the skew. The window limits the accepted skew
to about 40 block times (512 ns), and the 51-word regions (653 ns) hold that skew plus the
blocks waiting for the reorder. ``AM_INTERVAL`` must be at least twice the skew in blocks plus
4, or two marker sets can fall inside the window.

Reorder. Each pair feeds a read-ahead queue of 6 entries, one round's share plus one. The
reorder takes logical lanes 2k and 2k+1 each cycle from the queue heads, so it delivers two
blocks a cycle even when both lanes sit in one pair. The partition's RX FIFO and status
synchronizer must deliver within one block time (12.8 ns), which the alignment relies on.

Relay. The relay is a fixed pipeline of seven stages, one pair out for every pair in:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - stage
     - work
   * - 1
     - descramble 128 payload bits (the state advances only on pairs taken), block types
   * - 2
     - delineation, frame block index, wait for the next pair where needed
   * - 3
     - bytes under the FCS placed for the CRC, received FCS, header fields, eAxC compare
   * - 4
     - MAC rewrite, CRC data terms, lowest matching entry and its action, section positions
   * - 5
     - running CRCs (check and regeneration), eAxC rewrite, first half of the last-pair step
   * - 6
     - second half of the last-pair step
   * - 7
     - FCS compare, FCS insertion, error blocks, output register, event pulses

Stages 3 to 7 hold the rewrite and the FCS regeneration, 5 cycles. Each CRC takes 16 bytes a
cycle. The bytes under the FCS in a pair are placed at the top of a 16-byte word with zeros
below, so one XOR network serves any count. The forward eAxC ID is known only in stage 4, so
the CRC term of the eAxC change is registered and added to the regeneration CRC a cycle later,
which by linearity gives the same result and keeps the lookup out of the CRC loop. In the pair
that ends the CRC that term is added to the result instead, and both the MAC bytes and the eAxC
term are shifted with the covered bytes. A start block takes 7 cycles with no gap in
``agg_valid`` behind it. A pair whose second block is a data block of a frame waits in stage 2
for the next pair, because that pair may open with a terminate whose FCS starts in the waiting
pair. That pair can hold the frame's start block in its first half, so a gap after it adds to the
latency of that start block too.

The frame rules are in the interface description. In short, a frame received with a bad FCS or
shorter than 64 bytes leaves with the inverted FCS and an error block in place of its terminate
block, and a frame cut short by an unexpected block or a realignment ends with an error block.
After a realignment inside a frame the relay inserts one pair, an error block and an idle
block. The descrambler starts from zero after reset, so the first 58 payload bits are wrong,
which in practice falls inside idles. The same holds for the first pair after every alignment,
so a frame whose start block is the first block after an alignment is lost.

Section bytes of local frames leave on ``lx_*`` in one beat for each pair that holds any, at
most 16 bytes, two stages after stage 6. A pair that ends one section and opens the next is
sent whole. The bytes below ``lx_split`` end the open section and the rest open the next one,
whose header bytes are cut out. The extract stream therefore takes two blocks every cycle
whatever the section sizes, and needs no queue.

We sized it from the worst case. After a realignment at the 512 ns skew limit the reorder
drains about 800 blocks of backlog at two blocks a cycle, which lasts about 1,800 cycles.
One-PRB sections (34 bytes) back to back span 2.1 pairs each but touch 2.75 pairs with their
PRB bytes on average. A stream of one section a beat would therefore fall behind by about one
beat in four cycles and need about 400 entries of 190 bits, while the joined beat keeps pace
with no storage. The frame block index saturates at 2,047 blocks (16,376 bytes).

Rate adaptation and distribution. ``fhr_txpath`` has two stages (adapt, then scramble and
distribute). It deletes single idle blocks or inserts pairs of idle blocks in the gaps to hold
the TX FIFOs at their fill target, scrambles the stream, and writes aggregate block n to
transmit PCS lane n mod 20. Lanes 2k and 2k+1 are always in different partitions, so each
partition takes at most one block a cycle. Pairs that arrive while idles are inserted wait in
a queue of 16 pairs, and each waiting pair adds a cycle of latency until the queue drains.

Start and restart. While any ``txb_ready`` is low nothing is written and the lane counter is
held at 0. When all four are high, writing starts at lane 0 at a frame boundary, with idle pairs
inserted while it waits, so the south port starts on idles even without north traffic.
``tx_start_core`` rises one cycle after lane 19 of the first row is presented to the partitions,
and the transmit control passes it through its synchronizer to ``txb_start``, so the whole first
row is readable on tx_clk before any slot starts. The transmit control restarts the lanes on an
underflow in any slot and when the start falls while the lanes run, which happens only on
``core_rst_n``. ``TX_RESTARTS`` counts a restart only if no reset caused it. The count is masked
while ``core_rst_n`` or ``tx_rst_n`` is asserted and for 31 core cycles after, which covers the
underflows that a core reset causes by clearing the TX FIFOs. A restart holds the lane reset for
at least 8 tx_clk cycles and until the core side has dropped its start after seeing the FIFOs
cleared, so the lanes never start on a partial row. Each restart moves the south block phase, so
the far end relocks.

Local extract. The relay passes the PRB bytes of local sections, up to 16 a cycle. They are
packed into 28-byte PRBs in a buffer of four PRBs and decompressed six resource elements a
cycle, one PRB every two cycles. In a joined beat the bytes of the ending section complete its
last PRB, and the new section starts at offset 0 of the next slot. If the ending section is not
being written, or its PRB is not whole, the new section starts at offset 0 of the same slot.
One-PRB sections at two blocks a cycle bring a PRB every 2.1 cycles, within the decompressor's
rate. An element is saturate16(sign_extend(mantissa) << exponent), and four elements make a
128-bit grid word. PRB n of the symbol fills words 3n to 3n + 2.

At line rate the relay delivers at most 12.5 section bytes a cycle on average, against the 14
a cycle that the decompressor takes, so the buffer only absorbs bursts. From empty it takes 36
cycles of full 16-byte beats (about 21 PRBs) to overrun. An overrun drops the rest of the
section and counts in ``WRITES_DROPPED``.

A section is accepted if the window is open and the zero sweep is done when its first byte
arrives. Otherwise it is relayed but not written, and counted in ``SECTIONS_LATE``. Each PRB
carries the buffer that was being written when its section was accepted, and a write whose
buffer has swapped away is dropped and counted in ``WRITES_DROPPED``. A frame with a bad FCS
that had an accepted section mutes that antenna's symbol (``SYMBOLS_MUTED``), as long as its
mute request reaches the grid control no later than the swap cycle of that buffer. The request
comes three cycles after the frame end on ``lx_frame_end``. A request in the cycle after a swap
was formed against the buffer that has just swapped out, so it is dropped, and a bad frame that
ends later mutes nothing.

Grid and readout. Each antenna has buffer A (banks 0 and 1) and buffer B (banks 2 and 3). Word
w of a symbol goes to bank w mod 2 at address w div 2, so a symbol is 318 words, 159 a bank.
At each strobe the buffers swap. The first swap after ``core_rst_n`` waits until the zero sweep
of all 16 macros (256 addresses in parallel, 256 cycles) is done. A core-side reader streams
the finished buffer, word 0 to 317, into the antenna's readout FIFO (``fhr_async_fifo``, 130
bits, 4 deep) and writes zero to each address in the cycle after reading it, so PRBs that are
not sent play as zeros. A word takes at least 5 core cycles, so a symbol is read in about
1.6 us, well inside the 5.2 us that the AXI output needs to play it. Two tag bits mark the
first word of a symbol and an abandoned readout. A muted symbol is read and cleared as usual
but pushed as zero words.

When the window closes, a reader that has not pushed all 318 words abandons the symbol. It
finishes the word in hand, pushes the abandon tag and writes zero to both banks from its
current address to address 158. This ends at most 164 core cycles after the close, which is
before the swap when ``WIN_CLOSE`` is at least 42 clk_smp cycles (171 ns). The AXI output pads
the open packet with zeros to its 1,272nd element.

Symbol timer. The timer counts 8,896 clk_smp cycles for symbol 0 of each slot and 8,768 for
symbols 1 to 13, 122,880 cycles per 0.5 ms slot. The strobe toggles a flop that is crossed
by ``fhr_sync`` and edge-detected on clk_core. The window for grid writes opens ``WIN_OPEN``
cycles after a strobe and closes ``WIN_CLOSE`` cycles before the next one, a value of 0 being
taken as 1 so that no window edge falls on the strobe edge. The reset value of 74 cycles
(301 ns) covers the longest section (106 PRBs, 212 ns), the decompressor backlog and the
frame's FCS.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 54

   * - use
     - macro
     - count
     - organisation
   * - deskew
     - ``fakeram7_256x34``
     - 8
     - four pairs of 256 x 68, one per lane, 51 words per PCS slot
   * - grid
     - ``fakeram_256x128``
     - 16
     - 4 antennas x 2 buffers x 2 banks, 159 words used of 256

Both macros are single-port with one access a cycle and have a typical-only Liberty model.
Each timing figure that rests on them is an estimate and carries a 10% derate. Each sits
behind a wrapper (``fhr_sram_256x34``, ``fhr_sram_256x128``) whose read data is valid only in
the cycle after an enabled read.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 42 22 36

   * - crossing
     - count
     - scheme
   * - RX FIFO pointers, rx_clk and clk_core
     - 20 + 20, partitions
     - Gray, two-flop synchronizers, one chain per bit
   * - TX FIFO pointers, clk_core and tx_clk
     - 20 + 20, partitions
     - Gray, two-flop synchronizers
   * - readout FIFO pointers, clk_core and clk_smp
     - 4 + 4, top
     - Gray, two-flop synchronizers
   * - lane status and BIP errors
     - per slot
     - synchronised levels and toggle events
   * - register handshake, symbol strobe
     - 2
     - toggle handshakes
   * - ``tx_start_core`` into tx_clk
     - 1
     - level through one synchronizer in the top
   * - ``cfg_am_interval`` into each partition's rx_clk and tx_clk sides, ``cfg_win_open``
       and ``cfg_win_close`` into the symbol timer
     - static
     - held by the register file. Each consumer reset is brought onto clk_core by its own
       ``fhr_reset_sync``, and the file takes a write or the core reset of
       ``cfg_am_interval`` only while every rx and tx reset is seen there, and of the window
       offsets only while ``smp_rst_n`` is. Otherwise it keeps the value. The testbench
       follows the values from the ports and checks every access to them
       (``tb/fhr_tb_static.sv``)
   * - lane transmit reset (``lane_reset_held_n`` gated with the synchronized ``tx_rst_n``)
       into each partition's clk_core side
     - 4
     - reset synchronizers, asserted on the next clk_core edge. Each pulse must last at least
       4 tx_clk edges and end while ``txb_ready`` is low and ``txb_level`` is 0. The project's
       own bench runs check this inside the partitions (``tb/fhr_tb_lane_reset.sv``), which
       the sign-off bench cannot do

Each Gray bus keeps its bits within 150 ps of each other, and its crossing path is at most
1.0 ns. Both are measured from routed parasitics by the project's crossing report.

Static configuration crosses without a synchronizer, so the register file holds it. It sees a
consumer reset as asserted from the assertion of its port until the second clk_core edge after
the release, 2 ns at most. The consumer's own synchronizer lets it run from the third edge of
its clock after the release, at least 6.2 ns later on rx_clk (the lane transmit reset adds 8
tx_clk cycles) and 8.1 ns on clk_smp. A value taken in the last held cycle has therefore
settled well before its first use, with its path bounded at 1.0 ns. A write while a consumer
runs is acknowledged and ignored, and ``core_rst_n`` alone keeps the values. A core reset in
traffic therefore leaves the lanes' marker lock and the window as they were, and the port
aligns again on the next marker set.

Latency budget
--------------

The relay latency runs from the first bit of a frame's start block at the north pins to the
first bit of the same block at the south pins, with no lane skew and no contention. It must be
at most 80 ns. The start block can sit on any of the 20 lanes and follow any number of inserted
or deleted idles, so we take the worst lane, which is the last in the reorder and stagger order.
The table re-derives the plan's budget from the pipeline that was built.

.. list-table::
   :header-rows: 1
   :widths: 46 22 16 16

   * - segment
     - cycles
     - plan (ns)
     - pipeline (ns)
   * - block on its PCS lane, to the pin word holding its last bit
     - up to 5 rx_clk
     - 15.9
     - 15.5
   * - input register and gearbox store, RX FIFO write
     - 2 rx_clk
     - 6.2
     - 6.2
   * - RX FIFO synchronizer and empty flag, clock phase
     - 3 + 1 clk_core
     - 3.0
     - 4.0
   * - lane arbiter and partition boundary
     - 2, up to 6 behind other slots
     - 5.0
     - 2.0 to 6.0
   * - deskew input register, write-through, read-ahead queue, reorder output
     - 3 clk_core
     -
     - 3.0
   * - ``fhr_relay``
     - 7 clk_core
     - 7.0
     - 7.0
   * - ``fhr_txpath`` to the lane's read: 2 stages, partition boundary, TX FIFO write and
       synchronizer, fill target, stagger of lane 19 (49 bits)
     - 2 clk_core, then measured
     - 28.8
     - 28.8 (16.8 on the best lane)
   * - end-of-row gap of the stagger, for a start block that an inserted or deleted idle has
       moved into the next south row
     - 14 bits
     -
     - 2.7
   * - output register to the first bit on ``tx_data``
     - 1 tx_clk
     - 6.2
     - 3.1
   * - total
     -
     - 72.1
     - 72.3 to 76.3
   * - margin
     -
     - 7.9
     - 3.7 to 7.7

The transmit figure comes from the transmit path's unit testbench at the former fill target of
48 (32.0 ns), which uses the real FIFO and a partition model with one input register, with no
reserve held and no south marker round pending. We subtract 5 blocks of target at 0.64 ns each
for the target of 43 and have not measured it again in the unit testbench. The deskew figure is
the shortest latency from ``rxb_valid`` to ``agg_valid`` in the deskew unit testbench, that of a
lane at its read point. At zero skew the worst block waits 17 cycles there, mostly for the lanes
before it in its row, which leave the reorder two a cycle. The transmit stagger follows the same
order, so that wait is largely inside the stagger row, but we have not shown that it is
entirely. The high total stacks all worst cases, including an arbiter wait of four cycles on the
first lane of a row.

The end-of-row gap arises because the stagger places the 20 lanes 2.6 bits apart over 49 bits
of the 66-bit row, so lane 0 of the next row follows lane 19 after 17 bits. The north rows
reach the adapter two lanes a cycle in the same order, so a block keeps its latency as long
as it stays in its row. Each inserted pair or deleted idle shifts the aggregate position of
every later block, and the blocks that this pushes past lane 19 are read in the next south row
and wait through the gap. With any shift that is not a multiple of 20 some lane positions
pay it, so the worst lane carries it. The gap is fixed by the partition, so we hold it in the
budget rather than remove it.

The latency run on the integrated RTL gives these figures (240 frames, start blocks on all 20
lane positions; route-20, on ab3342a):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - seed
     - 1
     - 2
     - 3
   * - ``relay_latency_ps``, fill target 43 in line time
     - 79,648
     - 77,130
     - 75,880
   * - ``marker_round_latency_ps``, fill target 43
     - 95,403
     - 92,828
     - 97,662

Over seeds 1 to 40 of the latency run (route-20) the worst figure is 79,648 ps. The worst frames sit on
lanes 17 to 19 after a shift into the next row, and the worst figures come in steps of about
one tx_clk cycle, because the end-of-row gap and the slot's read instant both move in whole
tx_clk cycles. The worst measured figure is 3.3 ns above the high total. We have not split that
difference between the segments. The likely places are the part of the deskew's row-order wait
that the stagger does not hide and the band between the adapter's insert threshold and its
deletion level, since in the latency run the north port is the faster one and the fill sits
near the top of that band. Any further cycle on this path costs more than the 0.35 ns that is
left.

The relay pipeline holds descramble, FCS check, parse, lookup, rewrite, FCS regeneration, rate
adaptation and scramble in 9 of the 10 cycles allowed, 7 in ``fhr_relay`` (rewrite and FCS
regeneration in 5 of them) and 2 in ``fhr_txpath``.

A frame that meets a south marker round waits one round (12.8 ns). A start block sent while the
north-marker reserve is held, in the 64 rows before each north marker, waits for the reserve of
30 blocks (19.2 ns). A start block sent in the 1 us after a north round can still wait for the
part of the reserve that the adapter has not yet deleted. We count all three as contention, and
the latency run reports their figure separately.

Rate adapter
~~~~~~~~~~~~

The offset between the ports is at most 100 ppm of 20 x 16,384 blocks, about 33 blocks in each
marker interval, which the adapter absorbs in the gaps. It holds a fill estimate F, the
registered sum of the 20 ``txb_level`` values, plus the blocks emitted in the last 6 cycles
that the levels cannot show yet, plus 2 for every queued pair.

F counts blocks, but the south lanes do not read at an even rate, because of the end-of-row
gap of the stagger. The same count can therefore stand for different amounts of line time,
depending on the lane that the next input block will take (``lane_next`` plus 2 for every
queued pair). The target ``FILL_TARGET`` is given in line time, in blocks of 3.3 bits, and two
tables of 20 entries convert it for each lane into the block count whose reads span that time.
One table is for the target and one for the target minus 1.

- A pair of idles is inserted in a gap when F is below the table value of the target minus 1.
  The decision is registered, and it adds the blocks emitted in the cycle that it is made, so
  an insert stops on the pair that reaches the threshold instead of one pair later.
- Every frame boundary is a gap. A gap is a pair after which no frame is open, or a pair that
  holds a frame's last control block (terminate or error block) first and the next start
  second. The second kind comes with an inter-packet gap of 8 bytes, and from a port that
  deleted the idle between two frames. Such a pair is sent in two halves, the last block with
  an idle and then an idle with the start, and the inserted pairs go between them. The halves
  count as one inserted pair, and the start stays in the second block of its pair.
- When F stays more than 2 blocks above the target's table value over 16 cycles, by at least
  E blocks, the next E - 1 full idle blocks (``rel_idle``) are deleted, so that F is left one
  block above the target. Any deletion restarts the window, and nothing is deleted before the
  start. Every full window sets E afresh, and to 0 when F stays within 2 blocks of the target.
  A window that closes as the reserve ends can show a false surplus, because the hole takes
  about 20 cycles to reach F, and the next window drops it.
- The north-marker reserve adds 30 blocks to both table values, one row of line time for the
  hole and 10 blocks more (``HOLE_EXTRA``), see North-marker reserve.
- While no relay pair has reached the adapter for 16 cycles, the insert threshold is looked
  up for one block of line time more (``IDLE_RAISE``). The raise ends with the first pair, and
  the deletions then take the extra block back.

At ``FILL_TARGET`` 43 the target runs from 41 blocks for lane 0 to 44 for lanes 3 to 19, and
the insert threshold from 41 for lane 0 and 42 for lane 1 to 43 for lanes 2 to 19. A window
deletes once F stays above 46 blocks (lanes 3 to 19) and leaves it at 45.

The insert threshold and the deletions' floor are set by the gaps of the relay stream inside a
frame, where no idle can be inserted. Besides gaps of 1 to 3 cycles at the end of each row, the
stream pauses for 7 to 10 cycles every 8 rows (102.4 ns, the period of the receive gearbox, in
which each PCS lane delivers 8 blocks in 33 rx_clk cycles). F swings by about 12 blocks with
the row, and the long pause takes it another 6 to 10 blocks lower. The deletion window of 16
cycles is shorter than that period, so it can close without the pause and read F higher than
its low point. In ``+test=one_gap +seed=5`` (-100 ppm, 70.6 ns of skew, frames of up to 1,202
blocks zero to two idle blocks apart), with the insert threshold 3 blocks under the target and
deletions down to the target itself, the south port restarted 5 times and lost 105 frames, and
the tightest relay read kept 0.01 blocks of slack. After a south marker round, the deletions
in the next long gap took F to the target, and the pauses inside the following frames took it
to 31 and 32. A start has the same weakness, since the first frame begins with F at the insert
threshold built on inserted idles. The insert threshold one block under the target keeps F 3
blocks higher at -100 ppm and after a start, and the deletions' floor one block above the
target keeps it one block higher after a surplus. Deleting from 2 blocks above the target
lowers the top of the band by one block, which keeps the latency within 80 ns (see the latency
table above). The same run then passes with 1.48 blocks of relay read slack; with the insert
threshold raised alone it kept 0.38 blocks.

F counts a block from the cycle it leaves the adapter, but a read only about 9 core cycles
after the slot takes it, so in steady flow F is about 14 blocks above the true fill. The target
is derived at the line rate of 1.5625 blocks per ns:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - item
     - time (ns)
     - blocks
   * - adapter to FIFO write (two stages, partition input register)
     - 3.0
     - 4.7
   * - FIFO write to readable on tx_clk (two synchronizer flops, empty register)
     - 9.3
     - 14.5
   * - a slot takes its block up to one tx_clk cycle before the block starts
     - 3.1
     - 4.8
   * - true fill needed at the lowest point
     - 15.4
     - 24
   * - reads not yet seen by F
     -
     - 14
   * - F needed at the lowest point
     -
     - 38

We found the underflow threshold by sweeping ``FILL_TARGET`` in the transmit path unit
testbench (``-GFILL_TARGET``) and in the bench's skew runs at +100 and -100 ppm, with the
tables and the registered insert decision as built and the insert threshold then 3 blocks under
the target:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - ``FILL_TARGET``
     - unit testbench
     - skew run, +100 ppm
     - skew run, -100 ppm
   * - 40
     - 59 underflows
     - 150 losses and restarts
     - 75 losses and restarts
   * - 41
     - 27 underflows
     - 66 losses and restarts
     - 67 losses and restarts
   * - 42
     - clean
     - clean
     - clean
   * - 43
     - clean
     - clean
     - clean
   * - 44
     - clean
     - clean
     - clean

The unit testbench fails first with no relay stream at all, while the path runs on inserted
idles only (its start-up and traffic pause). With relay traffic it stays clean down to 38. The
first clean value, 42, agrees with the 38 blocks of F derived above, since its insert
threshold is 39 blocks for lanes 0 to 18 and 40 for lane 19.

We set ``FILL_TARGET`` to 43, 2 blocks (1.3 ns) above the last failing value. Each block of
target costs about 0.64 ns of latency. A TX FIFO then holds about 1.3 blocks in steady flow, 2.8
with the reserve and 3.8 just after a south marker round met during the reserve, so a TX FIFO
depth of 6 has room. If the path from ``txb_*`` to the FIFO gains or loses a register, the
6-cycle history and the target must follow it.

A south marker round stops the reads for one round and raises the fill by 20, which the adapter
then deletes in the following gaps.

Fill margin. We measure the margin as the slack of the tightest TX FIFO read. A block written on
clk_core is readable by its slot three tx_clk edges after the first tx_clk edge that follows the
write (two synchronizer flops and the empty register). The time from the write to that first
edge is the read's slack. In blocks of line time (1.5625 a nanosecond) it is the fill that the
adapter could lose before the read underflows. With ``+margin`` the bench times every read
(``tb/fhr_tb_margin.sv``) and prints the smallest slack of three kinds of read:

- relay, once relay pairs have reached the adapter for 100 ns without a pause of 16 cycles,
- idle, while the south lanes run on inserted idles alone (start-up, or the north port down),
- start, in the first 200 ns after a transmit start.

The simulation has ideal clocks and no wire delay, so the slack must cover what the layout adds
to the write pointer's crossing. With the relay stream it must also cover the drift over a
frame longer than any run sends.

.. list-table::
   :header-rows: 1
   :widths: 58 14 14 14

   * - item
     - ns
     - blocks
     - kinds
   * - clk_core at the write pointer, latest, less tx_clk at its synchronizer, earliest, with
       5% OCV (549.5 and 330.4 ps at SS, flat clocks of route-5)
     - 0.263
     - 0.41
     - all
   * - longest Gray pointer path of any bus in route-5's crossing report
     - 0.164
     - 0.26
     - all
   * - setup of the first synchronizer flop (DFFHQNx1 at SS)
     - 0.025
     - 0.04
     - all
   * - tx_clk setup uncertainty, 3% of its period
     - 0.093
     - 0.15
     - all
   * - needed at every read
     - 0.545
     - 0.85
     -
   * - drift at -100 ppm over a 16,376-byte frame, in which no idle can be inserted (the runs
       send at most 10,000 bytes)
     - 0.131
     - 0.21
     - relay
   * - needed with the relay stream
     - 0.676
     - 1.06
     -

The other effects are inside the runs, and ``scripts/rate_margin.sh`` picks the corners that
bring them out. It prints PASS or MISS for each corner and fails on a miss.

- Port offset. At -100 ppm the fill settles at the insert threshold, so those runs last 90 us
  or more, long enough to fall there from the delete threshold. At +100 ppm the adapter deletes
  after every south marker round.
- Marker insertion. When the reserve ends, the first full window can still see the hole as a
  surplus and delete up to 6 idle blocks, so the lowest reads with the relay stream come with
  minimum frames at +100 ppm. The shortest interval, 34 for 180 ns of skew, holds the reserve
  all the time, and 64 switches it every interval. The 10,000-byte frames leave one gap in most
  reserve windows.
- Lane skew. At 477 ns the deskew delivers some rows in bursts, with pauses of up to 7 cycles
  inside a frame, where the adapter cannot insert.
- Stagger gap. The tightest reads fall on the lanes at the end of a row. The phase of the
  12.8 ns row against the core cycle repeats every 512 ns (40 rows), so every run meets the
  worst phase many times.

The slack moves in whole core cycles. Without the idle raise, in the skew and latency runs of
seeds 1 to 3, targets 42 and 43 both left 0.515 ns (0.80 blocks) on inserted idles, 44 left
1.515 ns and 45 left 2.515 ns, while 41 left 0.02 blocks and underflowed in the skew runs. On
inserted idles alone the tightest read comes a core cycle closer to its write than with the
relay stream, so at 43 every corner missed the 0.85 blocks on idle reads (0.80 to 0.83), and
five of them also on the reads after a start (0.69 to 0.84). The target could not simply move.
At 44 the idle slack rose to 2.37 blocks, but the latency run exceeded 80 ns on 3 of 30 seeds
(81.4, 80.8 and 80.1 ns), against at most 79.6 ns at 43.

The adapter therefore raises the insert threshold alone, by one block of line time, once no
relay pair has reached it for 16 cycles (``IDLE_RAISE``, ``IDLE_QUIET``). That moved the reads
on inserted idles and after a start by one core cycle, and left the relay stream and the
latency as they were. With the insert threshold one block under the target the raise no longer
moves the slack in the corners below: without it ppm+100 and latency1 read the same 3.93 blocks
on inserted idles, and with the former threshold as well 0.80 blocks, which is the bad adapter
of ``make rate-margin-selftest``. These are the corners at ``FILL_TARGET`` 43 with the raise
and the north-marker reserve of 30 blocks, as ``scripts/rate_margin.sh`` printed them in
route-19 (``make own-rate-margin`` on 7161f0e), with the smallest slack in blocks for each kind
of read:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - corner (skew run unless named)
     - start
     - idle
     - relay
     - result
   * - +100 ppm, 180 ns, AM_INTERVAL 127
     - 4.16
     - 3.93
     - 5.51
     - PASS
   * - -100 ppm
     - 3.97
     - 3.93
     - 7.42
     - PASS
   * - 477 ns of skew, +100 and -100 ppm
     - 4.00, 4.02
     - 3.93, 3.93
     - 4.73, 6.49
     - PASS
   * - AM_INTERVAL 34, +100 and -100 ppm
     - 3.95, 3.98
     - 3.95, 3.94
     - 21.68, 21.13
     - PASS
   * - AM_INTERVAL 64, +100 and -100 ppm
     - 4.01, 3.98
     - 3.93, 3.93
     - 16.75, 20.53
     - PASS
   * - 64-byte frames back to back, +100 and -100 ppm
     - 4.05, 3.98
     - 3.93, 3.93
     - 7.76, 6.62
     - PASS
   * - 10,000-byte frames back to back, +100 and -100 ppm
     - 3.95, 3.93
     - 3.93, 3.93
     - 7.91, 10.13
     - PASS
   * - 10,000-byte frames, 477 ns of skew, -100 ppm
     - 3.98
     - 3.93
     - 5.83
     - PASS
   * - latency run, seeds 1 to 3
     - 4.01 to 4.14
     - 3.93
     - 6.72 to 9.58
     - PASS (79.6, 77.1 and 76.1 ns)

Every corner passes, including the largest skew that alignment accepts. With the relay stream
the lowest slack is 4.73 blocks against the 1.06 needed, and on inserted idles and after a
start it is 3.93 blocks against 0.85. The relay latency does not depend on the reserve's extra
blocks. The corners do not hold the relay stream's pause every 8 rows at its worst phase
against the south reads: ``+test=one_gap +seed=5``, which does, keeps 1.48 blocks over the run.

North-marker reserve
~~~~~~~~~~~~~~~~~~~~

Removing a north marker round leaves a hole of 20 blocks (12.8 ns) in the relay stream, usually
inside a frame, where no idle may be inserted. The deskew gives the rows left to the next hole
(``agg_rows_to_marker``). From 64 rows before it both table values are raised by 30 blocks, so
the gaps in that window insert idles until F reaches the raised insert threshold of 73, and the
hole then uses the reserve up.

- 64 rows are 1,280 blocks, so any frame of up to about 10,000 bytes leaves a frame boundary
  inside the window, and every boundary is a gap whatever the spacing of the frames (see Rate
  adapter). Frames of more than about 5,000 bytes can leave only one, which must then build
  the whole reserve.
- A gap inserts until F reaches the raised insert threshold or the insertion queue is full.
  The pairs that arrive meanwhile wait in the queue, so one gap inserts at most 16 pairs plus
  one for every cycle without an arriving pair, about 20 pairs (40 blocks) at 0.78 arriving
  pairs a cycle. From the insert threshold the reserve needs 30 blocks and the stagger swing,
  about 18 pairs, which sets the queue at 16 pairs: one gap builds the whole reserve.
- Ahead of the window F lies between the insert threshold of 43 and the deletion level, and
  it swings by about 4 blocks with the stagger phase. At +100 ppm F sits near the top of that
  band, so the gap stops at the raised threshold, often on a peak of the swing. A raise of one
  row alone lets F leave the hole below the normal insert threshold (31 to 37, the lowest value
  in the 300 cycles after the reserve ends, at +100 ppm, with the insert threshold then at
  40), inside a frame that allows no insert, and the TX FIFOs underflow.
- ``HOLE_EXTRA`` (10 blocks) covers that stop and the swing. At +100 ppm F then left the hole
  at 37 to 44 with the insert threshold at 40. At -100 ppm F comes to the window near the
  insert threshold, and one gap takes it to the raised insert threshold. In the five one-gap
  runs of ``make sweep`` (one idle block as the only frame boundary in each window, -100 ppm,
  70.5 ns of skew, 60 holes) F came to the window at 34 to 49, the gap inserted 9 to 17 pairs
  and took F to 74 to 89, and F read 36 to 52 at its lowest after the hole. With a queue of 8
  the same runs underflowed or kept less than 1.06 blocks of slack.
- Fill margin. The lowest relay read within 1.5 us after a hole keeps 2.97 blocks of slack
  against the 1.06 needed in the one-gap runs, and kept 2.49 blocks in the marker-hole runs
  with the insert threshold at 40, in the case of 150 ns of skew at -97 ppm. With
  ``HOLE_EXTRA`` at 6 that case left 0.06 blocks just after a hole. These are the lowest
  values seen in runs, not a bound.
- A frame longer than the window that spans a hole underflows the FIFOs and causes a counted
  restart.
- With ``AM_INTERVAL`` below 64 the reserve is held all the time, and all frames meet a
  marker round.

The marker-hole runs (``+test=holes``) send long frames with short gaps over 8 marker
intervals:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - case
     - TX_RESTARTS, reserve of 20
     - TX_RESTARTS, reserve of 30
     - relay slack (blocks), reserve of 30
   * - 8,995-byte frames one or two idle blocks apart, ``AM_INTERVAL`` 1,061, +100 ppm,
       seed 5
     - 9
     - 0
     - 5.01
   * - the same at -100 ppm, seed 105
     - 9
     - 0
     - 6.28
   * - mixed frames up to 6 kB, zero to two idle blocks apart, ``AM_INTERVAL`` 1,071,
       -94 ppm, 100 ns of skew, seed 3
     - 1
     - 0
     - 6.35
   * - 2,630 to 3,630-byte frames, one or two idle blocks apart, ``AM_INTERVAL`` 1,268,
       -97 ppm, 150 ns of skew, seed 8
     - 8
     - 0
     - 1.95

The joined-frame runs (``+test=joined``) send, from about 75 rows before each north marker
round, nine 1,584-byte frames with no idle block between them, each terminate carrying no data
byte and sharing its pair with the next start. The rest of each interval carries frames of 64
to 1,518 bytes one to three idle blocks apart. Over 8 marker rounds at +100 and -100 ppm, 0 to
180 ns of skew and ``AM_INTERVAL`` 600 to 1,200, TX_RESTARTS reads 0 and every frame is
relayed, and the smallest relay read slack (``+margin``) is 5.16 blocks. So is every frame of a
marker-hole run with frames of up to 9,600 bytes zero to two idle blocks apart
(``AM_INTERVAL`` 705, -90 ppm, 115 ns of skew, seed 4), with 10.27 blocks of relay slack.

Floorplan
---------

All figures here are estimates until the first placement, when it is checked again.
Utilization is measured on the final placement, scan and repair included.

Partition size. The plan sized the partition from estimates, and the first synthesis at
``FIFO_DEPTH`` 4 has since replaced them. The scan share is taken from the first synthesis at
depth 6 (4,381 against 3,931 um2, 11.4%). Scan replacement is counted before the margin of 1.2
for the clock tree and repair, because the first plan that left it out came out 64% full.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - step
     - plan
     - first synthesis
   * - cell area before scan (um2)
     - 3,900
     - 3,658
   * - after scan replacement (um2)
     - 4,300
     - 4,077
   * - times 1.2 for the clock tree and repair (um2)
     - 5,160
     - 4,892
   * - core at 58% (um2)
     - 8,900
     - 8,435
   * - core (um), height set by the west column
     - 111 x 80
     - 105.19 x 80.19
   * - partition outline with 1.08 um margins (um)
     -
     - 107.35 x 82.35

The routed partition of run route-1 held 4,184 um2 of cells, 49.6% of its core, and route-4
held 4,332.4 um2 (51.4%), so the margin of 1.2 was more than the tree and repair took. Route-6
resized the partition to 58%, route-12 widened it for the logic that the mended marker lock,
reset synchronizers and relay added (4,490.4 um2 of cells and taps), and route-15 narrowed it
again after the marker lock's next mend removed about 200 um2 (route-14's final layout held
4,288.7 um2, 55.4% of the route-12 core). The height stays at 80.19 um, which the west column
and the pin edge set, and the core is 92.232 x 80.19 um (7,396.1 um2, 1,708 sites wide). With
its margins the partition is 94.392 x 82.35 um, 12.96 um narrower than the outline above. The
own floorplan check of route-15 reads 4,294.4 um2 of cells and taps in that core, 58.06%, against 57% to 59%.
The die keeps its 259.2 x 389.07 um, and the relay band takes the width that the partition gave
up, because the deskew column follows the partition while the grid stays against the east
edge.

Die height. The west column sets the height.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - height (um)
   * - margins, north and south (2 x 1.08)
     - 2.16
   * - four partitions (4 x 82.35)
     - 329.40
   * - two channels, lanes 0 to 1 and 2 to 3 (2 x 6)
     - 12.00
   * - keep-out with 2.7 um clearance on each side
     - 45.40
   * - total, rounded up to 1,441 rows of 0.27 um
     - 389.07

Die width. With height to width 3:2 the width is 259.2 um on the site grid (4,800 sites of
0.054 um). From west to east:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - width (um)
   * - west margin
     - 1.08
   * - partition column (route-6, route-7)
     - 95.47
   * - deskew channel (write logic, read-ahead queues)
     - 8.00
   * - deskew SRAM column (``fakeram7_256x34``, 8.93 x 42)
     - 8.93
   * - relay band (reorder, relay, distribution)
     - 31.76
   * - grid: four 16.72 um columns, two 14 um channels, 8 um between the pairs
     - 102.88
   * - east margin (readout FIFOs, AXI registers) and core margin
     - 11.08
   * - die width
     - 259.20

The placer spreads the relay logic into the deskew and grid channels beside the relay band.
There is room. The die is 100,800 um2, and after the partitions of route-6 and route-7, the 24 macros and
the keep-out about 40,000 um2 remain for the top's own cells, which are about
2,900 um2 before scan. The top is placed at a density of 0.60 and the partition at 0.66.

Placement:

- The partitions stand against the west core edge in lane order from north to south, lanes 0
  and 1 above the keep-out and lanes 2 and 3 below it. The channels between them are planned at
  6 um, against 12 um allowed. After snapping to the rows the own floorplan check of route-6 and route-7
  reads 6.21 um between lanes 0 and 1 and 5.92 um between lanes 2 and 3. The gap that holds
  the keep-out is not a channel between partitions.
- The keep-out is 30 um wide and 40 um high, centred on the mid-height of the west edge. It
  holds no rows, cells, signal wires or straps, and carries a blockage on all routing and cut
  layers. Rows that cross its height start again 1 um east of it.
- Each deskew pair stands east of its own partition, centred on it, the two macros stacked in
  R0 with their pins to the west, facing the partition. A pair is 84 um high against the
  partition's 82.35 um, so 4.35 um remain between the pairs of lanes 0 and 1 and of lanes 2
  and 3.
- The grid is one column of four ``fakeram_256x128`` per antenna, 4 x 84 um with 3 um gaps
  (345 um), centred in height. Antennas 0 and 2 are mirrored (MY) so that their pins face east
  into the 14 um channel they share with antennas 1 and 3 (R0). Each channel holds the grid
  write and read-and-clear logic of its two antennas. Macros keep a 2 um halo.
- West pins: each lane port is level with the partition pin it feeds. ``tx_clk`` and
  ``tx_rst_n`` enter just south of the keep-out, so the tx_clk root stands east of it, at the
  middle of the lane column.
- North pins: clocks, resets, register port and scan ports, east of the lane column.
- East pins: the AXI4-Stream ports in antenna order from north to south, each in its own
  quarter of the edge beside its readout.

The top routes over the SRAMs on M5 to M7, since their obstructions stop at M4. The reorder
crossing and the grid write buses are the two loads on the central tracks. We keep them on
different layers and check the congestion map at the first placement.

Power
-----

Both levels have M1 and M2 rails and M5 and M6 straps at a 5.4 um pitch, and the partition's
supply pins are its M6 straps. The top adds M7 straps at 10.8 um, which join its own grid and
the partitions' M6 pins to an M8 and M9 mesh at 21.6 um over the whole block. The SRAMs' M4
supply pins are joined by the M5 straps that cross them. The keep-out has no straps.

The top's rows end at the grid SRAMs' 2 um row halos, so near a halo their rails are fed only by
the M5 straps between that end and the rows' other end. In the channel between the antenna 0
and 1 columns, whose rows span 10 um, the regular pitch puts a single pair at the middle, so a
rail end lies up to 5.3 um from its strap, twice the 2.7 um of a rail between two pairs; that
channel is where the tree's upper clock buffers stand. The top's grid therefore adds a pair of
M5 straps of the same width and spacing halfway between each row end at a halo and the nearest
regular pair wherever that gap is over 2.7 um: two pairs in that channel and one at the west
end of the rows east of the grid, each over the whole core height. On route-21's tree-stage
placement, the flow's own drop estimate (``make top-ir-estimate``: analyze_power_grid at the
slow corner with the clock network's power alone, which is not the sign-off figure) reads the
channel's worst drop as VDD 4.18 mV and VSS 3.97 mV with the added pairs, against 8.98 mV and
7.61 mV with them deleted, which were the top's worst. With them, the top's worst in that
estimate is a cluster of gated FIFO clock buffers in the channel between the antenna 2 and 3
columns (VDD 5.26 mV, VSS 5.54 mV), which the added pairs do not reach. The top's sign-off run
on route-21 with the added pairs, signoff-52, reads VDD 1.00% (6.98 mV) at a clock leaf buffer
at (100.818, 112.05) and VSS 1.05% (7.34 mV) at (100.845, 80.46), west of the grid SRAM
columns, against the top's 1.5% share.

Static IR drop is at most 3% per rail in total. Because the drops of the two levels add, it is
split as 1.5% inside a partition and 1.5% in the top. The analysis counts 2.0 mW for each
256x128 and 0.8 mW for each 256x34 macro, 38.4 mW in all, and the workload run gives the
activity for the cells. The SRAM figures are estimates.

Test
----

The flow inserts the scan chains. After global placement an odb script replaces each
``DFFHQNx1`` to ``x3`` with the ``SDFH`` flop of the same drive and threshold and stitches the
chains, one clock domain per chain and none across domains. The lanes' clk_core chains pass
through a tenth of the top's clk_core flops on each side, since the lanes' scan pins stand far
from the north scan ports, and the flops nearest the ports end each clk_core chain. The reset
synchronizer flops stay out of the chains. With ``scan_mode`` high all reset synchronizers
pass their raw reset through and all clock gates are enabled.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - chains
     - level
     - clock
   * - 0 to 3
     - lane N
     - rx_clkN
   * - 4 to 7
     - top flops, lane N, top flops
     - clk_core
   * - 8 to 11
     - lane N
     - tx_clk
   * - 12
     - top
     - clk_core
   * - 13
     - top
     - clk_smp
   * - 14
     - top
     - clk_reg
   * - 15
     - top
     - tx_clk

The RTL ties all ``scan_out`` ports low. The project's shift simulation checks all chains. After
stitching, each ``scan_out`` follows the last flop of its chain, so in functional operation it
carries no defined value and may stay unknown in a four-state simulation until that flop is
written. It has a meaning in shift mode only.
SLVT cells are at most 32% of all cells.

Verification
------------

The specification and the reference model were written from the plan alongside the RTL, and
the specification took in what each unit decided. The top-level testbench is self-checking and
written from the specification and the interface description by a different author from the
RTL. The partition is tested where it stands, by the top's bench.

Bench runs
~~~~~~~~~~

The benches drive the block at its ports only. A north transmitter builds, encodes, scrambles
and distributes frames onto the 20 lanes with markers and BIP3, a south receiver model locks,
deskews and descrambles the south port and compares every frame with its expected rewrite, an
AXI sink per antenna checks every packet against a grid model, and a register host runs the
handshake. Every frame carries a serial number, so a lost, repeated or cut frame is an error
unless the bench disturbed the link on purpose. Every clock starts at a random phase, drawn
from the run's seed (1 unless given). ``AM_INTERVAL`` is 127 unless a run sets it.

The main bench (``barbuda_fhr_tb``) has these runs:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it does
   * - ``workload``
     - line-rate traffic with local sections, random ``tready`` and 2% bad FCS. The four PERF
       counters are stopped with ``PERF_CONTROL`` and read at the end for the capacity
       figures, and a stopped counter must hold still. The run also gives the activity for
       power
   * - ``latency``
     - 240 light frames with gaps of 1 to 23 idles, ``AM_INTERVAL`` 511, no skew, each start
       block 7 lane positions after the last, so all 20 positions are met
   * - ``skew``
     - 180 ns of lane skew with slot rotation, +100 ppm (seed 1) and -100 ppm (seed 2), 210
       frames each
   * - ``resets``
     - the first register access after ``core_rst_n`` with and without ``scan_mode``, which
       must save exactly two clk_reg edges, then each reset alone at its minimum length in
       traffic with an access in the first clk_reg cycle after it, then ``core_rst_n`` alone
       three times with the receive resets held high, around a marker round of the PCS lane
       that the run sends 58 ns ahead of the other 19. Released 10 ns before that lane's round,
       the port must be aligned 700 ns after it. Asserted just after its marker and released
       before the other markers, the round is incomplete. ``REALIGNS`` must read 0 a round
       later every time. Then all resets together, each followed by recovery to checked
       traffic. ``AM_INTERVAL`` must read its written value
       after ``core_rst_n`` alone and 16,383 after all resets together
   * - ``registers``
     - reset values, masks, read-only and unmapped addresses, counters and their clearing,
       table and MAC changes seen on the relay, writes to ``AM_INTERVAL`` and ``WIN_CLOSE``
       in traffic that must be ignored, and the reference model's directed case
   * - ``relock``
     - 180 ns skew, a one-bit slip on one lane in traffic, then that lane's partition reset
       with its first marker spoiled so that it locks one interval late. Then the deskew
       cases of the Murphi counterexamples, review case R3, and marker lock on one lane:
       three bad markers keep the lock, four lose it, and a bad marker after the first good
       one drops the candidate. Last, three bad markers in a row on all 20 lanes at once, which
       must leave every lane locked, the port aligned and every frame whole
   * - ``txstart``
     - ``tx_rst_n`` alone four times in traffic at random phases
   * - ``grid``
     - four symbols: zeros after reset, partial and full grids, a muted antenna, ``tready``
       held low from element 400 across the strobe (R11), a late section and a bad section
       across the window close (R8), ``core_rst_n`` while an antenna waits at element 600
       (R10), after which ``WIN_CLOSE`` must still read 500
   * - ``handshake +slot``
     - first the core held in reset with its clock stopped for most of a slot, after which the
       packets after strobes 14 and 15 must start within 40 clk_smp cycles of them, which
       checks the length of every symbol up to the first of the next slot. Then, with the
       link held in reset, ``core_rst_n`` swept over a register write in 3 ns steps and
       ``reg_rst_n`` in clk_reg steps, ``smp_rst_n`` during an access, ``smp_rst_n`` and
       ``core_rst_n`` during a readout at two phases of a word
   * - ``markers +bip``
     - BIP errors injected on four PCS lanes (1 to 4 each) and counted per lane in
       ``BIP_ERRORS``, frames with a bad FCS and frames closed early by an error or idle
       block with their terminate in either half of a lane pair, local sections at every
       even PRB offset of the relay word, and frames cut by a reset of partitions 0 and 3.
       Then 300 frames of up to 50 PRBs, of which at least 10 must span a north marker and
       10 meet a south marker round, with no transmit restart
   * - ``interval +frames``
     - ``AM_INTERVAL`` 520, with marker lock on every slot one interval after the candidate
       markers past a marker of another lane, the traffic of ``bip``, a frame cut on
       partition 1 and at least 4 south marker rounds. At least 50 start blocks of frames that
       meet no marker round in that traffic are timed, and none may exceed the 80 ns relay
       latency plus 8 ns for a start block that waits behind inserted idles in the adapter's queue. Then 22 runt frames of 0 to 63 bytes
       against their expected bytes and counters, a frame closed by an idle block whose 29
       later blocks must leave as error blocks, frames of 17,004 and 17,007 bytes, and
       sections that run past PRB 105 or start beyond it

Without its second plusarg each of the last three runs does only its own part. The ``long``
run sends frames of 16,600 to 17,003 bytes whose terminate block holds 0 to 3 bytes, every
other one with a bad FCS. The ``slip`` run has the skew and rate offset of ``skew``. In
traffic, one PCS lane drops one data block and another sends one twice, each keeping block
lock. After each, ``STATUS[0]`` must read low, with ``REALIGNS`` one higher, within 400 ns of
that lane's next marker leaving the north model, and high again within one marker interval
plus the skew plus 400 ns, with no further count. A marker with three bit errors in three
code bytes must then keep alignment and marker lock. The 400 ns cover the marker's 66 bits,
the partition, the deskew, the status synchronizer and one register read. Neither run is in
the sign-off configuration. Both are run with ``make bench-run TEST=NAME`` and by ``make
sweep``, which also runs ``slip`` at ``AM_INTERVAL`` 60, 127 and 200 with three seeds.

The ``bad_marker`` run replaces in traffic the marker of one PCS lane by an idle block, that of
another lane by a data block of random bytes, and three markers in a row of a third lane by
idle blocks. ``STATUS[0]`` must stay high, ``AM_LOCK`` set and ``REALIGNS`` at 0, and every
frame must arrive whole. ``BIP_ERRORS`` of the lane must count one at the next marker when the
block's BIP-8 differs from that of the marker it replaced. Four idle blocks in a row on a
fourth lane must then drop its marker lock and count one realignment. ``make sweep`` runs it at
``AM_INTERVAL`` 60, 127 and 250, and it is not in the sign-off configuration.

The ``repeat_lanes`` run sends one data block twice on each of the 20 PCS lanes in turn, so
that every receive slot of every partition has to find a repeat on its own. Each repeat is
judged as in the ``slip`` run. ``make sweep`` runs it at ``AM_INTERVAL`` 60 with 180 ns of skew,
at +100 and -100 ppm. It takes about 100 us of simulated time, which is too long for the
sign-off configuration.

Three short runs cover frames that start and end within a few pairs. ``make sweep`` runs them
with seeds 1 and 2, and none is in the sign-off configuration.

- ``runts`` sends plain and VLAN frames of 8 to 64 bytes and eCPRI IQ frames with a forwarded
  eAxC ID from 24 bytes (28 with VLAN) to 64, each length with its start block on an even and
  on an odd PCS lane. Every byte that leaves is compared, including the inverted FCS and the
  error block, and ``FRAMES`` and ``FCS_ERRORS`` must count each frame once.
- ``frames_local`` sends 40 local frames, each followed after 0 to 4 idles by a frame whose
  start block is first in its pair and followed there by an idle, an error block or a
  terminate with 0 to 7 bytes. ``FRAMES_LOCAL`` must count exactly 40, and ``FRAMES``,
  ``FRAMES_CUT`` and ``FCS_ERRORS`` their exact numbers.
- ``short_frames`` sends 80 frames of a start block, one data block and a terminate with 0 to
  7 bytes, one or two idles apart. ``FRAMES`` and ``FCS_ERRORS`` must both count 80.

Three more runs cover the rewrite, the runt FCS and the payload end. None is in the sign-off
configuration.

- ``mac_writes`` relays frames of 64 to 200 bytes, one idle apart, while the host makes 300
  writes of new values to random MAC registers at random times. Every frame must leave with a
  good FCS over the bytes sent, and each MAC field must hold a value that was written to its
  register whole. ``make sweep`` runs it with seeds 1 and 2.
- ``short_runts`` sends 400 runts of 8 to 11 bytes, each a start block on an even PCS lane,
  data block 0 and a terminate with 0 to 3 bytes, one to three idles apart, with 50 to 180 ns
  of lane skew. Data block 0 must carry the inverted FCS of the rewritten frame and the
  terminate must leave as an error block. The reorder leaves a gap after the start pair only at
  some skews, so ``make sweep`` runs seeds 1, 2, 4 and 5, which draw such skews.
- ``padding`` gives each antenna a local frame with three PRBs at PRB 0, then eCPRI IQ messages
  for the same eAxC ID with payload sizes of 4 to 14 bytes padded with zeros to 64 bytes, and
  one-PRB sections followed by a zero header that starts 0 to 6 bytes before the payload end.
  Nothing past a payload end may be written. A second window sends the 8-byte payload cut to 20
  to 63 bytes, which must mute nothing. ``make sweep`` runs it with seeds 1 and 2.

Results
~~~~~~~

The main bench's results below are from the bench check of signoff-11, which ran its eleven
runs under Verilator on the RTL of route-6 in 33.6 s of wall time together. That check leaves
the second bench to coverage and mutants, so its runs are from bench-3 on the frozen RTL, where
we ran them ourselves with the build of ``make bench-run``, and again under the sign-off
command's coverage check. The ``long`` run is from bench-4, after the fixes of route-3.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - run
     - result
     - simulated time
   * - ``workload``
     - pass, 524 frames, 182 local, 5,642 PRBs
     - 48 us
   * - ``latency``
     - pass; on the present RTL (rtl-20), ``relay_latency_ps`` 79,648 and
       ``marker_round_latency_ps`` 95,403
     - 23 us
   * - ``skew`` (seeds 1 and 2)
     - pass, skew 180,703 and 183,004 ps, 0 FCS errors, 0 overflows, 210 frames each
     - 20 us each
   * - ``resets``
     - pass, first access 119.0 ns after ``core_rst_n``, 79.0 ns in scan mode
     - 59 us
   * - ``registers``
     - pass, 12 frames of the directed case checked
     - 58 us
   * - ``relock``
     - pass
     - 107 us
   * - ``txstart``
     - pass
     - 30 us
   * - ``grid``
     - pass, 1 section late, 2 symbols muted, 0 writes dropped
     - 118 us
   * - ``handshake``
     - pass
     - 82 us
   * - ``markers``
     - pass, 300 frames checked, 14 across a north marker, 13 meeting a south round
     - 29 us
   * - ``bip`` (second bench)
     - pass, 10 BIP errors counted, 40 bad and 40 closed frames, 2 frames cut
     - 65 us
   * - ``interval`` (second bench)
     - pass, 7 south marker rounds at 700 rows
     - 68 us
   * - ``frames`` (second bench)
     - pass, 22 runt frames, frames of 17,004 and 17,007 bytes
     - 43 us
   * - ``slot`` (second bench)
     - pass, both packets start 7 clk_smp cycles after their strobes
     - 542 us
   * - ``long`` (second bench)
     - pass in ``make sweep`` (bench-4). Failed in bench-3 on 3 of the 4 good frames
     - not recorded

The ``markers`` run passes. It failed in bench-1 because the south receiver model took block
lock at a false offset on the unscrambled idles before the start, relocked lane by lane once
scrambled data began and then aligned on markers of two rounds, which is case R3 inside the
model. The model now counts a marker only on a lane with marker lock, drops markers older than
the largest accepted skew, refuses a wider set and realigns on a lost lock. In signoff-11 the
model aligned once, on the transmit start, and refused no marker set.

The workload run stops the four PERF counters, reads them and checks that they hold still
while the link keeps relaying idles. In signoff-11 it read 28,378 for ``PERF_PAIR_WAIT``,
56,756 for ``PERF_PAIR_BLOCKS``, 11,422 for ``PERF_PRB_WAIT`` and 5,711 for ``PERF_PRB_TAKEN``,
as in bench-3. At the ports the same run saw 1,550.1 blocks per 1,000 cycles (bench-3 also
gave 415.9 PRBs), which the line rate bounds.

In bench-3 the ``long`` run failed with 9 errors. A good frame over 16,376 bytes whose
terminate block holds under 4 bytes and comes first in a lane pair left with an inverted FCS and
an error block, and counted in ``FCS_ERRORS``. The frame block index saturates at 2,047, and
the runt test incremented the last data index, which then wrapped to 0, so the frame was taken
for a runt. Route-3 changed the runt test to compare the last data index against 7, and the run
has passed since in ``make sweep`` (bench-4).

We repeated two runs by hand in bench-3 with other settings. The ``latency`` run gives
``relay_latency_ps`` 77,130 with seed 2 and 78,743 with seed 3. The ``skew`` run (seed 1,
+100 ppm) failed at ``AM_INTERVAL`` 128 and 150, where the south port fell back to the idle
pattern and frames were lost. Route-3 found the cause. An idle adapter window that closed as
the marker reserve fell left a stale excess, which deleted 8 idles, underflowed a transmit FIFO
and restarted the transmit path, and the skew run failed the same way at 129, 145, 149 to 151
and 170. A full window with no surplus now clears the excess. ``make sweep``, in CI since
bench-4, runs the skew run at 20 marker intervals from 90 to 511 with seeds 1 to 3 and the
``long`` run, and all 61 runs passed.

The runs in the sign-off configuration do not cover:

- a start from a random state, which is left to gate-level simulation and ``make reset-sweep``
- every clk_smp phase of a readout word (two are met)
- the scan chains, which the flow stitches and the project's shift simulation checks
- a saturated counter read at the top (``IDLES_INSERTED`` passes 65,535 in the ``relock``
  run, but no run reads it there), and a counter cleared in the cycle of its event
- a grid write dropped after its buffer swapped (``WRITES_DROPPED`` stays at 0 in the
  ``grid`` run), which only the extract unit testbench shows
- in the transmit path, the saturation of the measured excess fill and a start block in the
  second half of a pair while the path waits after a restart
- frames over 16,376 bytes whose terminate block holds under 4 bytes, which only the ``long``
  run sends, and 180 ns of skew at intervals other than 127, which ``make sweep`` runs

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 10 38 14 12

   * - figure
     - run
     - meaning
     - bound
     - signoff-11
   * - ``relay_blocks_per_kcycle``
     - workload
     - blocks leaving the reorder per 1,000 core cycles, counted over the cycles, while the
       port is aligned, in which the next two lanes' blocks both wait in the read-ahead queues
       (1,000 x PERF_PAIR_BLOCKS / PERF_PAIR_WAIT)
     - at least 2,000
     - 2,000.0
   * - ``prb_per_kcycle``
     - workload
     - PRBs decompressed per 1,000 core cycles, counted over the cycles in which a PRB waits
       at the decompressor input, including the cycles that the PRB then spends in the
       decompressor (1,000 x PERF_PRB_TAKEN / PERF_PRB_WAIT)
     - at least 500
     - 500.0
   * - ``end_to_end_blocks_per_kcycle``
     - workload
     - blocks at the south pins per 1,000 core cycles over the traffic phase
     - reported
     - 1,550.1
   * - ``line_rate_blocks_per_kcycle``
     - workload
     - the line rate at the applied clocks
     - reported
     - 1,562.6
   * - ``relay_latency_ps``
     - latency
     - worst start-block latency over all lane positions, after insertions and deletions,
       no marker round met
     - at most 80,000
     - 79,648 (rtl-20)
   * - ``marker_round_latency_ps``
     - latency
     - worst start-block latency of the frames that met a marker round
     - reported
     - 95,403 (rtl-20)
   * - ``skew_lane_skew_ps``, ``skew_port_offset_ppm``
     - skew
     - the skew and port offset applied
     - at least 180,000 and 100
     - 180,703 (seed 1), 183,004 (seed 2), 100
   * - ``skew_fcs_errors``, ``skew_fifo_overflows``
     - skew
     - FCS errors at the south receiver model, FIFO overflows anywhere
     - 0
     - 0 and 0
   * - ``skew_frames``
     - skew
     - frames relayed and checked
     - at least 200
     - 210

The ports cannot show the two capacities, because the north port never delivers more than
1,562 blocks or 446 PRBs per 1,000 cycles. The four throughput counters in the register map
count the waiting cycles and the work done in them. Both capacities sit exactly at their
bounds, because the reorder takes two blocks a cycle and the decompressor one PRB every two
cycles. A frame counts as having met a marker round when a north marker round falls from
1 us before its start block to 66 rows after it, or a south marker round from 1 us before it
to its departure. In rtl-20, 118 frames of the latency run met no marker round and 122 met
one.

Model checking
~~~~~~~~~~~~~~

The lane alignment and the deskew and reorder order were model-checked in Murphi before their
RTL was written. ``make model`` builds both models with rumur, compiles them with ``-O2
-mcx16`` and fails on an error or on a run longer than 300 s. It runs outside CI.

.. list-table::
   :header-rows: 1
   :widths: 18 52 14 16

   * - model
     - size
     - states
     - result
   * - ``fhr_align.m``
     - 3 lanes, a marker every 6 data blocks, skew up to 2 blocks, 3 buffer words per lane,
       window of 3 block times, lock loss, relock, a missed first marker, one slipped block
       per lane
     - 2,133,120
     - no error, both liveness properties hold (29 s)
   * - ``fhr_reorder.m``
     - 4 lanes in 2 pairs (all three placements), 3 SRAM words per lane, 3 queue entries per
       pair, skew up to 2 blocks, at most 2 writes back to back
     - 478,704
     - no error (13 s)

``fhr_align.m`` models the messages. Each lane has its lock state, a one-block channel for the
RX FIFO and arbiter and a status message for the synchronised marker lock, and the aligner
waits for lock, arms and aligns. It checks that alignment is taken on one marker set, that
rows are read only when every lane is recorded and seen locked, that each row holds the same
block index on all lanes, in order, and that a slipped block is caught at that lane's next
marker. From any state alignment is reached again (liveness). A block from a lane not seen
locked, and a lock change that repeats the state already seen, are errors.

``fhr_reorder.m`` is a cycle model, one rule a core cycle. Each pair has its SRAM words with an
ownership bit, pointers and fill per lane, the read cursor, the read-data register, the
write-through register and the read-ahead queue. It checks lane order and row data, no write
to an owned word and no read of an unowned one, no overflow, at most one queue write per pair a
cycle, and that the reorder never waits more than 3 cycles once both of its blocks have been
written into the top.

``fhr_align.m`` leaves out the block contents (a block is its index modulo two marker sets),
the BIP, more than one slip per lane per alignment, repeated blocks, and any rate difference
between lanes, since all lanes come from one transmitter. ``fhr_reorder.m`` starts aligned and
leaves out markers, restarts and pairs of more than two lanes.

What the models decided:

- Alignment cannot be judged by marker counts alone, because a lane that records marker k+1
  while the others record k looks healthy for ever. The first recorded marker opens an
  acquisition window counted in core cycles, and if the last lane has not recorded within it,
  recording starts again on the next set. A window of 5 block times in the model let a second
  set in. 3 passes.
- A window counted by one lane's own buffer fill is not enough.
- The partition's status synchronizer and RX FIFO must deliver within one block time (12.8 ns).
  We take this as an assumption on the partition, whose latency is a few cycles.
- Each lane checks that its markers come every ``cfg_am_interval`` blocks after the recorded
  one. Without that check a slipped block is read out misaligned.
- A read-ahead queue of one entry deadlocks when lanes 2k and 2k+1 share a pair. Two entries
  let the reorder wait 4 cycles, three entries 3, and more give no better bound. The RTL uses
  one round's share plus one, 6 entries.
- The buffer must hold the skew plus the rows between the slowest lane and the reorder.
- Write-through may not enter the queue in a cycle in which a read returns. Without that rule
  the model overflowed the queue.
- Write-through does not change the worst-case wait. It saves two cycles of latency and one
  port access when a lane is at its read point.

Each counterexample is a bench case:

.. list-table::
   :header-rows: 1
   :widths: 40 44 16

   * - counterexample
     - bench case
     - run
   * - stale status at arming
     - 180 ns skew, one lane loses lock as the last lane gains it. No alignment on mixed sets,
       then good frames
     - ``relock``
   * - dead lanes inside the window
     - two lanes lose lock right after the first markers are recorded. No alignment until all
       relock
     - ``relock``
   * - lanes that record and then deliver nothing
     - one partition delivers nothing for longer than the window while keeping lock. The
       window restarts
     - ``relock``
   * - slip without lock loss
     - one block of one lane dropped, then one repeated on another. ``realign`` at that lane's
       next marker, FCS errors only between the slip and that marker
     - ``slip``
   * - two lanes of one step in one pair behind a write burst
     - lanes 0 and 1 of one partition a few blocks behind the rest. Order kept, one pair a
       cycle whenever both blocks wait
     - ``skew``
   * - write-through in the cycle a read returns
     - random traffic with skew, order and data checked
     - ``skew``
   * - review case R3, and a first marker one interval late
     - realignment, then good frames
     - ``relock``

Reference model
~~~~~~~~~~~~~~~

``model/fhr_model.py`` models the relay (64b/66b encoding, scrambling, rewrite, FCS
regeneration, bad-FCS handling), CRC-32 and the decompression into the grid, in the Python
standard library only. It writes a directed case into ``tests/cases``: register writes,
twelve north frames (with and without VLAN, matching, shadowed, invalid and missing table
entries, local sections on all four antennas with several sections per frame and saturating
exponents, two non-eCPRI frames and one bad FCS), the expected south frames, the expected grid
and the expected counters. The case is meant for the ``registers`` run. Its formats are
described beside the files.

``python3 model/fhr_model.py --check`` recomputes the vectors and fails when the committed
ones differ. Its self-tests cover the CRC-32 check value, the scrambler impulse response,
decompression saturation and the block-level relay against the byte-level one. The model
leaves out the timing window, dropped writes, muting, cut frames and rate adaptation.

Unit testbenches
~~~~~~~~~~~~~~~~

Each unit has a smoke testbench of its own in ``tests/unit``, run under Verilator by its
author. They do not replace the top-level bench, which must cover what they leave out. The
results below are as their authors reported them. Of these we ran only ``fhr_deskew_tb``
again, which passed (5 alignments, 3 realigns, latency from ``rxb_valid`` to ``agg_valid`` 3 to
155 cycles).

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - testbench
     - covers
     - leaves to the top-level bench
   * - ``fhr_lane_tb``
     - block and marker lock from random offsets, lane ids, a BIP fault, marker lock loss and
       return, a dropped block that moves the mark with the marker, a repeated block that
       leaves the block after the late marker unmarked, transmit
       order, markers, BIP3, stagger, underflow, ``tx_rst_n`` and ``rx_rst_n`` alone in
       traffic
     - ``core_rst_n`` in traffic, resets at their minimum from a random state, block lock
       loss from bad headers, other lane indexes, scan mode
   * - ``fhr_async_fifo_tb``
     - random traffic at depths 4 to 8, both clock ratios, each reset alone
     -
   * - ``fhr_deskew_tb``
     - 20 lanes placed at random on four streams with up to 180 ns of skew: every pair's lane,
       row and step, a stalled partition in the first acquisition, lock loss and relock, a
       slipped and a repeated block, reset, the 3-cycle write-through, one pair a cycle when
       both blocks wait
     - the counterexample cases of the Murphi models, with real partitions
   * - ``fhr_relay_tb``
     - frames with and without VLAN, matching and local or not, 1 to 4 sections, bad FCS,
       cuts by an error block and by realignment, every output byte, the start latency of 7
       cycles plus any wait of a start pair for its next pair, ``lx_*``, events
     - runt frames, frames over 16,376 bytes, table changes during a frame, reset in
       traffic, ``realign`` while ``aligned`` stays high
   * - ``fhr_txpath_tb``
     - start, idles only, 100 ppm both ways, long frames, north silence, ``core_rst_n`` at
       4 and 64 ns, ``tx_rst_n`` at random phases from 2 to 40 cycles, one underflow
       restart, frames joined with no idle block between them, against 20 modelled lanes
     - the real transmit slots, BIP and marker contents
   * - ``fhr_extract_tb``
     - twelve symbols against a reference grid: saturation, PRB limits, late sections, muting,
       ``tready`` stalls and the hold rule, a section across the strobe, an overrun, a bad
       frame whose mute request comes in the cycle after its swap, each reset alone and
       together
     - a bad frame whose mute request comes two or more cycles after its swap, ``WIN_CLOSE``
       below 42, resets below the specified lengths
   * - ``fhr_regs_tb``
     - reset values, the reference model's register writes, counters and saturation, an
       event in every cycle across a clear (the write's read data and the count it leaves
       together hold every event), each reset during an access, an access in the first cycle
       after each reset, static configuration written and reset with its consumers held and
       running
     - gate-level clock gates, resets at their exact minimum

Two faults survive the extract testbench: the window opening one clk_smp cycle late, and a
strobe toggle that is never cleared, which shows only as X in a four-state simulation. The
``grid`` and ``resets`` runs must catch them, and the four-state simulation after reset is the
place for the second. The transmit control waits for the synchronised start to fall before it
releases the lanes, although its 8-cycle hold already covers that round trip at the planned
clock rates. The wait is kept as a guard for other clock ratios and is a likely surviving
mutant.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Sign-off runs the main bench on the RTL and, in its gatesim check, on the netlists. Coverage
and mutants use both benches. A surviving mutant gets a better test, not a waiver.

Run coverage-1 measured the following, with three branch arms that no input at the ports can
reach excluded in the sign-off configurations, each with its reason:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - level
     - lines
     - branches
   * - barbuda_fhr
     - 99.89% (1,844 of 1,846)
     - 99.63% (810 of 813)
   * - fhr_lane
     - 100% (283 of 283)
     - 100% (107 of 107)

By the main bench alone the top reads 99.7% of lines and 99.0% of branches, which is what
binds at a release.

With both benches the mutant check catches 27 of 30 mutants over all modules and 17 of 20 in
control logic (bench-2, and again in coverage-1), against bars of 26 and 14. Note that the
second bench does not count at a release. By the main bench alone the first figure read 24 of
30 (80%) in bench-2, below its bar, and it has not been measured since.
