# barbuda-fhr

barbuda-fhr is the 100GbE fronthaul relay and local-extract block of a cascaded O-RAN radio unit.
It receives the shared-cell downlink on a north 100GBASE-R port (four 25.78 Gb/s lanes), relays
every frame cut-through to the south port with its MAC addresses and eAxC ID rewritten and its FCS
regenerated, absorbs 100 ppm between the ports, and decompresses the U-plane sections of its own
four antennas into a symbol grid that four AXI4-Stream outputs play to the iFFT. It is built on
ASAP7 with clk_core at 1.0 GHz, four recovered lane clocks, 24 SRAMs, a top level `barbuda_fhr`
and one lane partition `fhr_lane` placed four times.

![Top level of route-11, placement: the four lane partitions on the west edge with the keep-out between lanes 1 and 2, the eight deskew SRAMs beside them and the sixteen grid SRAMs in four columns](runs/route-11/barbuda_fhr_placement.png)

The design is **not signed off**. Route-11 (runs/route-11.rst) is `make signoff` of both
levels at `THREADS=12` and `SIDE_THREADS=3`, of commit dee4ff1. It is not one uninterrupted
run from a clean checkout: the clone started empty at 4518950, its top's tree step stopped on
signal 11 in a new hold repair, and after the fix (which changes only that procedure, unused
before the tree step) make resumed from the top's tree step. The lane partition `fhr_lane`
gives SIGNOFF PASS (signoff-29), and SIGNOFF PASS under the release bars (signoff-28), at
58.55% utilization, bit for bit as route-10's. The top's run of `make signoff` (signoff-30)
passes every check of the design, hold at FF (+7.1 ps) and the VDD drop (1.46%) included, and
fails only on the pending rows of route-10's two misses, which were still listed, and on the
record. After ea63371 took those rows out, the closing run signoff-31 (`signoff run
--record`, the whole top) ends in **SIGNOFF OPEN** with electrical alone open, on the 'tool:'
row for the west data ports, where `make own-ports` stands in (below). No other check of the
top is open or failing.

Two own checks miss: own-clocks, on clk_core insertion alone (604.4 ps at SS against 595 ps;
skew 99.5 ps at SS and 71.3 ps at FF, within 100 ps), and own-rate-margin (15 of 16 corners,
the one beyond the required lane skew). Release 1.0 is therefore not made.

The RTL is frozen. Later RTL changes need a reason from a report, a review finding or a failing
test, and each is recorded in runs/. Ten have been made since the freeze: two for the gatesim
failures of signoff-1 and signoff-2 (runs/route-2.rst), three for the failing skew and long
runs and the rtl check (runs/route-3.rst), three in route-6 (runs/route-6.rst), and two for
`make own-static` and `make own-rate-margin` (runs/bench-5.rst), built first in route-7.
Route-8 to route-11 changed no RTL.

## Targets and measured results

Every figure is route-11's (commit dee4ff1, `make signoff` resumed at the top's tree step, the
earlier stages from 4518950; runs/route-11.rst): the sign-off runs signoff-28 (partition,
release bars), signoff-29 (partition), signoff-30 (top, the run of `make signoff`) and
signoff-31 (top, with the pending list of ea63371), and the own checks of that build.

| target | specification | measured | run |
|---|---|---|---|
| relay throughput, `relay_blocks_per_kcycle` | at least 2,000 | 2,000.0 | signoff-30, workload |
| decompression, `prb_per_kcycle` | at least 500 | 500.0 | signoff-30, workload |
| relay latency, `relay_latency_ps` | at most 80,000 | 78,212 | signoff-30, latency |
| skew run: lane skew, port offset | 180 ns, 100 ppm | 180.7 ns, 100 ppm | signoff-30, skew seed 1 |
| skew run: FCS errors, FIFO overflows, frames | 0, 0, at least 200 | 0, 0, 210 on RTL; the gate-level runs of both final netlists pass (24 of 24 at the top, 16 of 16 in the partition) | signoff-30, signoff-29, bench and gatesim |
| coverage, lines and branches | at least 90% | top 99.9% and 99.6%, partition 100% and 100% | signoff-30, signoff-29 |
| mutants caught, main bench alone | 85% of 30, 70% of 20 | top 93.3% and 95.0%, partition 93.3% and 80.0% | signoff-30, signoff-28 |
| fhr_lane full sign-off run | SIGNOFF PASS | SIGNOFF PASS, 27 checks; setup +136.3 ps, hold +8.1 ps; also with `--release` | signoff-29, signoff-28 |
| barbuda_fhr full sign-off run | SIGNOFF PASS | SIGNOFF OPEN, every check passing but electrical, which is open on the 'tool:' row alone (signoff-31); signoff-30, the run of `make signoff`, failed on three stale pending rows and the record | signoff-30, signoff-31 |
| partition utilization | 58%, accepted 57% to 59% | 58.55% | route-11, own-floorplan |
| fhr_lane static IR drop | at most 1.5% | 0.22%, 5.30 mW | signoff-29 |
| top static IR drop | at most 1.5% (top's share) | VDD 1.46%, VSS 1.31% | signoff-30 |
| static IR drop, both levels added | at most 3% | VDD 1.68%, VSS 1.51% | route-11, own-ir |
| top setup at sign-off, func and shift | not negative | +15.3 ps func SS, +118.6 ps shift SS | signoff-30 |
| top hold at sign-off, every corner | not negative | +28.5 ps SS, +18.4 ps TT, +7.1 ps FF, both modes | signoff-30 |
| top slew at sign-off | 320 ps | 0 pins over, worst 291.5 ps | signoff-30 |
| top clock-pin slew | 60 ps at TT | 34.3 ps | signoff-30 |
| top port skew at port registers | 50 ps | 24.6 ps | signoff-30 |
| top cells | at most 174,000 logic cells | 86,973 | signoff-30 |
| die area | at most 100,900 um2 | 100,847 um2 (259.2 x 389.07 um) | signoff-30 |
| top detailed route | no violation | 0 violations, 66.5 min at 12 threads | route-11 |
| flat setup and hold, both netlists, SS and FF | not negative | pass; clk_core setup +15.3 ps SS, hold +7.1 ps FF; shift setup +141.2 ps SS | route-11, own-sta |
| flat clk_core insertion and skew | at most 595 ps and 100 ps | 604.4 ps (miss) and 99.5 ps at SS, 396.4 ps and 71.3 ps at FF | route-11, own-clocks |
| flat tx_clk, rx_clk insertion and skew | 595 and 100 ps, 350 and 80 ps | pass; tx_clk 338.6 ps and 31.8 ps, rx_clk 205.4 ps and 19.7 ps at SS | route-11, own-clocks |
| Gray bus crossings, flat, 88 buses | bit skew at most 150 ps, path at most 1.0 ns | all within both at SS and FF (worst 83.6 ps and 184.6 ps) | route-11, own-crossings |
| channels between partitions | at most 12 um | 6.21 and 5.92 um | route-11, own-floorplan |
| SLVT share | at most 32% | partition 21.9%, top 12.7%, chip 17.4% | route-11, own-floorplan |
| scan shift, final netlists | every chain | all 16 top chains and 3 partition chains | route-11, own-scan |
| four-state, top RTL and partition netlist | no control output unknown after reset | pass; `tx_data` defined from the first tx_clk edge in reset | route-11, own-xcheck |
| reset sweep, RTL and final netlists | no transfer lost, no port accepting in reset | 491 of 491 cases on RTL and on the final netlists | route-11, reset-sweep and reset-sweep-gates |
| static crossings hold under running consumers | no change while the consumer runs | pass | route-11, own-static |
| rate adapter fill margin | 0.85 blocks at every read | 15 of 16 corners; 477 ns lane skew at -100 ppm underflows (miss) | route-11, own-rate-margin |
| west ports, own stand-in for port_buffers | each alone with its partition pin | 644 of 644 pass, 1.01 um | route-11, own-ports |

## Open items

Each miss but the record figure stands in `signoff/pending` with its figure and cause.

- The flat clk_core insertion (own-clocks): 604.4 ps at SS against 595 ps on route-11
  (route-9: 551.6 ps, route-10: 631.0 ps); the skew now passes (99.5 ps at SS, 71.3 ps at FF).
  The register tree is delayed until its median meets the partitions' registers, and the
  global route read that median at 615.2 ps (route-10: 592.4 ps) once the leaf hooks, far hooks
  and pads had loaded the upper nets. 74 of the top's registers come at 600 to 604.4 ps, the
  latest `u_extract.u_prb_align.g_lane[9].g_group[5].stored[3]`; they have not been traced.
- The correction rounds of the tree step on the placement estimate do not settle once the leaf
  hooks are in (worst miss 83 to 230 ps, over 110 of the 155 hooked pins moving every round);
  the pad rounds on the global route bring the pins to within 34 ps of their targets.
- Route-11 is not one uninterrupted run from a clean checkout (above): the partition and the
  top up to its placement were built at 4518950, the rest at dee4ff1.
- runs/signoff.csv holds route-11's figures, written by the closing run signoff-31.
- The rate adapter's corner at 477 ns of lane skew, beyond the 180 ns required, underflows 24
  times with 0.04 blocks of relay slack; the other 15 corners pass with at least 2.33 blocks.
- Sign-off tool limit, a 'tool:' row: the command takes the partitions' pins for logic and so
  finds the 640 west data ports unbuffered; signoff 1.6d gives the same on route-8 to route-11,
  tried again after route-10 as well (check-27).
  `make own-ports` stands in: each of these ports' nets, and those of `rx_clk0` to `rx_clk3`,
  joins only the port and its partition pin, 1.01 um of wire, and the partition's own run
  passes port_buffers. `rx_rst0_n` to `rx_rst3_n` keep their port buffers, since they also
  feed the top's consumer reset synchronizers, and are left to the sign-off command.
- Mutants: top survivors 11 (PRB aligner lane-11 write), 14 (parser `header_pos` reset
  value) and 92 (the idle raise's quiet counter, which only `make own-rate-margin` catches);
  `make formal` proves 11 and 14 invisible at the outputs. Partition survivors 0 and 9, and
  93, 95, 98 and 106 (signoff-24, signoff-28): the lost clear of the RX FIFO reset
  synchronizer's second stage is now the design, since that stage has no clear pin, and
  `make formal` proves the RX FIFO's outputs the same with it as with a clear at once under the
  minimum reset lengths. `meta_n` stuck at 1 stays an undecided proof, the others have not been
  traced, and the mutants have not been drawn again since the reset synchronizers changed.
- The closing swaps' own session reads setup -2,388.6 ps after its hold swaps (route-11), from
  its parasitics after `replace_cell`; the sign-off run, which extracts the swapped layout
  anew, reads +15.3 ps. The routed fix-up (`FHR_TOP_ECO_FIX=1`) stays off.
- The hand-off SDCs source the sign-off command's `/opt/signoff/sdc.tcl`.
- `make handoff` built the hand-off views from route-11, and `make handoff-check` passes on
  them (runs/route-11/handoff-check.txt); the top's clk_core reads the same slack on the
  partition's views as flat (hold +7.1 ps at FF).
- Release 1.0 is not made: route-11 misses own-clocks (insertion) and own-rate-margin (one
  corner), and `signoff run --release` of the top cannot pass while the 'tool:' row stays open;
  it was not run on route-11. The partition passes its release run (signoff-28).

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
| `make sweep` | the skew run at 20 marker intervals from 90 to 511 with seeds 1 to 3, the lane slip run at three intervals with seeds 1 to 3, the main bench's long-frame run, the runt, local-count and short-frame runs with seeds 1 and 2, the one-PRB section burst after a realignment with seeds 1 to 8, four marker-hole runs and the reset run with its clears watched (89 runs) |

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
| `make formal` | equivalence proofs that two surviving mutants, and the RX FIFO write side's reset taken at an edge, change no output, with bad cases that must give a counterexample (the RX FIFO proof alone takes about 23 minutes; in `make signoff`, not in CI) |
| `make reset-sweep`, `make reset-sweep-gates` | every reset at its minimum length, alone and together, from random starts and in each cycle of a transfer of every crossing, on RTL (in CI) and on the final netlists. On RTL every reset view that clears flops through their data must change only on its own clock's edges |
| `make reset-sweep-clear-selftest` | the register handshake cases on RTL whose reset synchronizers all assert at once, which must report `port_clear` and `file_clear` off their clock's edges (in CI) |

The SDC sets no clock-path slew limit, so no clock slew script is needed. `build/` holds every
result and is never committed. Placement and routing repeat exactly only at the thread count
that a run used: `make signoff` builds both levels at one count (`THREADS`, 12 unless set), as
route-10 and route-11 did, with the RTL checks and the partition's sign-off run beside the layout on
`SIDE_THREADS` (3). Route-11's partition came out bit for bit as route-10's and route-7's, all
built at 12 threads.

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
