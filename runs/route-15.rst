route-15: the twelve mends laid out with the partition at 58%
==============================================================

Route-15 is ``make signoff RECORD=1 THREADS=12 SIDE_THREADS=3`` in a clone of commit 5f9bfd5
with a ``build/`` that started empty on a new machine, at 20:33 UTC on 2026-12-29. It lays out
both levels from the RTL of route-14 (runs/route-14.rst), whose run was cut off by the
machine's stop, with the partition's core narrowed from 1,788 to 1,708 sites (92.232 x
80.19 um). The commits between 8066b7c and 5f9bfd5 change the bench, the sweep, the netlist
four-state check and documents, and no RTL or constraint.

RTL changes since route-12
--------------------------

Each mends a defect found by simulation at the top's ports, with a test that failed before the
mend (commit messages give the story):

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - defect
     - mend
     - test (make sweep)
   * - a reserve window with no idle block between frames builds no reserve, and the TX FIFOs
       underflow at the north marker hole
     - a pair that ends one frame and starts the next is a gap: an insert there sends the end
       with an idle and then an idle with the start (331a878)
     - ``joined``, six runs: TX_RESTARTS 8 and 168 frames lost in each before, none after; the
       transmit path's unit bench: 2 underflows before, none after
   * - a MAC register write in traffic sends a frame whose FCS covers the old MAC bytes
     - the bytes sent and the bytes of the FCS word come from one register sample in stage 3
       (77e5073)
     - ``mac_writes``, seeds 1 and 2: 18 and 33 frames with a bad FCS of about 7,700 before,
       none after
   * - runts of 8 to 11 bytes leave wrong FCS bytes when the reorder's output has a gap after
       their first pair
     - a start pair whose second block is data waits in stage 2 for the next pair
       (0252958)
     - ``short_runts``, seeds 1, 2, 4 and 5: 373, 306, 280 and 331 of 400 runts right
       before, 400 after; the relay unit bench's start latency check: 13 misses before
   * - Ethernet padding after a short eCPRI payload is taken as a section
     - the payload end is applied in the pair of the payload size and the next, and no
       section header opens at or past it (6d6d9e2)
     - ``padding``, seeds 1 and 2: PRBs missing and foreign and SYMBOLS_MUTED 4 before, none
       after
   * - a bad marker that resembles no marker reaches the RX FIFO and realigns the port
     - a locked lane removes the block at every expected marker position, good or not; a
       moved marker right after a failing one leaves the next block unmarked (ddb5a1a)
     - ``bad_marker`` at three intervals: REALIGNS 3 and 90 to 367 frames lost before, 0 and
       0 after; ``relock`` with three bad markers on all 20 lanes and ``repeat_lanes``
       (bc30c05) for the two marker lock mutants that the first tests left alive

Beside the layout
-----------------

The RTL checks passed: own-static (20:33 to 20:54), own-rate-margin (16 of 16 corners, to
21:22) and reset-sweep (to 21:35). ``make formal`` missed at 22:17: the RX FIFO reset proof
was undecided at its limit of 1,800 s. Run again alone at 23:45 it was undecided at 1,800 s
once more, and with a limit of 5,400 s (``make -C tests/formal rx_reset_sync relay_count
PDR_SECONDS=5400``) it was proved in 2,264 s, its bad case gave its counterexample and the
bound proof and its self-test behaved as before. The other three proofs and their bad cases
passed in each run. 4165128 raises the limit to 5,400 s. ci-15, a CI rehearsal (``.ci/run`` in a
clean clone of 5f9bfd5 with an empty ``HOME``, at the lowest priority beside the layout) passed
in 6,425 s (``route-15/ci-15.txt``). Its top run read coverage 99.4% of lines and 98.5% of
branches, mutants 93.3% and 90.0% with survivors 10 and 15 and control survivors 93 and 95,
relay latency 78,212 ps and marker round latency 93,660 ps.

Partition
---------

The partition's layout took 78 minutes at 12 threads (20:33 to 21:51), beside the CI
rehearsal. Global routing had no overflow (M2 at 47.3%) and its repair inserted 59 hold
buffers; detailed routing ended with no violation. The closing ECO took setup from +171.4 to
+155.8 ps and hold from +3.5 to +7.2 ps with 3 swaps. The final database holds 28,429 cells,
4,294.4 um2 of cells and taps over the 7,396.1 um2 core, 58.06% (own floorplan figure on the
partition alone, ``route-15/own-floorplan-lane.txt``), and 23.0% of its cells are SLVT.
Slack by clock from the extracted parasitics is in ``route-15/fhr_lane-final-report-slow.txt``
and ``-fast.txt``; the picture is ``route-15/fhr_lane.png``.

signoff-44, the partition's run of ``make signoff`` (``signoff run signoff/fhr_lane.toml
--record -j 3``, 22:17 to 01:18, ``route-15/lane-signoff-44.txt``), gives SIGNOFF PASS, 26
checks, with the 23 figures recorded in runs/signoff.csv. Setup +155.8 ps at SS (route-12:
+173.2), hold +7.6 ps at FF (+7.2), IR drop 0.51% (0.44%), 5.19 mW (5.42), 4,264 um2 of cells
(4,460), 135,180 um of wire, coverage 100% of lines and branches, mutants 96.7% and 85.0%.
Survivors: 0 (a TX gearbox tail bit) and the control mutants 95 (marker lock ``candidate``
stuck at 1 at the expected position, which ``make formal`` proves invisible while
``AM_INTERVAL`` is 1 or more; it was 94 before), 97 (``tx_reset`` stuck at 0 in the TX
gearbox's rephase) and 108 (``block_valid`` inverted as the condition of the marker lock's
``missed`` flop).

own-xcheck (01:18 to 01:24) passes: the top's RTL, and the partition's final netlist in each
of lanes 0 to 3, where 16 marker-lock count flops per lane are loaded by the resolution step
and 3,486 flops stay unknown when the check starts (the same counts as route-14's netlist).

Top
---

Synthesis ran from 21:51. The tree step put two delay buffers ahead of the register tree (the
top's median on the placement estimate from 464.5 to 516.8 ps against the partitions'
registers at 533.2 ps; route-12: 565.3 ps), hung 24 leaf buffers by hooks of their own and
placed 79 far hook buffers, 42 of them stepped for room. The global route read the top's
median at 580.8 ps (route-12: 646.6 ps). Global routing had no overflow (23:14) and its repair
inserted 385 hold buffers. Detailed routing took 2 hours 4 minutes at 12 threads (route-12:
56 minutes), beside the partition's sign-off run and the proofs on a slower machine: 30,342
violations after the first pass, 3,416 and 2,149 after the next two iterations, and none at
its end (01:26). The closing ECO read setup +27.6 ps (route-12: +7.5 ps) and took hold from
+3.8 to +6.1 ps with 14 swaps in its own session, and shift setup from -157.9 to +55.3 ps with
89 swaps. The top's layout ended at 01:50. ``make top-final-report`` on the final database
(``route-15/barbuda_fhr-final-report-slow.txt`` and ``-fast.txt``, one corner a session)
reads clk_core setup +27.6 ps at the slow corner and hold +6.7 ps at the fast corner, no
negative slack in any clock, 105,656 cells and 14,705 um2 of cells. The pictures are
``route-15/barbuda_fhr.png`` and ``route-15/barbuda_fhr_placement.png``.

signoff-45, the top's run of ``make signoff`` (``signoff run signoff/barbuda_fhr.toml --record
-j 9``), and the flat checks beside it started at 01:50. They were stopped unfinished when this
record was committed: the top has a routed and
closed layout with no sign-off verdict. own-sta passed (01:50 to 02:03,
``route-15/own-sta.txt``): clk_core setup +27.6 ps at SS and hold +6.7 ps at FF, shift mode
passing too. own-clocks at SS (``route-15/own-clocks-slow.txt``) misses on clk_core skew,
110.0 ps against 100 ps, while its insertion passes at 564.5 ps (route-12: 596.3 ps, a miss,
with 98.7 ps of skew): the top's 24 SRAM clock pins arrive first (454.5 ps), the top's
registers last (477.7 to 564.5 ps), and the partitions' registers at 491.4 to 531.2 ps.
tx_clk (327.5 ps, 43.0 ps) and rx_clk0 to rx_clk3 (199.5 ps, 14.7 ps) pass, and inside the
partition clk_core reads 211.1 ps of insertion and 25.4 ps of skew. Its fast corner, and
own-crossings, own-floorplan, own-scan, reset-sweep-gates, own-ports and own-ir, have no
result.

Listed weaknesses
-----------------

Found while making the five mends and their tests, and not mended:

- A frame longer than the 64-row reserve window can still underflow the TX FIFOs at the north
  marker hole, as the plan says. A pair that holds data of one frame and the next frame's start
  is not split, since that would cut a frame. Inserted pairs delay a joined start: the
  transmit path's unit bench reads a worst start latency of 44.2 ns (43.8 ns before 331a878).
- ``short_runts`` finds the old fault only at some lane skews (seeds 3 and 6 passed on the old
  RTL, so the sweep runs seeds 1, 2, 4 and 5). ``mac_writes`` accepts any value ever written
  to a MAC register, so it does not check the order of writes. The marker round latency of the
  bench moved from 92,306 to 93,660 ps.
- A section header that straddles the eCPRI payload end still opens a section (the interface
  allows it; the bench's model needs the whole header). Some cut lengths of the padding run are
  not compared (the 27-byte cut with VLAN, and cuts that end in the eAxC bytes, 20 to 23
  bytes), and a partial PRB at the payload end in the first two pairs is not tested.
- The relock run's near-marker case now expects the block to be removed; it was not run against
  the RTL before ddb5a1a with that expectation. A repeated block at ``AM_INTERVAL`` 127, seed
  2, returns alignment 2,006 ns after the marker (446 ns before ddb5a1a).
- Top control survivor 95 (``missed`` stuck at 0 in one slot) is caught by the
  ``repeat_lanes`` run of ``make sweep`` and by ``make marker-lock-selftest``, not by the
  sign-off bench. Partition survivors 0 and 97 are not traced. Partition control survivor 108 (``missed`` set only in
  cycles with no block) is caught by ``repeat_lanes`` (a patched bench with the mutant in slot
  2 of every lane missed the repeat on lanes 7, 16, 17 and 18, and in every slot on all 20;
  the same bench without it passes), which ``make marker-lock-selftest`` now holds (run end to end after d11c385: MARKER LOCK
  SELF-TEST PASSED, the three mutants failing in both their slot and every slot); the
  sign-off bench still lets it live.
- The netlist four-state check's load step (019d762) rests on Yosys's cell models at zero
  delay and takes the unknown inputs of a flop's cone as independent; about 3,486 FIFO flops
  per lane stay unknown through reset and are not judged; the check's result depended on
  synthesis structure before that step.
- The top does not repeat exactly at a fixed thread count (route-13 against route-12), so a
  top layout of the same commit can differ from this record's.
- The sign-off bench's runs took 67 s (partition) and 99 s (CI rehearsal) on this loaded
  machine against 40 s.
