Interface
=========

This is what barbuda-fhr shows at its ports and registers. The north port's four lanes enter on
``rx_data0`` to ``rx_data3``, the south port's leave on ``tx_data0`` to ``tx_data3``, the host
reaches the registers through a request and acknowledge port on clk_reg, and each antenna's
symbols leave on its own AXI4-Stream output on clk_smp. Clock frequencies, port budgets and the
floorplan are in the integration notes.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 14 40

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1000 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset
   * - ``rx_clk0`` to ``rx_clk3``
     - in
     - 1
     -
     - recovered clock of north lane N, 322.27 MHz
   * - ``rx_rst0_n`` to ``rx_rst3_n``
     - in
     - 1
     - async
     - receive reset of lane N
   * - ``rx_data0`` to ``rx_data3``
     - in
     - 80
     - rx_clkN
     - north lane N, bit 0 first in time
   * - ``tx_clk``
     - in
     - 1
     -
     - transmit clock of the south lanes, 322.27 MHz
   * - ``tx_rst_n``
     - in
     - 1
     - async
     - transmit reset
   * - ``tx_data0`` to ``tx_data3``
     - out
     - 80
     - tx_clk
     - south lane N, bit 0 first in time
   * - ``clk_smp``
     - in
     - 1
     -
     - sample clock, 245.76 MHz
   * - ``smp_rst_n``
     - in
     - 1
     - async
     - sample-side reset
   * - ``clk_reg``
     - in
     - 1
     -
     - register port clock, 50 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset
   * - ``reg_req``
     - in
     - 1
     - clk_reg
     - request
   * - ``reg_we``
     - in
     - 1
     - clk_reg
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - clk_reg
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - clk_reg
     - write data
   * - ``reg_ack``
     - out
     - 1
     - clk_reg
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - clk_reg
     - data of the last completed access, loaded as ``reg_ack`` rises
   * - ``m_axisA_tdata`` (A = 0 to 3)
     - out
     - 32
     - clk_smp
     - grid element of antenna A, ``{Q[15:0], I[15:0]}``
   * - ``m_axisA_tvalid``
     - out
     - 1
     - clk_smp
     - beat valid
   * - ``m_axisA_tlast``
     - out
     - 1
     - clk_smp
     - last element of a symbol
   * - ``m_axisA_tready``
     - in
     - 1
     - clk_smp
     - the iFFT takes the beat
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode: resets from the pins, clock gates on. Held at 0 in operation
   * - ``scan_en``
     - in
     - 1
     - static
     - shift enable. Held at 0 in operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - per chain
     - scan chains 0 to 15

Scan chains, one clock domain each:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - chain
     - level
     - clock
   * - 0 to 3
     - ``u_lane0`` to ``u_lane3``
     - rx_clkN
   * - 4 to 7
     - top, then ``u_lane0`` to ``u_lane3``, then top
     - clk_core
   * - 8 to 11
     - ``u_lane0`` to ``u_lane3``
     - tx_clk
   * - 12, 13, 14, 15
     - top
     - clk_core, clk_smp, clk_reg, tx_clk

Partition ports
---------------

``fhr_lane`` has one parameter, ``FIFO_DEPTH`` (default 4), the depth of each receive FIFO. The
transmit FIFOs have six entries.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - port
     - dir
     - width
     - clock
     - function
   * - ``rx_clk``
     - in
     - 1
     -
     - recovered lane clock (west)
   * - ``rx_rst_n``
     - in
     - 1
     - async
     - receive reset, synchronised inside
   * - ``rx_data``
     - in
     - 80
     - rx_clk
     - north lane
   * - ``tx_data``
     - out
     - 80
     - tx_clk
     - south lane. Zero while ``tx_rst_n`` is low and for one edge after it
   * - ``clk_core``
     - in
     - 1
     -
     - core clock (east)
   * - ``core_rst_n``
     - in
     - 1
     - clk_core
     - synchronous core reset from the top's pipeline
   * - ``tx_clk``
     - in
     - 1
     -
     - transmit clock
   * - ``tx_rst_n``
     - in
     - 1
     - tx_clk
     - transmit reset, asserted at once and released on a tx_clk edge, the same edge in all
       four partitions
   * - ``rxb_data``
     - out
     - 66
     - clk_core
     - received block
   * - ``rxb_lane``
     - out
     - 5
     - clk_core
     - logical PCS lane of the block, 0 to 19
   * - ``rxb_mark``
     - out
     - 1
     - clk_core
     - first block after a removed marker on this lane, except after this lane's own marker
       one block past a failing marker at the expected position
   * - ``rxb_valid``
     - out
     - 1
     - clk_core
     - block valid, at most one a cycle, always taken
   * - ``txb_data``
     - in
     - 66
     - clk_core
     - block to send, scrambled
   * - ``txb_slot``
     - in
     - 3
     - clk_core
     - slot 0 to 4
   * - ``txb_valid``
     - in
     - 1
     - clk_core
     - write the block into the slot's TX FIFO
   * - ``txb_level``
     - out
     - 20
     - clk_core
     - core-side fill of slot s's TX FIFO in ``[4s+3:4s]``
   * - ``txb_ready``
     - out
     - 1
     - clk_core
     - TX FIFOs usable (transmit side out of reset, seen on clk_core)
   * - ``txb_start``
     - in
     - 1
     - tx_clk
     - start reading, same edge in all four partitions
   * - ``txs_underflow``
     - out
     - 1
     - tx_clk
     - registered pulse: a started slot found its FIFO empty
   * - ``rxs_block_lock``
     - out
     - 5
     - clk_core
     - block lock per slot
   * - ``rxs_am_lock``
     - out
     - 5
     - clk_core
     - marker lock per slot
   * - ``rxs_lane_id``
     - out
     - 25
     - clk_core
     - logical lane of slot s in ``[5s+4:5s]``, valid with ``rxs_am_lock[s]``
   * - ``rxs_bip_error``
     - out
     - 5
     - clk_core
     - one-cycle pulse per marker with a BIP mismatch, per slot
   * - ``cfg_am_interval``
     - in
     - 14
     - static
     - data blocks between markers
   * - ``cfg_lane_index``
     - in
     - 2
     - static
     - tied to N for ``u_laneN``
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     -
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3
     -
     - chains on rx_clk (0), clk_core (1) and tx_clk (2)

Partition timing
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step
     - cycles
   * - pin word holding a block's last bit to the RX FIFO write, from the rx_clk edge that
       samples that word
     - 2 rx_clk
   * - RX FIFO write to the block being readable on clk_core
     - 3 clk_core edges, plus up to one cycle of phase
   * - readable to ``rxb_valid``
     - 2 clk_core, plus up to 4 behind other slots
   * - ``txb_valid`` sampled to the TX FIFO write, and ``txb_level`` counting it
     - 1 clk_core
   * - TX FIFO write to the block being readable on tx_clk
     - 3 tx_clk edges, plus up to one cycle of phase
   * - slot read to its first bit on ``tx_data``
     - 1 tx_clk
   * - tx_clk read to ``txb_level`` dropping
     - 4 clk_core edges
   * - receive state to ``rxs_block_lock``, ``rxs_am_lock``, ``rxs_lane_id``
     - 2 to 3 clk_core
   * - marker with a BIP mismatch to ``rxs_bip_error``
     - 3 to 4 clk_core

The arbiter grants the first non-empty RX FIFO after the slot it granted last and leaves the
slot being read out of the next grant, so one slot gives at most one block every other cycle.
``txb_level`` counts a read four cycles late, so it overestimates by at most one block per slot.
A write to a full TX FIFO is dropped without a flag, and the top must keep the fill below
six entries. ``txb_ready`` is low while ``core_rst_n`` or the transmit reset (as seen on
clk_core) is asserted, and rises 2 cycles after the transmit reset release reaches clk_core, so
the first write after it is always taken. ``rxs_lane_id`` changes only while marker lock is low,
so it is stable when the lock is seen. No BIP pulse is given in reset or in the two cycles after
the receive reset is released. ``rxb_valid`` is low from the first clk_core edge that samples
``core_rst_n`` low.

Resets
------

Every reset port is active low and asynchronous. A synchronizer in its own domain takes it at
once and passes it on at the next edge of that domain's clock, so the domain's logic is cleared
from the second edge after the port falls. It releases on the second edge after the port rises.
The receive and transmit resets are passed on at once instead, because ``rx_clkN`` and
``tx_clk`` may be stopped in reset. ``core_rst_n`` then passes one more register to the top's
logic and two more to the partitions. Where a reset also clears logic of another domain, a
synchronizer of that domain carries it with the same timing, so every flop is cleared on an edge
of its own clock. The resets can be asserted and released in any order. No port accepts a transfer
while the logic behind it is in reset: ``reg_ack`` stays low, ``m_axis*_tvalid`` stays low
except for the padding described under AXI4-Stream outputs, and ``tx_data*`` send zeros and
then the idle pattern. Each crossing between two domains is held empty on both sides while
either side is in reset, so nothing stale crosses after a release.

Each reset must be held for its minimum length below, counted in cycles of a running clock.
``rx_clkN`` and ``tx_clk`` may be stopped during their own resets, and the lengths of those
resets are then counted at the nominal period. The reset tests run at exactly these lengths.

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - reset
     - what it does alone at the ports
     - minimum length
   * - ``core_rst_n``
     - Every register returns to its reset value and ``STATUS`` reads 0, except
       ``AM_INTERVAL``, ``WIN_OPEN`` and ``WIN_CLOSE``, which keep their values unless their
       consumers are held in reset too (see Configuration during traffic). Frames in flight are
       lost. The lanes keep marker lock, so the port can align again on the next marker set
       and relay frames with the reset values of the MAC registers and the eAxC table until
       the host writes them again. The south lanes go through a transmit restart that is not
       counted. The grid is swept to zero (``STATUS[2]`` rises about 256 core cycles after the release) and plays
       again from the first swap after the sweep. An open AXI4-Stream packet is padded with
       zeros to its end.
     - 64 ns
   * - ``rx_rstN_n``
     - Lane N's five receive slots and RX FIFOs are cleared. Its five bits in ``BLOCK_LOCK``
       and in ``AM_LOCK`` read 0 while the reset is seen on clk_core. The port loses alignment
       (``REALIGNS``), a frame in flight is cut (``FRAMES_CUT``), and alignment returns after
       the lane relocks.
     - 32 rx_clk cycles
   * - ``tx_rst_n``
     - The four transmit halves and their TX FIFOs are cleared and the frames in them are lost.
       ``tx_data*`` behave as under Lane formats. The transmit path starts again from lane 0
       without a count in ``TX_RESTARTS``, and ``STATUS[1]`` is low until it has.
     - 32 tx_clk cycles
   * - ``smp_rst_n``
     - The symbol timer, the readout FIFOs and the AXI4-Stream outputs are cleared.
       ``m_axis*_tvalid`` fall at the second clk_smp edge, and an open packet ends without
       ``tlast``. The window is held closed on clk_core, so local sections count in
       ``SECTIONS_LATE``, and each reader abandons its readout and clears its buffer. No
       strobe is given. The timer starts symbol 0 at the release.
     - 32 clk_smp cycles
   * - ``reg_rst_n``
     - Both halves of the register port handshake are cleared and the register contents are
       kept. A request in flight is dropped and, if ``reg_req`` is still high, captured again.
     - 32 clk_reg cycles

``core_rst_n`` reaches the register port through a clk_reg synchronizer, and the cleared
request toggle must cross back before the core side leaves reset, so its 64 ns cover two
clk_reg cycles plus five clk_core cycles with room. With ``scan_mode`` high every synchronizer
passes its reset port straight through.

Lane formats
------------

Each lane carries 80-bit words, bit 0 first in time. Bit i of the word belongs to slot i mod 5
and is bit i div 5 of that slot's 16-bit word, whose bit 0 is first in time. A slot carries one
PCS lane.

A block is 66 bits, ``blk[65:0]``, with the sync header in ``blk[1:0]`` and ``blk[0]`` first in
time. A data block has ``blk[1:0] = 2'b10`` and a control block ``2'b01``. Payload byte k is
``blk[2+8k +: 8]``, bit 0 first in time. The block type of a control block is payload byte 0.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - block type
     - use
   * - 0x1E
     - eight 7-bit control characters: idle 0x00, error 0x1E
   * - 0x78
     - start, bytes 1 to 7 = 0x55 0x55 0x55 0x55 0x55 0x55 0xD5
   * - 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF
     - terminate with 0 to 7 data bytes in bytes 1 to 7

The first DA byte of a frame is payload byte 0 of the block after the start block. The payload
is scrambled with 1 + x^39 + x^58, bit by bit in time order. Sync headers and markers are not
scrambled.

Aggregate block n is carried on PCS lane n mod 20. After every ``AM_INTERVAL`` data blocks each
PCS lane carries an alignment marker, on all 20 lanes in the same round. A marker is a control
block with payload ``{M0, M1, M2, BIP3, ~M0, ~M1, ~M2, ~BIP3}``, where M0 to M2 are the
lane's codes of clause 82 (table 82-2). BIP3 is the even parity (BIP-8, bit assignment of table
82-4) over every bit of the lane from the previous marker, included, up to this marker, as
clause 82 counts it.

A receive slot takes a block as a marker when its header is ``2'b01``, bytes 4 to 6 are the
complement of bytes 0 to 2, and bytes 0 to 2 are one lane's codes. Once locked, it removes the
block at every expected marker position, good or not, and a block there that is not its own
lane's marker counts as a failing marker. The fourth failing marker in a row drops marker lock.
A good marker of its own lane at another position is also removed and restarts the count. BIP3
is compared at every good marker of its own lane, so a bad marker counts a BIP error at the
next one when its BIP-8 differs from that of the marker that was sent. On receive a slot's
logical lane is taken from its markers, in any order.

On transmit PCS lane L is sent by partition L mod 4 on slot L div 4, and its blocks start
floor(13L/5) bits after those of lane 0. The south lanes follow the transmit reset of the
partitions, which is asserted while ``tx_rst_n`` is low and during every restart of the
transmit path:

- The words presented from the first tx_clk edge at which the partitions sample their
  transmit reset asserted, up to and including the word from the edge E at which they first
  sample it released, are all zeros. While tx_clk is stopped the lanes hold their last word.
- After ``tx_rst_n`` alone the partitions' reset ends on the 11th tx_clk edge after
  ``tx_rst_n`` rises (two edges of synchronizer, a hold of eight and one to end it), so E is
  the 12th. A restart holds the reset for at least eight tx_clk cycles and until the core
  side has dropped its start.
- From edge E+1 every slot sends the idle pattern, an unscrambled control block of type 0x1E
  with eight idle characters (``{56'h0, 8'h1E, 2'b01}``), at the new block phase. Lane 0's
  boundaries fall on bit 0 of the word presented from edge E+1 and every 66 bits after it.
- The idle pattern continues until the transmit path has written a whole first row, and the
  data then begins on all 20 lanes in the same round, markers counted from there. The first
  marker after a start carries the parity of the blocks sent since the start.
- A started slot that finds its FIFO empty sends the idle pattern in that position, counts it
  as a data block, and the transmit path restarts.

Frame format
------------

Frames are Ethernet with at most one VLAN tag (0x8100). An eCPRI IQ-data frame has EtherType
0xAEFE, revision 1, C bit 0 and message type 0.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - field
     - bytes (no VLAN)
     - content
   * - DA, SA
     - 0-5, 6-11
     - rewritten from ``DEST_MAC`` and ``SRC_MAC``
   * - EtherType
     - 12-13
     - 0xAEFE
   * - eCPRI common header
     - 14-17
     - revision 1 in bits 7:4 of byte 14, message type in byte 15, payload size in 16-17
   * - eAxC ID (ecpriPcid)
     - 18-19
     - big endian, looked up and rewritten
   * - ecpriSeqid
     - 20-21
     - kept
   * - U-plane application header
     - 22-25
     - kept
   * - sections
     - from 26
     - to the end of the eCPRI payload
   * - FCS
     - last 4
     - CRC-32 of 802.3, regenerated

With a VLAN tag every offset from the EtherType on moves up by 4.

A section header is 6 bytes: sectionId (12 bits), rb, symInc and startPrbu (10 bits) in 3
bytes, numPrbu (0 means 106), udCompHdr (iqWidth 9 in the upper nibble, compMeth 1 for BFP in
the lower) and a reserved byte. Then follow numPrbu PRBs of 28 bytes. Byte 0 of a PRB holds the
exponent in bits 3:0, and bytes 1 to 27 hold 24 signed 9-bit mantissas I0 Q0 I1 Q1 ... I11
Q11, packed MSB first.

Decompression and grid
----------------------

An element is saturate16(sign_extend(mantissa) << exponent), and the grid stores it as
``{Q[15:0], I[15:0]}``. Subcarrier k of PRB p is element 12p + k of the symbol. A symbol is
106 PRBs, 1,272 elements or 318 words of four elements. Element 4w + j sits in bits
``[32j +: 32]`` of word w, and word w goes to bank w mod 2 at address w div 2 of the buffer
being written.

Alignment
---------

``STATUS[0]`` (aligned) rises when all 20 receive slots hold marker lock with different lane
numbers and the last lane has recorded its marker of one set, within 512 core cycles of the
first (6 cycles per block of ``AM_INTERVAL`` when that is 85 or less). The accepted lane skew is
therefore about 512 ns. Alignment is lost, and ``REALIGNS`` counts once, when a slot loses
marker lock, a marker comes early or late on any lane, or a lane's region overflows. It is
regained within one marker interval plus the skew. Up to three bad markers in a row on a lane
are removed and leave alignment and frames as they were. A slipped or repeated block that keeps
lock is found at that lane's next marker, and frames in between fail their FCS. The descrambler
starts from zero after reset and keeps its state across a realignment, so the first 58 payload
bits after reset and the first pair after every alignment are wrong, and a frame whose start
block is the first block after an alignment is lost.

Relay rules
-----------

- Every frame leaves with DA and SA from the MAC registers, and always with a regenerated FCS.
- An eCPRI IQ-data frame whose eAxC ID matches a valid entry leaves with that entry's forward
  eAxC ID. The lowest matching index wins. If the entry is local, the frame's sections are also
  written into the antenna's grid.
- Every other frame keeps its eAxC ID and payload.
- Blocks leave in the order they came, with idles added or removed only between frames.

.. list-table::
   :header-rows: 1
   :widths: 36 46 18

   * - block received
     - block sent
     - counters
   * - start outside a frame
     - unchanged, opens a frame
     -
   * - data inside a frame
     - rewritten bytes and FCS bytes replaced
     -
   * - terminate, FCS good
     - FCS bytes replaced
     - ``FRAMES``
   * - terminate, FCS bad or frame under 64 bytes
     - error block, and the FCS bytes in earlier blocks carry the inverted FCS
     - ``FRAMES``, ``FCS_ERRORS``
   * - any other block inside a frame (error, idle, ordered set, start, bad sync header)
     - error block, frame closed
     - ``FRAMES``, ``FRAMES_CUT``
   * - alignment lost with a frame open
     - an error block and an idle block are inserted after the frame's last pair
     - ``FRAMES``, ``FRAMES_CUT``
   * - data, terminate or bad block outside a frame
     - error block
     -
   * - idle or other control block outside a frame
     - unchanged
     -

``FRAMES_LOCAL`` counts with ``FRAMES`` for every frame whose eAxC ID matched a valid local
entry. A start inside a frame closes the open frame as cut, and the new frame's data blocks
leave as error blocks. A section that runs past the eCPRI payload end is cut there. The relay
takes frames of any length, but section positions are tracked only up to 16,376 bytes.

In the table, other control blocks are blocks of type 0x1E with any characters but eight
idles, and ordered sets (0x4B). A bad block is a block with an invalid sync header, or a
control block of any type not named in the block type table under Lane formats or here.

Register port
-------------

The port uses a four-phase handshake on clk_reg:

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable.
2. The block raises ``reg_ack`` when the access is done on clk_core. After a read,
   ``reg_rdata`` holds the value.
3. The host drops ``reg_req``.
4. The block drops ``reg_ack``. Only then may the host start the next request.

The request fields are taken at the first clk_reg edge that samples ``reg_req`` high, and must
stay stable until ``reg_ack`` rises. ``reg_ack`` rises on the third clk_reg edge after that one,
3 to 4 clk_reg cycles after ``reg_req`` (60 to 80 ns), and falls on the first clk_reg edge after
``reg_req`` drops. A write takes effect before ``reg_ack`` rises, so a read issued after it
returns the new value. A read takes its value 2 core cycles after the request reaches clk_core.
``reg_rdata`` keeps the data of the last completed access until the next one completes.
``reg_rdata`` reads 0 while the port side is in reset and until the next access completes.

For a write, ``reg_rdata`` returns the contents of the address as they were just before the
write took effect. For a counter that is its count up to the clear, so the read data of a
clearing write and the count left after it together hold every event.

``reg_addr`` is a word address and every register is 32 bits wide. Unused bits read 0 and
ignore writes. An unmapped address reads 0 and ignores writes, and the access is still
acknowledged. A counter is 16-bit and saturating in bits 15:0, and a counter32 is the same over
32 bits. Any write clears a counter whatever the data. An event is counted one core cycle after
its pulse, and a throughput event two cycles after the cycle it counts.

While the clk_core or clk_reg logic is in reset no request is captured and ``reg_ack`` stays
low. The reset reaches the port side at the first clk_reg edge after ``reg_rst_n`` falls, or
after the second clk_core edge that follows the fall of ``core_rst_n``. From the next clk_reg
edge ``reg_ack`` is low, and a ``reg_ack`` that was high falls there. A request in flight whose
``reg_ack`` has not risen by then is abandoned on both sides. An access whose ``reg_ack`` rose
first is complete, and a write of it is then undone by ``core_rst_n`` like any other.

- After ``core_rst_n`` alone every register is at its reset value, except the static
  configuration of the section Configuration during traffic. If ``reg_req`` is still
  high, the request is captured again once both sides are out of reset and completes once, so
  a write made before the reset is made again.
- After ``reg_rst_n`` alone the registers are unchanged. A request still held is captured
  again and completes once, so a write can be performed twice.
- The port side leaves reset two clk_reg edges after its reset port rises, or after the core
  reset has reached clk_reg. A request raised in the first clk_reg cycle after either reset is
  captured then and completes.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 16 20 10 40 14

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x000
     - ID
     - RO
     - [31:0]
     - 0x46480001
   * - 0x001
     - SCRATCH
     - RW
     - [31:0]
     - 0
   * - 0x002
     - AM_INTERVAL
     - RW
     - [13:0] data blocks between markers. Taken only while every rx and tx reset is
       asserted. Must be at least 2 x (lane skew in blocks + 2)
     - 16,383
   * - 0x004
     - DEST_MAC_HI
     - RW
     - [15:0] MAC bits 47:32, the first byte on the wire in bits 15:8
     - 0
   * - 0x005
     - DEST_MAC_LO
     - RW
     - [31:0] MAC bits 31:0
     - 0
   * - 0x006
     - SRC_MAC_HI
     - RW
     - as DEST_MAC_HI
     - 0
   * - 0x007
     - SRC_MAC_LO
     - RW
     - as DEST_MAC_LO
     - 0
   * - 0x008
     - WIN_OPEN
     - RW
     - [13:0] clk_smp cycles from a strobe to the window opening. Taken only while
       ``smp_rst_n`` is asserted
     - 0
   * - 0x009
     - WIN_CLOSE
     - RW
     - [13:0] clk_smp cycles from the window closing to the next strobe. Same rule
     - 74
   * - 0x010
     - STATUS
     - RO
     - [0] aligned, [1] transmit started, [2] grid ready (zero sweep done)
     - 0
   * - 0x011
     - BLOCK_LOCK
     - RO
     - [19:0] bit 5N + S for partition N, slot S
     - 0
   * - 0x012
     - AM_LOCK
     - RO
     - [19:0] same numbering
     - 0
   * - 0x020 + 5N + S
     - BIP_ERRORS
     - counter
     - markers with a BIP mismatch on partition N, slot S (0x020 to 0x033)
     - 0
   * - 0x040
     - FRAMES
     - counter
     - frames relayed, good, bad and cut
     - 0
   * - 0x041
     - FCS_ERRORS
     - counter
     - frames received with a bad FCS or shorter than 64 bytes
     - 0
   * - 0x042
     - FRAMES_LOCAL
     - counter
     - frames whose eAxC ID matched a valid local entry
     - 0
   * - 0x043
     - SECTIONS_LATE
     - counter
     - local sections outside the window, relayed but not written
     - 0
   * - 0x044
     - WRITES_DROPPED
     - counter
     - PRBs whose write would land after their buffer swapped, and sections cut short by an
       overrun of the decompressor input
     - 0
   * - 0x045
     - IDLES_INSERTED
     - counter
     - idle blocks inserted, 2 for each inserted pair, including idles sent before the
       start and while waiting for a frame boundary
     - 0
   * - 0x046
     - IDLES_DELETED
     - counter
     - idle blocks deleted
     - 0
   * - 0x047
     - REALIGNS
     - counter
     - alignment losses
     - 0
   * - 0x048
     - TX_RESTARTS
     - counter
     - transmit restarts that no reset caused (underflows). The count is masked while
       ``core_rst_n`` or ``tx_rst_n`` is asserted and for 31 core cycles after
     - 0
   * - 0x049
     - FRAMES_CUT
     - counter
     - frames cut short by an unexpected block or a loss of alignment
     - 0
   * - 0x04A
     - SYMBOLS_MUTED
     - counter
     - antenna symbols muted for a bad frame
     - 0
   * - 0x050
     - PERF_PAIR_WAIT
     - counter32
     - cycles, while aligned, in which both blocks of the next lane pair waited in the
       read-ahead queues
     - 0
   * - 0x051
     - PERF_PAIR_BLOCKS
     - counter32
     - blocks that left the reorder in those cycles, two per pair
     - 0
   * - 0x052
     - PERF_PRB_WAIT
     - counter32
     - cycles in which a PRB waited at the decompressor input or was being decompressed
     - 0
   * - 0x053
     - PERF_PRB_TAKEN
     - counter32
     - PRBs taken by the decompressor
     - 0
   * - 0x054
     - PERF_CONTROL
     - RW
     - [0] enable: the four PERF counters count only while it is set, so that software can stop
       them together and read a consistent set
     - 1
   * - 0x100 + 2i
     - EAXC_MATCH[i]
     - RW
     - [31] valid, [15:0] received eAxC ID (i = 0 to 15)
     - 0
   * - 0x101 + 2i
     - EAXC_ACTION[i]
     - RW
     - [31] local, [17:16] antenna, [15:0] forward eAxC ID
     - 0

Symbol timing and window
------------------------

The symbol timer counts 8,896 clk_smp cycles for symbol 0 of each slot and 8,768 for symbols 1
to 13 (122,880 cycles, 0.5 ms, a slot). It starts symbol 0 without a strobe when its reset is
released, on the second clk_smp edge after ``smp_rst_n`` rises, so the first strobe comes
8,896 cycles after that edge. A strobe reaches clk_core 3 to 4 core cycles after the clk_smp
edge that ends the symbol.

The write window opens ``WIN_OPEN`` clk_smp cycles after a strobe and closes ``WIN_CLOSE``
cycles before the next one. A value of 0 is taken as 1, and the sum of the two must stay below
8,768, or the window never opens in symbols 1 to 13. Symbol 0 after the timer starts has a
window as well, counted from the start as from a strobe, and its sections play after the first
strobe. A local section is accepted when the window is open and the zero sweep is done in the
cycle its first PRB byte arrives. A section that is not accepted is still relayed, writes
nothing and counts once in ``SECTIONS_LATE``.

``WIN_CLOSE`` must be at least 42 (171 ns). Below that, the clear of an abandoned readout can
be cut off by the swap, and the words it did not reach play in the next symbol of that buffer.
The reset value of 74 (301 ns) also leaves time for a 106-PRB section accepted just before the
close to be written, and for its FCS to mute the symbol.

PRB p of an accepted section is written as PRB ``startPrbu`` + p of the symbol, for any section
sizes at the full relay rate of two blocks a cycle. PRBs beyond ``numPrbu`` or beyond PRB 105 are
dropped and not counted. A section that starts beyond PRB 105 writes nothing and lets no bad
frame mute. Outside the window it counts in ``SECTIONS_LATE`` as any section does. The input
buffer holds four PRBs. A section that overruns it loses its remaining PRBs and counts once in
``WRITES_DROPPED``. Apart from these and the writes after a swap, no PRB of an accepted section
is lost. The first grid write of a PRB comes 9 core cycles after its last byte arrives, when
nothing is queued.

AXI4-Stream outputs
-------------------

Each antenna plays one packet per symbol: 1,272 beats, element 0 first, with ``tlast`` on the
1,272nd. A beat is one element ``{Q, I}``. The outputs follow AXI4-Stream: once ``tvalid`` is
high, ``tdata`` and ``tlast`` hold until ``tready`` takes the beat. The only exception is
``smp_rst_n``, the reset of this interface, which drops ``tvalid`` at the second clk_smp edge.

At each strobe after the zero sweep the buffers swap, and the buffer just written is played.
The first element leaves about 6 core cycles plus 4 clk_smp cycles after the strobe reaches
clk_core. ``tvalid`` can drop inside a packet only if the readout FIFO runs empty, which does
not happen at the nominal clocks. Before the first swap after a reset no packet is played.

A frame with a bad FCS, under 64 bytes or cut short, that had an accepted section for antenna A
mutes A's symbol: the symbol plays as a packet of 1,272 zero elements, and ``SYMBOLS_MUTED``
counts once per antenna and symbol. The mute applies only while the frame's buffer is still
being written. A bad frame that ends after its buffer has swapped mutes nothing.

Two rules keep the packet count right across resets and late readers:

- The AXI output register and the element counter are on clk_smp and are cleared by
  ``smp_rst_n`` only. If the core side is reset in mid-packet, a beat already waiting is held
  until it is taken, and the packet is padded with zero elements to its 1,272nd element with
  ``tlast``. A new packet starts only with the first word of a symbol read after a strobe.
- At window close a readout that has not finished is abandoned. Its packet is padded in the
  same way, and its remaining words are cleared before the swap (within 164 core cycles), so
  the next symbol's unsent PRBs play as zeros. After ``smp_rst_n`` the core-side reader is
  restarted as well, and nothing resumes in mid-symbol.

The open packet is padded when an abandoned readout reaches the output, when the first word of
a new symbol reaches it while a packet is open, or while clk_core is in reset. Padding runs at
one element a beat and follows ``tready`` like data. With ``tready`` held low across a strobe,
the stalled packet ends with the words already queued and then zeros, and the next symbol
follows as a whole packet once ``tready`` rises.

Where requests meet
-------------------

Wherever two requests can meet on one address or resource the outcome is given below, or the
order is stated to be free. A row that says "cannot meet" names the rule that keeps them apart.

Register port and file
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - requests
     - outcome
   * - a new request while ``reg_ack`` is high
     - not taken until ``reg_ack`` has fallen. Accesses never overlap
   * - a read of a register and a change of its value in one cycle
     - the order is free. The read returns the value at its sampling edge. Each bit of
       ``BLOCK_LOCK`` and ``AM_LOCK`` crosses from rx_clk on its own, so bits that change
       together on rx_clk can be read a cycle apart
   * - counter read and event in one cycle
     - the order is free. The read returns the count at its sampling edge, which may or may not
       hold an event pulsed just before
   * - counter write and counter event in one cycle
     - the counter is cleared and the event counted, so it reads 1 (2 for ``IDLES_INSERTED``
       and ``PERF_PAIR_BLOCKS``)
   * - counter write and events in the cycles around it
     - every event is either in the write's ``reg_rdata`` or in the count left after the
       clear, never in both and never in neither
   * - event at the saturated value
     - the counter stays at its maximum
   * - two events of one counter in one cycle
     - cannot happen. Each counter has one source, and two deleted idles in one cycle are
       reported one a cycle
   * - ``PERF_CONTROL`` write while the PERF counters run
     - the four counters start or stop on the same clk_core edge, so a stopped set is
       consistent
   * - write to a read-only or unmapped address
     - ignored and acknowledged

Configuration during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - requests
     - outcome
   * - MAC register write while frames pass
     - each of the four MAC registers reaches a frame whole, old or new. DA and SA bytes 0 and
       1 are taken when the frame's first block after the start passes the rewrite stage, SA
       bytes 2 to 5 when the next block does, which can be a later cycle. Once a frame leaves
       with a register's new value, every later frame does. A frame that passes between the
       writes of the HI and LO halves leaves with half of each
   * - eAxC table write while frames pass
     - a frame compares the match words one cycle before it takes the action words of the
       winning entry, and keeps that result for the whole frame (rewrite, FCS, local sections
       and their antenna). Between two writes to one entry a frame can pair the new half of
       one with the old half of the other. To change an entry in traffic, clear its valid bit,
       write the action, then write the match with valid set. Every frame then sees the entry
       wholly old, absent or wholly new, and while it is absent the frame is relayed as for no
       match unless another valid entry matches
   * - ``AM_INTERVAL`` written while any rx or tx reset is released
     - ignored. The write is acknowledged, ``reg_rdata`` returns the old value and the
       register keeps it, so the lanes and the alignment run on undisturbed
   * - ``WIN_OPEN`` or ``WIN_CLOSE`` written while ``smp_rst_n`` is released
     - ignored in the same way, and the window keeps its offsets
   * - ``core_rst_n`` while the consumers of ``AM_INTERVAL``, ``WIN_OPEN`` or ``WIN_CLOSE``
       run
     - the register keeps its value, and a read after the reset returns it. ``AM_INTERVAL``
       returns to 16,383 only if every rx and tx reset is asserted in a clk_core cycle of the
       core reset, and ``WIN_OPEN`` and ``WIN_CLOSE`` return to 0 and 74 only if
       ``smp_rst_n`` is
   * - write to these registers, or ``core_rst_n``, within two clk_core cycles of the release
       of the last consumer reset
     - taken or ignored, and a later read shows which. A consumer reset counts as asserted
       from its port's assertion until the second clk_core edge after its release, and the
       consumers leave reset later than that, so they never see the value change

Grid, window and readout
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - requests
     - outcome
   * - local section and a window edge
     - decided once, in the cycle the section's first PRB byte arrives. An accepted section
       writes all its PRBs, also after the close. A section that is not accepted writes
       nothing and counts in ``SECTIONS_LATE``. A section with no PRB byte before the payload
       end and the FCS writes nothing. Whether it counts in ``SECTIONS_LATE`` and whether it
       lets a bad frame mute is free
   * - local section during the zero sweep
     - not accepted, counted in ``SECTIONS_LATE``
   * - PRB write and the swap of its buffer
     - a write that would land after the swap is dropped. A PRB whose last write is dropped
       counts once in ``WRITES_DROPPED``, and any part of it written before the swap plays
   * - two sections on one PRB in one symbol
     - the later section wins
   * - grid write and readout clear on one bank
     - cannot meet. Writes go to one buffer and the reader to the other, and the zero sweep
       holds both off
   * - bad frame end and the swap
     - a bad frame mutes antenna A's symbol if its end reaches the extract no later than the
       swap cycle of the buffer it wrote for A. Ending later it mutes nothing. It never mutes
       a symbol that it did not write, except through a section with no PRB byte before the
       payload end and the FCS (see local section and a window edge)
   * - two bad frames for one antenna and symbol
     - one count in ``SYMBOLS_MUTED``
   * - dropped PRB and input overrun in one cycle
     - one count in ``WRITES_DROPPED``
   * - readout unfinished at window close
     - the reader finishes the word in hand, pushes the abandon tag and clears both banks from
       its current address to address 158, within 164 core cycles of the close. The packet is
       padded to its 1,272nd element
   * - readout or clear unfinished at the swap
     - possible only with ``WIN_CLOSE`` below 42 or no window close in the symbol. The clear is
       cut off, the words it did not reach play in the next symbol of that buffer, and the
       new readout starts at word 0
   * - ``tready`` low across a strobe
     - the stalled packet ends with the words already queued and then zeros, and the next
       symbol follows as a whole packet
   * - beat waiting when ``core_rst_n`` is asserted
     - held until taken, and the packet is padded to its end
   * - beat waiting when ``smp_rst_n`` is asserted
     - withdrawn at the second clk_smp edge, with no ``tlast``
   * - symbol strobe and ``smp_rst_n``
     - no strobe reaches clk_core from the second clk_smp edge of the reset, and the clear of
       the strobe toggle is never taken for one. A strobe given less than one clk_smp cycle
       before ``smp_rst_n`` is asserted may be lost. The buffer being written then plays after
       the first strobe after the reset

Transmit
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - requests
     - outcome
   * - underflow in several slots at once
     - one restart of the transmit path, counted once in ``TX_RESTARTS``
   * - underflow caused by ``core_rst_n`` or ``tx_rst_n``
     - not counted. The count is masked while either reset is seen on clk_core and for 31
       core cycles after
   * - restart and frames in flight
     - the frames in the TX FIFOs are lost and the frame on the wire is cut by the zeros.
       Writing starts again at lane 0 at the next frame boundary of the relay stream, so no
       frame leaves without its start
   * - write and read on one deskew pair
     - the write wins the port and the read waits a cycle. No block is lost or reordered

Resets during transfers
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - requests
     - outcome
   * - ``core_rst_n`` or ``reg_rst_n`` during a register access
     - the access is abandoned and ``reg_ack`` does not rise for it, unless ``reg_ack`` rises
       no later than the clk_reg edge at which the reset reaches the port side (see Register
       port). If ``reg_req`` is still
       high when both sides are out of reset it is performed again and acknowledged once
   * - ``smp_rst_n``, ``rx_rstN_n`` or ``tx_rst_n`` during a register access
     - no effect on the access
   * - register access in the first clk_reg cycle after any reset
     - completes once
   * - ``rx_rstN_n`` during a frame
     - the frame is cut as for a loss of alignment (``FRAMES_CUT``, ``REALIGNS``)
   * - ``tx_rst_n`` or ``core_rst_n`` during a frame
     - as a restart above. ``core_rst_n`` also loses the frames inside the relay
   * - ``core_rst_n`` during a readout
     - the open packet is padded to its end and the next packet is the first symbol after
       the sweep
   * - ``smp_rst_n`` during a readout
     - the open packet ends without ``tlast``. The readers clear their buffers, and the next
       packet is the first symbol after the first strobe
   * - ``smp_rst_n`` while sections are written
     - the window is closed during the reset, so sections then are late. Accepted sections
       finish into the buffer being written, which plays after the first strobe
