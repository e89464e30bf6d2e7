Route-20: the present RTL laid out again from an empty build, and the latency run's marker window
===================================================================================================

Route-20 is ``make top-route NUM_CORES=12`` in a clone of ab3342a with an empty ``build/``,
started at 22:42 UTC on 2026-12-31. The build of route-19 did not survive, so both levels are
laid out again from synthesis with route-19's settings: the partition through its closing ECO
and views (``make lane-abstract``), then the top. ab3342a differs from 7161f0e, the RTL of
route-19's top, only in the bench and the documents.

The latency run's marker window
-------------------------------

The reserve that the rate adapter inserts before a north hole stays in the TX FIFOs after the
round, until deletion windows between frames remove it. A start block that passes the adapter
in that time waits for the part not yet deleted. Runs of the latency run's kind at +100 and
-100 ppm, ``AM_INTERVAL`` 1,200, zero skew and 300 frames of 64 to 400 bytes showed three
frames over 300 seeds at 80,285 to 81,329 ps, 115 to 679 ns after a north round, which the
bench counted as meeting no marker round, since its window for north rounds reached only 8 rows
(102.4 ns) before the start block. ab3342a widens that window to 1 us before the start block
(66 rows after it, as before), as the plan's Verification and Latency budget sections now
say.

On ab3342a, with one Verilator build at ``-CFLAGS -O0`` (``route-20/latency-seeds.txt``):

- The latency run passes at seeds 1 to 40. The worst ``relay_latency_ps`` is 79,648 (seed 1),
  352 ps inside the bound; over the same seeds with the former window it was 79,902 (route-19).
  111 to 122 of the 240 frames meet no marker round in each seed (118 at seed 1, against 148
  in signoff-11 with the former window and an earlier RTL).
- Seeds 1 to 3 read 79,648, 77,130 and 75,880 ps (route-19: 79,648, 77,130 and 76,065), and
  ``marker_round_latency_ps`` 95,403, 92,828 and 97,662, as before.
- ``+test=interval +frames`` times 98 frames outside any marker round (at least 50 needed),
  worst 76.2 ns, and passes.

rtl-20, ``signoff run signoff/barbuda_fhr.toml --only lock,design,bench,coverage,mutants -j 2
--out build/rtl-20`` in a clone of ab3342a (22:59 to 00:58, ``route-20/rtl-checks.txt``), passes
its five checks: bench 22 of 22, ``relay_latency_ps`` 79,648, ``marker_round_latency_ps``
95,403, 118 frames without a marker round and 122 with, 18,700 idles inserted and 197 deleted
in the latency run; coverage 99.4% of lines and 98.5% of branches; mutants 93.3% and 90.0%
with rtl-19's survivors (10 and 15, control 93 and 95). The figures other than the latency
run's counts equal rtl-19's.

Not re-read: the run records of earlier routes keep the figures of their own runs, under the
former window.

Partition
---------

The partition's layout took 90 minutes at 12 threads (22:42 to 00:12) and repeats route-15's
and route-19's: the closing ECO read setup +155.8 ps and hold +7.2 ps after 3 swaps, as
before. Its views were written for each corner in a session of its own.

Its sign-off run, signoff-50 (``signoff run signoff/fhr_lane.toml --record -j 3`` in the route-20 clone
at ffdbc79), started at 01:43 beside the top's detailed route. By 04:20 it had passed lock,
placement, size, structure, design, lvs, grid, equiv, crossings, routing, parasitics,
electrical, corners, slack and bench, and it was still running when this record was committed;
the end of the session stops it. signoff-49 (route-19) gave SIGNOFF PASS on the same layout. The
top's sign-off run needs this build's own partition verdict (its check levels reads the
partition's run in the build), so the run must be made again.

Top
---

Synthesis gave route-19's netlist (54,612.9 um2), and the tree step printed route-19's summary
lines word for word: median 526.6 ps on the global route, 16,804 sinks from 474.3 to 561.4 ps,
the partitions' registers at 547.8 to 566.4 ps. From the global route on, the run departs from
route-19's at the same thread count: a total routing demand of 1,935,183 against 1,935,581,
336 buffers from the slew and capacitance repair against 359, setup +1.0 ps on
``u_txpath.queue_entry`` after one buffer and 23 resizes against +2.2 ps, and 387 hold
buffers against 405 (hold +15.0 ps in both). Route-19's databases are lost, so the first
stage that differs is not known. Global routing had no overflow.

Detailed routing started at 02:04 at 12 threads and took 2 hours 9 minutes: 33,668, 3,933,
2,422, 90, 2 and 2 violations after its passes (route-19: 34,000, 4,038, 2,306, 66, 7 and 7),
and none at its end (04:14). The summary lines of the tree step, the global route and the
detailed route are in ``route-20/top-route.txt``. The flow's final stage (``make top-final``)
followed, and was at its report when this record was committed; the end of the session stops
it.

Not made
--------

The top's final stage (stopped at its report), its closing ECO with
IR spots taken from this layout's drop (``FHR_ECO_IR_SPOTS`` in ``flow/flow.mk`` still holds
route-16's two spots), its final reports and pictures, the partition's sign-off run in this
build, the top's sign-off run, the flat checks (own-sta, own-clocks, own-crossings,
own-floorplan, own-scan, own-ports, own-ir, reset-sweep-gates), the skew run on its netlist and
the hand-off views (``make handoff``, ``make handoff-check``). The last finished top layout is
route-17 (commit 5ba7a51).

The build lies outside the checkout. A checkout made later whose layout inputs have the same
content can take the build up again only if make does not see newer dates on them; otherwise
make redoes every stage from synthesis.
