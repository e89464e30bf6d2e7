bench-1: first testbench run on the integrated RTL
==================================================

``signoff run signoff/barbuda_fhr.toml --only lock,design,bench`` on the first integrated RTL.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 8 s
    FAIL  bench        20 of 21 items passed, 56 s
            fail run/test=markers: BENCH FAIL, after: [12368000] ERROR south: unknown block type 10
            note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow

Diagnosis
---------

With ``AM_INTERVAL`` at or below about 150 the south receiver model decoded some lanes wrongly
after the first south marker round. Probes on the transmit FIFOs, the rate adapter's output and
the slots showed that the design sent every block correctly and that all 20 lanes sent their
markers in one round. The fault was the receiver model's own. It took block lock at a false
offset on the unscrambled start-up idles, relocked lane by lane once scrambled data began, and
then aligned on markers of two different rounds, so lanes whose descrambler history came from the
other round decoded as unknown block types. This is review finding R3 inside the model.

Fix
---

The model now counts a marker only on a lane with marker lock, drops markers older than the
largest accepted skew and refuses a wider set, and realigns on a lost lock. The markers run was
given 300 frames so that at least 10 frames span a north marker and 10 meet a south round.

==================  ===================  ============================
figure              bench-1              after the fix (bench-2)
==================  ===================  ============================
runs passing        10 of 11             11 of 11
run time            45 s                 about 35 s
==================  ===================  ============================

The throughput figures of bench-1 were port rates (1,556.5 blocks and 416.7 PRBs per 1,000
cycles), which cannot show the capacity that the specification defines. The register file then
gained the PERF counters, from which the workload run now computes both figures.
