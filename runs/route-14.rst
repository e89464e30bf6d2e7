route-14: the layout of the twelve mends, cut off before the top's sign-off
==========================================================================

Route-14 is ``make signoff THREADS=12 SIDE_THREADS=3`` in a clone of commit 8066b7c with a
``build/`` that started empty, at 16:53 UTC on 2026-12-29. Its RTL holds the seven mends of
route-12 and the five listed in runs/route-15.rst. The machine it ran on was stopped at about
20:25 UTC, during the top's closing ECO, and its build folder went with it. No report excerpt
or picture of this run could be kept; the figures below were read from its logs and reports
while it ran and are not in runs/signoff.csv.

What it gave
------------

- The RTL checks beside the layout passed: own-static, own-rate-margin (16 of 16 corners),
  reset-sweep and formal.
- The partition's layout took 46 minutes (16:53 to 17:39): no overflow at global route, no
  violation after detailed routing, setup +102.8 ps and hold +7.8 ps after the closing ECO.
  Its final database held 4,288.7 um2 of cells and taps, 55.39% of the 1,788-site core, below
  the specification's 57% to 59%: the marker lock's mend (ddb5a1a) removed its code byte
  match, about 200 um2 over the 20 slots. Route-15 narrows the core to 1,708 sites (5f9bfd5).
- signoff-43, the partition's sign-off run with ``--record`` (``signoff run signoff/fhr_lane.toml --record
  -j 3``, started in place of the run of ``make signoff``) gave SIGNOFF PASS, 26 checks:
  setup +105.8 ps, hold +8.5 ps, 5.22 mW, 4,258.3 um2 of cells, 26,597 cells after synthesis,
  134,652 um of wire.
- own-xcheck missed on the partition netlist: 16 marker-lock count flops per lane stayed
  unknown through reset, because synthesis built their next state in a form that is 0 in
  two-valued logic and X in four-state simulation. 019d762 resolves such flops in the check
  (each load is listed in its report); on the same netlist the check then passed.
- The top's tree step took the register tree's median from 492.7 to 568.6 ps on the placement
  estimate and the global route read 636.3 ps. Global routing had no overflow and detailed
  routing (18:42 to 19:46) ended with no violation. The closing ECO was running when the
  machine stopped; the top's sign-off run and the flat checks were not made.
