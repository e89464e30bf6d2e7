coverage-1: line and branch coverage at both levels
===================================================

``signoff run signoff/barbuda_fhr.toml --only lock,design,coverage`` and the same on
``signoff/fhr_lane.toml`` measured the coverage of the benches before any change. The top passed
at once. The partition's run did not build its bench:

::

    ERROR coverage     1 of 2 items passed, 11 s
            error run: the bench does not build: %Error-MODMISSING: rtl/fhr_sram_256x34.sv:11:3:
            Cannot find file containing module: 'fakeram7_256x34' (a macro needs its [[macro]] entry ...)

The partition is tested inside the top's bench, which holds the deskew and grid SRAMs, so
``signoff/fhr_lane.toml`` now names both macros. Its bench then ran the workload alone, which
never loses block or marker lock, sends no bad BIP and never underflows a transmit FIFO.

What was missed
---------------

- Partition: block lock loss after 16 bad headers, marker lock loss after four bad markers, a
  candidate marker refused by the next one, a BIP mismatch, a transmit underflow, the scan-mode
  bypass of the reset synchronizers.
- Top: the same marker lock paths, runt frames whose terminate follows the start block, frames
  over 16,376 bytes (where the block index saturates), sections that start beyond PRB 105, the
  wrap from symbol 13 to symbol 0, the scan-mode bypass, counter saturation, and a counter
  cleared in the cycle of its event.

New cases
---------

- ``+test=relock`` ends with marker lock cases on one lane: three bad markers keep the lock and
  count one BIP error at the next good marker, four lose it, and a bad marker after the first
  good one drops the candidate, so the lock returns on the fourth marker. ``REALIGNS`` must count
  exactly once.
- ``+test=resets`` first compares the first register access after ``core_rst_n`` with and
  without ``scan_mode``. The bypass must save exactly two clk_reg edges (119 ns against 79 ns).
- The second bench gained ``+test=frames`` (22 runt frames of 0 to 63 bytes against their
  expected bytes and counters, frames of 17,004 and 17,007 bytes, sections over and beyond PRB
  105) and ``+test=slot`` (the core is held in reset with its clock stopped for most of a slot,
  then the packets after strobes 14 and 15 must start within 40 clk_smp cycles of them).
- The partition's bench now also runs ``+test=relock`` and ``+test=resets``.

Each new check was seen to fail on a changed copy of the RTL: marker lock lost after three bad
markers, the reset bypass removed, the symbol count wrapped after symbol 12, the runt limit
lowered to 56 bytes, and sections refused from PRB 98 on. Raising that limit to PRB 106 was not
seen, because the extra writes land in SRAM words that no symbol reads.

RTL fault found
---------------

A good frame over 16,376 bytes whose terminate block holds under 4 bytes and comes first in a
lane pair leaves with an inverted FCS and an error block, and counts in ``FCS_ERRORS``. The
frame block index saturates at 2,047, and ``fhr_relay_delineate`` then takes the terminate
index as that index plus one, which wraps to 0 and marks the frame a runt. ``make bench-run
BENCH=barbuda_fhr_check_tb TEST=long`` shows it:

::

    [13045000] ERROR south: frame 1 ended by an error block
    long: frame of 17000 bytes, start lane 0, terminate first in a pair
    [13572000] ERROR frame of 17000 bytes not relayed as expected
    [13679000] ERROR FCS_ERRORS went from 0 to 1 over a frame of 17000 bytes

Three of the four good frames in that run fail (16,600, 17,000 and 17,001 bytes). The run is not
in the signoff configuration, since a failing run stops the coverage and mutant checks, and it
stands in ``signoff/pending`` until the RTL is fixed. The frames run keeps long frames whose
terminate holds 4 bytes or more.

Exclusions
----------

Three branch arms cannot be reached from the ports and are excluded in the configurations, each
with its reason:

- ``fhr_async_fifo``, the ``rd_fill == 0`` arm of a read. ``rd_empty`` and ``rd_fill`` are
  registered from the same synchronized write pointer, so a read always finds ``rd_fill`` at 1
  or more.
- ``fhr_extract_prb_align``, a PRB completed on the first beat of a section. A beat carries at
  most 16 bytes and a PRB 28.
- ``fhr_relay_delineate``, the else arm of ``idx_after``. It needs ``fdata[1]`` without
  ``fstart[0]``, which makes block 0 a data block of the frame.

Results
-------

================  ================  =====================  =====================
level             figure            before                 after
================  ================  =====================  =====================
barbuda_fhr       lines             99.35% (1,832/1,844)   99.89% (1,844/1,846)
barbuda_fhr       branches          98.04% (801/817)       99.63% (810/813)
barbuda_fhr       own bench alone   99.2% and 97.9%        99.7% and 99.0%
fhr_lane          lines             95.41% (270/283)       100% (283/283)
fhr_lane          branches          91.74% (100/109)       100% (107/107)
================  ================  =====================  =====================

Both levels were above 90% once the partition's bench built. Counter saturation, missed before,
is now reached by ``IDLES_INSERTED``, which the longer relock run drives past 65,535 while the
port realigns. The figures after come from ``signoff run
signoff/barbuda_fhr.toml --only lock,design,bench,coverage,mutants``, as CI now runs it, and from
``signoff run signoff/fhr_lane.toml --only lock,design,coverage``, both at four cores. The
branch counts after leave out the excluded points. The mutant check still catches 27 of 30
mutants over all modules and 17 of 20 in control logic. At four cores the top's line took
21.8 minutes (bench 270 s, coverage 282 s, mutants 1,307 s), and the partition's coverage line
87 s.

Still uncovered at the top:

- ``fhr_regs_counter``, a clear in the same cycle as the counter's event. The register unit bench
  covers it, and the top's runs give no event that lands on a write.
- ``fhr_txpath``, the saturation of the measured excess fill and a start block in the second half
  of a pair while the path waits after a restart. The transmit path was being changed during
  these runs, so its lines moved between them, and no case was written for it.
