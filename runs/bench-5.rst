bench-5: static configuration held by the register file, and the idle raise of the rate adapter
================================================================================================

Two RTL changes were made after the freeze, each asked for by one of the project's own checks
that stood in ``signoff/pending`` after route-6. No layout has been built from them.

- ``make own-static`` failed its ``resets`` and ``grid`` runs. ``AM_INTERVAL``, ``WIN_OPEN``
  and ``WIN_CLOSE`` reach rx_clk, tx_clk and clk_smp without a synchronizer, and the register
  file returned them to their reset values on ``core_rst_n`` alone while their consumers ran.
  A host write in traffic changed them too, which the interface forbade but nothing
  prevented.
- ``make own-rate-margin`` measured 0.80 blocks of slack on the TX FIFO reads that follow
  inserted idles, against the 0.85 blocks that the specification derives for the write
  pointer's crossing. Every corner missed it.

::

    [10682000] note: static: AM_INTERVAL changes from 127 to 16383 while lane 0's receive side runs
    [112783000] note: static: WIN_CLOSE changes from 500 to 74 while the symbol timer runs
    MISS ppm+100: 0 underflows, start 1.03, idle 0.80, relay 2.50, 3 s; idle below 0.85

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - change
   * - ``rtl/barbuda_fhr.sv``
     - six ``fhr_reset_sync`` on clk_core bring ``rx_rst0_n`` to ``rx_rst3_n``, ``tx_rst_n``
       and ``smp_rst_n`` to the register file as ``link_held`` (every rx and tx reset seen)
       and ``timer_held``
   * - ``rtl/fhr_regs.sv``
     - ``cfg_am_interval`` is written or reset only while ``link_held``, the window offsets
       only while ``timer_held``. Otherwise a write is acknowledged and ignored, and
       ``core_rst_n`` keeps the value
   * - ``rtl/fhr_txpath.sv``
     - once no relay pair has reached the adapter for 16 cycles, the insert threshold is
       looked up for one block of line time more, until the next pair
   * - ``tb/fhr_tb_static.sv``
     - follows the three values from the register and reset ports under the new rules, and
       checks the read data of every access to them
   * - ``tb/barbuda_fhr_tb.sv``
     - ``resets`` reads ``AM_INTERVAL`` after ``core_rst_n`` alone and after all resets,
       ``grid`` reads ``WIN_OPEN`` and ``WIN_CLOSE`` after its core reset, and ``registers``
       writes ``AM_INTERVAL`` and ``WIN_CLOSE`` in traffic and reads them back unchanged
   * - ``tests/unit/fhr_regs_tb.sv``, ``tests/cases/static_bad_tb.sv``
     - the unit case of both values with their consumers held and running. The self-test's
       bad cases force the file's hold open, since the design no longer breaks the rule
   * - ``signoff/barbuda_fhr.toml``
     - a reset crossing for the six new synchronizers, and the static crossing's reason
   * - ``tb/barbuda_fhr_reset_tb.sv``
     - the reset sweep's expected rewrite follows the relay's configuration, which returns to
       its reset values on ``core_rst_n`` until each register is written again

The new checks were run once on the RTL of route-6 (commit bc06400) with the new testbench
and ``+static``. Each run fails there:

::

    resets:    ERROR reg: AM_INTERVAL after core_rst_n alone at 002 reads 00003fff, expected 0000007f
    grid:      ERROR reg: WIN_CLOSE after core_rst_n alone at 009 reads 0000004a, expected 000001f4
    registers: ERROR static: AM_INTERVAL changes from 127 to 128 while lane 0's receive side runs
    registers: ERROR south: marker round missing

The register file sees a consumer reset from its port's assertion until the second clk_core
edge after its release. The consumer first runs on the third edge of its own clock, at least
6.2 ns after the release, so a value taken in the last held cycle is stable before its first
use. The idle raise changes nothing while relay pairs arrive, so the relay reads and the
latency stay as they were.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - route-6 RTL
     - bench-5
   * - ``make own-static``: ``resets``, ``grid`` with ``+static``
     - both fail
     - both pass
   * - ``make static-selftest``
     - 7 of 7
     - 7 of 7, with the new bad cases
   * - ``make own-rate-margin``, corners passing
     - 0 of 16
     - 15 of 16
   * - smallest slack on inserted idles (blocks)
     - 0.80
     - 2.37
   * - smallest slack after a start, within 180 ns of skew
     - 0.81
     - 2.37
   * - smallest slack with the relay stream, within 180 ns of skew
     - 2.33
     - 2.33
   * - ``relay_latency_ps``, latency run seeds 1 to 3
     - 78,212, 77,130, 78,743
     - 78,212, 77,130, 78,743
   * - 10,000-byte frames, 477 ns of skew, -100 ppm
     - 24 underflows
     - 24 underflows

Other runs on the changed RTL:

- ``make unit``: 7 of 7 unit testbenches pass.
- ``signoff run signoff/barbuda_fhr.toml --only lock,design,bench,mutants -j 4`` with the
  new testbench: lock, design and bench pass (22 of 22 items), with ``relay_latency_ps``
  78,212 and every figure as in signoff-11. The runs took 41 s together, over the 40 s that
  the bench check asks for, which it notes. The same bench check had passed on the changed
  RTL before the testbench changes.
- ``make sweep``: 61 of 61 runs pass (the skew run at 20 marker intervals and three seeds, and
  the ``long`` run).
- The four-state check of the top's RTL (``scripts/xcheck.py``, the RTL half of
  ``make own-xcheck``): 34 of 34 outputs pass.
- ``make reset-sweep``: 488 of 491 cases pass, and three fail (see Reset sweep after the core
  reset alone). With that section's reference all 491 pass.
- Mutants in that run: 28 of 30 caught over all modules and 19 of 20 in control logic,
  against bars of 85% and 70%. The two survivors of all modules are the parser's
  ``header_pos`` reset constant and the PRB aligner's lane-11 index, which ``make formal``
  proves invisible at the outputs. The new survivor in control logic is the idle raise's
  counter with its saturation test inverted, so the raise never starts:

  ::

      note: survivor 92 (control): rtl/fhr_txpath.sv:91: 'quiet_cycles != 5'(IDLE_QUIET)' inverted, in the logic of u_txpath.quiet_cycles

  It moves TX FIFO reads by one core cycle, which no run at the ports can see with ideal
  clocks, so no bench check was added for it. ``scripts/rate_margin.sh`` on a copy of the RTL
  with this mutant misses at every corner, as on route-6's RTL:

  ::

      MISS ppm+100: 0 underflows, start 1.03, idle 0.80, relay 2.50, 4 s; idle below 0.85

- Yosys (``read_slang``, ``synth -run begin:fine``) reads and maps the changed RTL with no
  warning, as before, with 35 more cells at that stage.

Reset sweep after the core reset alone
--------------------------------------

With the changed RTL three cases of ``make reset-sweep`` failed, each with ``core_rst_n``
alone in traffic: ``reg`` at step 3 of 14, ``strobe`` at step 2 of 11 and ``readout`` at
step 2 of 17.

::

    [42410000] disturbance begins
    [42709000] south trace: frame 920 lost, sent at 42554 ns
    [42709000] ERROR south: frame 921 differs from the expected rewrite but has a good FCS
    [42733000] ERROR south: frame 922 differs from the expected rewrite but has a good FCS

The reset testbench took a frame's expected rewrite from the host configuration when the frame
was queued, and a core reset did not change it. The lanes now keep ``AM_INTERVAL`` (127)
through the core reset and hold marker lock, so the deskew aligns on the next marker set and
the relay forwards frames about 300 ns after the reset, before the testbench has written its
configuration again. On route-6's RTL the reset returned ``AM_INTERVAL`` to 16,383, no
marker set matched and nothing was relayed in that window. At the product's interval of
16,383 the old RTL kept the interval too and would relay in the same way.

We printed the bytes of the five failing frames (921, 922, 1902, 1961, 1962) from a scratch
copy of the testbench. Each started on the north pins after the reset was released and is
whole. DA and SA are zero, the eAxC ID is the received one (0x3007 in frame 1902, where the
host table forwards 0x4007), every other byte is as sent, and the regenerated FCS is good.
That is the rewrite with the reset values of the register table, which the interface
description gives for this window (section Resets), so the RTL is not at fault.

The reset testbench now keeps the host configuration as its list of register writes and,
beside it, the configuration that the register file holds. Asserting ``core_rst_n`` sets the
latter to its reset values (MAC registers 0, no valid eAxC entry), and each register takes
the host value again when its write ends. The expected rewrite is taken from it when a frame
is queued, and again at each change for every frame whose start block has not yet entered
the north stream, because the relay reads that frame's header after the change. A frame
that started before the reset keeps the old rewrite and may still be lost inside the
disturbance, as before. The configuration is written with traffic stopped, so no header is
read while a write is in flight. No other check, tolerance or case was changed.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - run on the bench-5 RTL
     - earlier reference
     - new reference
   * - ``make reset-sweep``
     - 488 of 491
     - 491 of 491
   * - ``make reset-sweep-selftest``
     - not run
     - fails on its bad case, with every expected line reported
   * - ``sweep_a`` on a scratch copy of the RTL that keeps the MAC registers through
       ``core_rst_n``
     - not run
     - 2 misses (``reg`` step 3, ``strobe`` step 2), frames 921, 922 and 1902

In the passing sweep frames 921, 922 and 1902 are no longer reported lost, so they were
compared with the reset configuration's rewrite and matched. The main bench does not use the
reset testbench and was not run for this change, and neither was ``make reset-sweep-gates``.

Mutant 92
---------

We applied the survivor to a scratch copy of the RTL (line 91 of ``rtl/fhr_txpath.sv`` with
``==`` for ``!=``, so ``quiet_cycles`` stays at 0) and ran the twelve runs of the main bench on
it and on the bench-5 RTL, with the read-slack monitor of ``make own-rate-margin`` compiled in
and ``+margin``. Apart from the monitor's slack figures, every line that the runs print is the
same on both, the bench's figures and idle counts included. The start-block latency of every
frame is the same too, except in ``relock``, where 17 of 628 frames leave the south port one or
two tx_clk cycles earlier or later. No rule of the specification is broken either way, so no
check at the ports catches the mutant.

The read slack shows it. On the bench-5 RTL the smallest slack in the twelve runs is 1.12 blocks
(``txstart``, after a start) and 1.18 blocks on inserted idles (``resets``). With the mutant, 11
runs read on inserted idles with 0.80 or 0.81 blocks, under the 0.85 needed, and ``handshake``
makes no TX FIFO read. A check at 0.85 blocks would hold on the RTL and fail on the mutant, but
the main bench cannot carry it. The sign-off command's design check refuses a bench that binds
into the design, as a trial bind into ``fhr_txpath`` on a copy of the repository showed, and its
mutant check simulates a flattened netlist of the top, which has no ``fhr_txpath`` for a bind to
reach:

::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/fhr_tb_static.sv:252 bind fhr_txpath

Mutant 92 therefore stays a survivor, and the mutant check passes with 19 of 20 against its bar
of 14. ``scripts/rate_margin.sh`` on the mutant's RTL missed at every corner, as listed under
Results, so ``make own-rate-margin`` is the test that catches it. Its self-test in CI,
``make rate-margin-selftest``, applies the mutant to a copy of the RTL from
``tests/cases/rate_margin_no_raise.patch`` and passes only when the script fails with idle reads
below 0.85 blocks at ``ppm+100`` and ``latency1`` (0.80 at both), which took 72 s with the bench
compiled without C++ optimization (``--quick``). The main bench is unchanged, and
``signoff run signoff/barbuda_fhr.toml --only lock,design,bench`` passes on it
(22 of 22 items, the runs 42 s together).

What failed or was not run
--------------------------

- After ``core_rst_n`` alone the relay forwards frames with the reset MAC registers (DA and SA
  zero) and an empty eAxC table until the host writes them again. It starts about 300 ns after
  the reset, as soon as the deskew aligns on the next marker set. The design has no gate that
  holds the relay until it is configured, so a south neighbour sees these frames. This is a
  weakness of the design, stated in the interface, and it is not changed here.

- The corner of 10,000-byte frames at 477 ns of lane skew and -100 ppm still underflows. It
  lies beyond the 180 ns that the specification requires and stays on the pending list.
- The receive resets now also reach clk_core synchronizers, which need a hold exception from
  ``rx_rst0_n`` to ``rx_rst3_n`` to clk_core like the other reset ports have. No timing or
  crossing check was run on it here.
- No synthesis by the flow, layout, gate-level simulation, coverage, crossing check or reset
  sweep on netlists was run on the changed RTL.
