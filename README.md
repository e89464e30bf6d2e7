# barbuda-fhr

barbuda-fhr is the 100GbE fronthaul relay and local-extract block of a cascaded O-RAN radio unit.
It receives the shared-cell downlink on a north 100GBASE-R port (four 25.78 Gb/s lanes), relays
every frame cut-through to the south port with its MAC addresses and eAxC ID rewritten and its FCS
regenerated, absorbs 100 ppm between the ports, and decompresses the U-plane sections of its own
four antennas into a symbol grid that four AXI4-Stream outputs play to the iFFT. It is built on
ASAP7 with clk_core at 1.0 GHz, four recovered lane clocks, 24 SRAMs, a top level `barbuda_fhr`
and one lane partition `fhr_lane` placed four times.

![Top level of route-9, placement: the four lane partitions on the west edge with the keep-out between lanes 1 and 2, the eight deskew SRAMs beside them and the sixteen grid SRAMs in four columns](runs/route-9/barbuda_fhr_placement.png)

The design is **not signed off**. Route-9 (runs/route-9.rst) is the top `barbuda_fhr` built
again from its clock tree step on commit 9134646, on route-8's placement and tree builder
result, on route-7's synthesis and floorplan of the top and on route-7's partition; it is not a
clean `make signoff`. The lane partition `fhr_lane` gives SIGNOFF PASS (signoff-18, route-7's
layout, run again; with the release bars in signoff-14) at 58.55% utilization. The top's full
run signoff-21 passes every check of the design, is OPEN on the 'tool:' row for the west
ports alone, and ends in SIGNOFF FAIL only because one recorded figure moved up (setup,
+34.3 ps against the recorded +6.0 ps); check-22 recorded the new figures, and no full run has
been made with them since. The own checks pass on route-9 but one, the rate adapter's corner
beyond the required lane skew. The flat clk_core skew is now 76.6 ps at SS and 63.5 ps at FF
against 100 ps (route-8: 141.1 ps), with insertion 551.6 ps against 595 ps, since the tree step
delays the top's register tree to meet the partitions' registers; the flat shift path into
`u_lane3` now has +13.4 ps (route-8: -7.1 ps).

The RTL is frozen. Later RTL changes need a reason from a report, a review finding or a failing
test, and each is recorded in runs/. Ten have been made since the freeze: two for the gatesim
failures of signoff-1 and signoff-2 (runs/route-2.rst), three for the failing skew and long
runs and the rtl check (runs/route-3.rst), three in route-6 (runs/route-6.rst), and two for
`make own-static` and `make own-rate-margin` (runs/bench-5.rst), built first in route-7.
Route-8 and route-9 changed no RTL.

## Targets and measured results

Every top figure is route-9's (commit 9134646, top rebuilt from its clock tree step): its
sign-off run signoff-21 and the own checks of that build. The partition's are signoff-18's and
signoff-14's on route-7's partition layout, which route-8 and route-9 reuse; the RTL checks are
those of 2b94261 (route-8), since no RTL changed after it.

| target | specification | measured | run |
|---|---|---|---|
| relay throughput, `relay_blocks_per_kcycle` | at least 2,000 | 2,000.0 | signoff-21, workload |
| decompression, `prb_per_kcycle` | at least 500 | 500.0 | signoff-21, workload |
| relay latency, `relay_latency_ps` | at most 80,000 | 78,212 | signoff-21, latency |
| skew run: lane skew, port offset | 180 ns, 100 ppm | 180.7 ns, 100 ppm | signoff-21, skew seed 1 |
| skew run: FCS errors, FIFO overflows, frames | 0, 0, at least 200 | 0, 0, 210 on RTL; the gate-level runs of both final netlists pass (24 of 24) | signoff-21, bench and gatesim |
| coverage, lines and branches | at least 90% | top 99.9% and 99.6%, partition 100% and 100% | signoff-21, signoff-18 |
| mutants caught, main bench alone | 85% of 30, 70% of 20 | top 93.3% and 95.0%, partition 93.3% and 80.0% | signoff-21, signoff-14 |
| fhr_lane full sign-off run | SIGNOFF PASS | SIGNOFF PASS, 26 checks; setup +136.3 ps, hold +8.1 ps; also with `--release` | signoff-18, signoff-14 |
| barbuda_fhr full sign-off run | SIGNOFF PASS | SIGNOFF FAIL on one recorded figure that moved up (setup), every check of the design passing and electrical OPEN on the 'tool:' row alone (miss); check-22 recorded the figure | signoff-21, check-22 |
| partition utilization | 58%, accepted 57% to 59% | 58.55% | route-9, own-floorplan |
| fhr_lane static IR drop | at most 1.5% | 0.22%, 5.30 mW | signoff-18 |
| top static IR drop | at most 1.5% (top's share) | VDD 1.42%, VSS 1.22% | signoff-21 |
| static IR drop, both levels added | at most 3% | VDD 1.64%, VSS 1.42% | route-9, own-ir |
| top setup at sign-off, func and shift | not negative | +34.3 ps func SS, +142.3 ps shift SS | signoff-21 |
| top hold at sign-off, every corner | not negative | +21.9 ps SS, +16.7 ps TT, +7.5 ps FF, both modes | signoff-21 |
| top slew at sign-off | 320 ps | 0 pins over, worst 280.3 ps | signoff-21 |
| top clock-pin slew | 60 ps at TT | 51.6 ps | signoff-21 |
| top port skew at port registers | 50 ps | 30.9 ps | signoff-21 |
| top cells | at most 174,000 logic cells | 86,942 | signoff-21 |
| die area | at most 100,900 um2 | 100,847 um2 (259.2 x 389.07 um) | signoff-21 |
| top detailed route | no violation | 0 violations, 77 min at 12 threads | route-9 |
| flat setup and hold, both netlists, SS and FF | not negative | pass; clk_core setup +34.3 ps SS, hold +7.7 ps FF; shift setup +13.4 ps SS from `lane_core_rst_n[0]` into `u_lane3` (route-8: -7.1 ps) | route-9, own-sta |
| flat clk_core insertion and skew | at most 595 ps and 100 ps | 551.6 ps and 76.6 ps at SS, 366.4 ps and 63.5 ps at FF | route-9, own-clocks |
| flat tx_clk, rx_clk insertion and skew | 595 and 100 ps, 350 and 80 ps | pass; tx_clk 40.1 ps skew at SS | route-9, own-clocks |
| Gray bus crossings, flat, 88 buses | bit skew at most 150 ps, path at most 1.0 ns | all within both at SS and FF (worst 74.7 ps and 167.1 ps) | route-9, own-crossings |
| channels between partitions | at most 12 um | 6.21 and 5.92 um | route-9, own-floorplan |
| SLVT share | at most 32% | partition 21.9%, top 9.8%, chip 16.1% | route-9, own-floorplan |
| scan shift, final netlists | every chain | all 16 top chains and 3 partition chains | route-9, own-scan |
| four-state, top RTL and partition netlist | no control output unknown after reset | pass; `tx_data` defined from the first tx_clk edge in reset | route-8, own-xcheck (RTL and the partition, unchanged since) |
| reset sweep, RTL and final netlists | no transfer lost, no port accepting in reset | 491 of 491 cases on RTL (route-8) and on the final netlists of route-9 | route-8, route-9, reset-sweep |
| static crossings hold under running consumers | no change while the consumer runs | pass | route-8, own-static |
| rate adapter fill margin | 0.85 blocks at every read | 15 of 16 corners; 477 ns lane skew at -100 ppm underflows (miss) | route-8, own-rate-margin |
| west ports, own stand-in for port_buffers | each alone with its partition pin | 644 of 644 pass, 1.01 um | route-9, own-ports |

## Open items

Each miss stands in `signoff/pending` with its figure and cause.

- The flat clk_core skew passes on route-9 (76.6 ps at SS), built from route-8's placement
  with the new tree step, and the flat shift path into `u_lane3` passes (+13.4 ps), but its
  cause, synthesis merging the four partitions' core reset flops into one, is fixed only in the
  committed synthesis (a92cdfa), which has been placed once as a trial and not routed. Neither
  comes from a clean `make signoff` yet.
- The rate adapter's corner at 477 ns of lane skew, beyond the 180 ns required, underflows 24
  times with 0.04 blocks of relay slack; the other 15 corners pass with at least 2.33 blocks.
- Sign-off tool limit, a 'tool:' row: the command takes the partitions' pins for logic and so
  finds the 640 west data ports unbuffered; signoff 1.6d gives the same on route-8 and
  route-9.
  `make own-ports` stands in: each of these ports' nets, and those of `rx_clk0` to `rx_clk3`,
  joins only the port and its partition pin, 1.01 um of wire, and the partition's own run
  passes port_buffers. `rx_rst0_n` to `rx_rst3_n` now keep their port buffers, since they
  also feed the top's consumer reset synchronizers, and are left to the sign-off command.
- No full sign-off run of the top ends in SIGNOFF OPEN yet: signoff-21 failed on the moved setup
  figure, which check-22 recorded.
- Mutants: top survivors 11 (PRB aligner lane-11 write), 14 (parser `header_pos` reset
  value) and 92 (the idle raise's quiet counter, which only `make own-rate-margin` catches);
  `make formal` proves 11 and 14 invisible at the outputs. Partition survivors 0 and 9, and
  93, 95, 98 and 106 (signoff-14): the RX FIFO synchronizer stage is proved invisible under
  the minimum reset lengths, `meta_n` stuck at 1 stays an undecided proof, and the others
  have not been traced.
- The bench runs took 63 s together in signoff-21, beside the own checks, against the 40 s
  that the bench check asks for; it passes with a note.
- The closing swaps' own session reads setup -2,451.5 ps after its hold swaps (route-9), from
  its parasitics after `replace_cell`; the sign-off run, which extracts the swapped layout
  anew, reads +34.3 ps. The routed fix-up (`FHR_TOP_ECO_FIX=1`) stays off and was not needed
  on route-8 or route-9.
- The hand-off SDCs source the sign-off command's `/opt/signoff/sdc.tcl`.
- `make handoff` built the hand-off views from route-9, and `make handoff-check` passes on
  them (runs/route-9/handoff-check.txt); the top's clk_core hold at FF reads +7.7 ps on the
  partition's views and flat alike.
- Release 1.0 is not made: the top has no full sign-off run ending in SIGNOFF PASS or OPEN,
  no clean `make signoff` of the current commit has been made, and own-rate-margin misses one
  corner.

## Use

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, OpenROAD and OpenSTA, Yosys with slang, Verilator 5,
Icarus Verilog and Python 3. `make model` also needs the Debian package rumur.

| command | what it does |
|---|---|
| `make ci` | the test command: reference model check, unit tests, the bench sweep, self-tests of the own checks, `signoff run` of lock, design, bench, coverage and mutants, partition coverage, `fhr_lane` through placement with the floorplan check, and the early sign-off of both levels |
| `make signoff` | both levels from the checkout to GDS with their closing ECOs, `signoff run` on each, and the own checks below; fails on any miss, open items included |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels in `build/handoff`, from each level's final files (it builds no layout) |
| `make handoff-check` | loads each hand-off view once in the tool that would use it, and writes the top's timing on the partition's views beside flat timing |
| `make lane-abstract`, `make top-eco` | each level to GDS through its closing ECO |
| `make lane-final-report`, `make top-final-report` | slack by clock from the extracted parasitics, one corner a session, areas and a layout picture |
| `make model`, `make unit` | the Murphi models of alignment and reorder; the unit smoke tests |
| `make sweep` | the skew run at 20 marker intervals from 90 to 511 with seeds 1 to 3, and the main bench's long-frame run (61 runs) |

The project's own checks, each with a self-test on a bad input in CI:

| target | what it checks |
|---|---|
| `make own-sta` | flat setup and hold across the hierarchy, both modes, SS and FF, both netlists with their SPEF |
| `make own-clocks` | clock skew and insertion of clk_core, tx_clk and rx_clk0 to rx_clk3, flat from the top's ports, and inside the partition |
| `make own-crossings` | bit skew and path delay of every Gray bus, 80 in the partitions and 8 in the top |
| `make own-floorplan` | partition utilization (57% to 59%), channels between partitions, SLVT share |
| `make own-ports` | each west port of the top alone on its net with its partition pin, within 3 um, and that partition's own run passing port_buffers (stands in for the sign-off command's port_buffers at the top) |
| `make own-ir` | the IR drop of both levels added per rail, from the sign-off reports |
| `make own-xcheck` | four-state Icarus simulations of the top's RTL and the partition's netlist: no control output unknown after reset, `tx_data` defined from the first tx_clk edge in reset |
| `make own-scan` | a shift simulation through every scan chain at both levels |
| `make own-static` | two bench runs that fail when a value excepted as static changes while its consumer runs |
| `make own-rate-margin` | the rate adapter's TX FIFO read slack at its corners, and the latency at the same fill target |
| `make formal` | equivalence proofs that three surviving mutants change no output, with bad cases that must give a counterexample (about 18 minutes, in `make signoff`, not in CI) |
| `make reset-sweep`, `make reset-sweep-gates` | every reset at its minimum length, alone and together, from random starts and in each cycle of a transfer of every crossing, on RTL (in CI) and on the final netlists |

The SDC sets no clock-path slew limit, so no clock slew script is needed. `build/` holds every
result and is never committed. Placement and routing repeat exactly only at the thread count
that a run used: `make signoff` builds both levels at one count (`THREADS`, 12 unless set), as
route-7 did (route-8 rebuilt the top from placement at 12 as well; route-9 ran its tree step at 8
and the rest at 12), with the RTL checks and the partition's sign-off run beside the layout on
`SIDE_THREADS` (3).

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbenches |
| `model/` | the Python reference model and the Murphi models |
| `tests/` | unit tests, the four-state bench, the reference model's vectors and the own checks' bad inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library and the per-block setup, floorplan, power grid and clock files |
| `scripts/` | the project's own checks and utility scripts |
| `signoff/` | limits, sign-off configurations and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table and the records of deciding runs |
