Integration notes
=================

barbuda-fhr is a hard macro of 259.2 x 389.07 um with its long edge to the west, where it abuts
the SerDes quad of the fronthaul ports. It relays the north 100GBASE-R port to the south port and
plays its own antennas' symbols to the iFFT on the east edge. The radio-unit SoC carries one
instance. Port and register behaviour is given in the interface description, and every figure
below that is not repeated here is in the specification.

Clocks
------

All five clock groups are asynchronous to each other, and the block assumes no phase or
frequency relation between them beyond their tolerances.

.. list-table::
   :header-rows: 1
   :widths: 22 34 18 26

   * - port
     - source
     - edge
     - note
   * - ``clk_core``
     - SoC PLL, 1000 MHz
     - north
     - feeds the top and all four partitions
   * - ``rx_clk0`` to ``rx_clk3``
     - recovered clock of SerDes lane N, 322.27 MHz within 100 ppm
     - west, at lane N
     - must run whenever ``rx_rstN_n`` is released
   * - ``tx_clk``
     - SerDes transmit PLL, 322.27 MHz
     - west, just south of the keep-out
     - the same clock that the quad uses to serialize ``tx_data0`` to ``tx_data3``
   * - ``clk_smp``
     - RF sample PLL, 245.76 MHz
     - north
     - must be the iFFT's own AXI4-Stream clock
   * - ``clk_reg``
     - system controller, 50 MHz
     - north
     - register port only

The clock trees inside the block are balanced to an insertion delay of 595 ps for ``clk_core``
and ``tx_clk`` and 350 ps for ``rx_clk*``. The SoC balances its own registers on these clocks
against those figures. In scan shift every clock port is driven by the tester at 100 MHz.

Resets
------

Every reset port is asynchronous, active low, and synchronised inside the block, so the SoC
can drive them from any domain. They can be asserted and released in any order. Each must be
held for at least its minimum length in the specification (section Resets). Note that the
minimum length of ``core_rst_n`` is set by the slow ``clk_reg`` side of the register
handshake, not by clk_core.

``tx_clk`` and ``rx_clk0`` to ``rx_clk3`` may be stopped while their resets are asserted.
BLOCK_LOCK and AM_LOCK then read 0, and the partitions' transmit side is held in reset.

Every restart of the transmit path (``tx_rst_n``, ``core_rst_n`` or an underflow) moves the
south block phase once, so the next unit in the chain loses block lock and realigns. The
south lanes carry idles meanwhile.

A reset of one domain alone is safe in traffic. The relay drops or cuts the frames in flight
and the AXI outputs finish their open packet, as the specification describes. We suggest this
order at power-up:

1. Assert every reset and start every clock.
2. Release ``reg_rst_n`` and ``core_rst_n``, wait for the grid zero sweep (``STATUS[2]``), and
   write ``AM_INTERVAL`` if it is not the default.
3. Write ``WIN_OPEN`` and ``WIN_CLOSE`` if needed, then release ``smp_rst_n``.
4. Write the MAC addresses and the eAxC table.
5. Release ``rx_rst0_n`` to ``rx_rst3_n`` and ``tx_rst_n``, and wait for ``STATUS[0]``
   (aligned) and ``STATUS[1]`` (transmit started).

South port compliance
---------------------

The markers carry a BIP3 over the data blocks since the previous marker, without that marker,
where clause 82 counts the previous marker in. A standard 100GBASE-R receiver on the south port
will count BIP errors on every marker, and ``BIP_ERRORS`` counts them for a standard north
transmitter. The BIP does not affect lock or data. Between two barbuda-fhr units the counts
are clean.

The south lanes leave with a skew of at most 49 bits (9.5 ns) from the transmit stagger, well
inside what a 100GBASE-R receiver deskews.

Before the transmit path starts, the south lanes carry the unscrambled idle pattern, which has a
valid sync header at bit offsets 0, 2, 6 and 65 of every block. A clause 82 receiver at the next
unit can lock at a false offset on it, and then loses block lock once when scrambled data
begins.

Static configuration
--------------------

``AM_INTERVAL`` is read by the partitions and the deskew without a synchronizer. It may only be
written while every ``rx_rstN_n`` and ``tx_rst_n`` is asserted. Keep the default of 16,383 in
the product. Short intervals serve tests only.

``WIN_OPEN`` and ``WIN_CLOSE`` are read by the symbol timer on clk_smp and may only be written
while ``smp_rst_n`` is asserted. A write at any other time is accepted by the register file, but the
result is undefined until the next reset of the consumer.

The MAC address and eAxC table registers can be written in traffic. A frame is rewritten with
the values that hold when its header is parsed, so a frame that passes between the two writes
of a 48-bit MAC address leaves with half of each. To avoid this, change the addresses only
while the north port carries no frames, or accept one mixed frame. An eAxC entry is changed in
traffic by clearing its valid bit first, then writing the action, then the match with the valid
bit set.

``WIN_CLOSE`` must be at least 42 and ``WIN_OPEN`` plus ``WIN_CLOSE`` below 8,768. The reset
values (0 and 74) meet both.

Floorplan and pins
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - edge
     - ports
     - note
   * - west
     - ``rx_clkN``, ``rx_rstN_n``, ``rx_dataN[79:0]``, ``tx_dataN[79:0]`` for lanes 0 to 3
     - each group at its own partition, lanes 0 and 1 north of the keep-out, 2 and 3 south
   * - west
     - ``tx_clk``, ``tx_rst_n``
     - just south of the keep-out
   * - north
     - ``clk_core``, ``core_rst_n``, ``clk_smp``, ``smp_rst_n``, ``clk_reg``, ``reg_rst_n``,
       ``reg_*``, ``scan_*``
     -
   * - east
     - ``m_axis0_*`` to ``m_axis3_*``
     - in antenna order from north to south

The keep-out is 30 um wide and 40 um high, on the west edge at mid-height between lanes 1 and 2.
It holds no cells, signal wires or supply straps of the block and is left for the transmit PLL
of the SerDes quad and its clean supply. The SoC must route nothing of its own over it on M1
to M9 either.

The block routes signals on M1 to M7. M8 and M9 carry its power mesh, which the SoC joins at the
block boundary.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - ports
     - clock
     - budget outside the block
   * - ``rx_data*`` in, ``tx_data*`` out
     - lane clocks
     - 1.24 ns
   * - ``m_axis*_tdata``, ``tvalid``, ``tlast`` out, ``tready`` in
     - ``clk_smp``
     - 2.0 ns
   * - ``reg_*``
     - ``clk_reg``
     - 10 ns
   * - every port in scan shift
     - tester clock, 10 ns
     - 3.0 ns

Power
-----

The block has one supply pair (VDD, VSS). The static IR drop inside the block is at most 1.5%
of the supply in each partition and 1.5% in the top, so 3% in total per rail at the block's
M9 pins. The SoC's own drop comes on top of that. The SRAM power used in the analysis is 2.0 mW
for each of the 16 grid macros and 0.8 mW for each of the 8 deskew macros, 38.4 mW in all. These
are estimates from a typical-only SRAM model.

Scan
----

The block has 16 scan chains, one clock domain each. With ``scan_mode`` high every reset
synchronizer passes its reset port straight through and every clock gate is enabled, so the
tester controls resets and clocks directly. ``scan_en`` selects shift. The chain numbering is
in the interface description.

Hand-off views
--------------

``make handoff`` builds both levels to GDS and collects the views in ``build/handoff``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - contents
   * - ``barbuda_fhr.gds``, ``fhr_lane.gds``
     - final layouts after the closing ECO; the top's GDS holds the partition four times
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

Each timing model is written in a session of its own with only its corner loaded, from the
functional SDC without driving cells, because a driving cell would be counted into every arc.
The SRAMs have a typical view only, so every figure in the top's models that passes through an
SRAM is an estimate.

The partition's flow pads its ``rx_data`` inputs until their hold counts from the ``rx_clk`` pin
rather than from its registers' mean clock arrival, and keeps 30 ps more hold on its clk_core
inputs than their budgets ask. Its views therefore ask for no hold time at the ``rx_data`` pins
(-88 ps at the fast corner, route-4), so the top meets the 1.24 ns receive budget however far
the partition's own tree places its registers after the pin.
