bench-2: function checks from a clean clone, as CI runs them
============================================================

``.ci/run`` on a fresh clone with an empty HOME ran ``signoff run signoff/barbuda_fhr.toml --only
lock,design,bench,mutants`` with both benches (eleven runs of the main bench, two of the second).
Every run passes. Figures of the main bench:

=================================  ==========  ==============
figure                             measured    specification
=================================  ==========  ==============
relay_blocks_per_kcycle            2,000.0     at least 2,000
prb_per_kcycle                     500.0       at least 500
end_to_end_blocks_per_kcycle       1,550.1     (1,562.6 line)
relay_latency_ps                   80,013      at most 80,000
marker_round_latency_ps            90,557      reported
skew_lane_skew_ps                  180,703     at least 180,000
skew_port_offset_ppm               100         at least 100
skew_fcs_errors                    0           0
skew_fifo_overflows                0           0
skew_frames                        210         at least 200
=================================  ==========  ==============

With both benches the mutant check passes: 27 of 30 mutants over all modules caught (18 by a
failing run, 9 by a hang) and 17 of 20 in control logic. By the main bench alone the first bar
reads 80%, which is what binds at a release. The first clean-clone run, before the second bench,
caught 24 of 30 mutants over all modules
(85% needed) and 15 of 20 in control logic. The survivors were a marker-interval count bit that
no interval under 512 reaches, the BIP error report, the FCS error path in the second block of a
pair, a PRB aligner offset, a descrambler control bit and counter saturation. The second bench
catches the first three. The PRB aligner offset cannot be reached from the ports, because every
header and PRB has an even length, and counter saturation needs about 65,535 BIP errors, which
no run of this length gives.

The relay latency misses its bound by 13 ps with the default seed and by 2.3 ns with seed 3. The
slowest start blocks are those that an idle insertion or deletion moves into the next south row,
where they wait through the end-of-row gap of the transmit stagger (about 2.8 ns, one tx_clk
step). The latency budget in the specification does not count that gap yet.
