bench-3: both benches on the frozen RTL
=======================================

``signoff run signoff/barbuda_fhr.toml --only lock,design,bench -j 3`` ran the eleven runs of
the main bench. Every run passes, and the runs take 39.9 s of simulation together.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 13 s
    PASS  bench        21 of 21 items passed, 67 s
    figures: ... bench_relay_latency_ps=78212 bench_marker_round_latency_ps=86094 ...

The bench check does not run the second bench, which counts only for coverage and mutants. We
built it with the commands of ``make bench-run`` (Verilator at 3 threads instead of 4) and ran
``bip``, ``interval``, ``frames``, ``slot`` and ``long``. Then ``signoff run
signoff/barbuda_fhr.toml --only lock,design,coverage -j 3`` ran the four configured runs again
under the sign-off command's own models. Their logs match ours line for line, all four pass,
and coverage reads 99.89% of lines and 99.63% of branches, as in coverage-1.

Figures
-------

=================================  ==========  ==========  ==============
figure                             bench-2     bench-3     specification
=================================  ==========  ==========  ==============
relay_blocks_per_kcycle            2,000.0     2,000.0     at least 2,000
prb_per_kcycle                     500.0       500.0       at least 500
end_to_end_blocks_per_kcycle       1,550.1     1,550.1     (1,562.6 line)
relay_latency_ps                   80,013      78,212      at most 80,000
marker_round_latency_ps            90,557      86,094      reported
skew_lane_skew_ps (seeds 1, 2)     180,703     180,703     at least 180,000
                                               183,004
skew_port_offset_ppm               100         100         at least 100
skew_fcs_errors                    0           0           0
skew_fifo_overflows                0           0           0
skew_frames                        210         210         at least 200
=================================  ==========  ==========  ==============

The relay latency now meets its bound. Since bench-2 the rate adapter looks up its thresholds
per lane in line time. We ran the latency run by hand with seeds 2 and 3 as well, which give
77,130 and 78,743 ps.

The ``markers`` run passes with 300 frames checked, 14 across a north marker and 13 meeting a
south marker round, and no transmit restart. The workload run reads the PERF counters:

::

    workload: PERF_PAIR_WAIT 28378, PERF_PAIR_BLOCKS 56756, PERF_PRB_WAIT 11422, PERF_PRB_TAKEN 5711

What failed
-----------

The ``long`` run still fails with 9 errors. Good frames of 16,600, 17,000 and 17,001 bytes,
whose terminate block holds under 4 bytes and opens a lane pair, leave with an inverted FCS
and an error block and count in ``FCS_ERRORS``. It stays on the pending list.

::

    [13045000] ERROR south: frame 1 ended by an error block
    long: frame of 17000 bytes, start lane 0, terminate first in a pair
    [13572000] ERROR frame of 17000 bytes not relayed as expected
    summary: 8 frames sent, 1 checked, 4 bad as expected, 0 lost, 3 cut, 9 errors

We also ran the skew run by hand at other marker intervals, since bench-1 had seen it fail at
150. With seed 1 it fails at ``AM_INTERVAL`` 128 and 150 and passes at 140, 160, 191 and 250.
With seed 2 it passes at 150. In the failing runs the south port falls back to the idle
pattern, which the transmit path sends only while it restarts, and a few frames are lost:

::

    [12246000] ERROR south: south lanes lost alignment: idle pattern
    FIGURE skew_fifo_overflows 79
    summary: 210 frames sent, 203 checked, 0 bad as expected, 5 lost, 2 cut, 13 errors

The cause was not looked for, and neither interval is in the configuration.

Not checked here: mutants and gate-level simulation were not run, and the ``grid`` run drops
no grid write (``WRITES_DROPPED`` reads 0), so the dropped-write count is shown only by the
extract unit testbench.
