# barbuda-fhr

barbuda-fhr is the 100GbE fronthaul relay and local-extract block of a cascaded O-RAN radio unit.
It receives the shared-cell downlink on a north 100GBASE-R port (four 25.78 Gb/s lanes), relays
every frame cut-through to the south port with its MAC addresses and eAxC ID rewritten and its FCS
regenerated, absorbs 100 ppm between the ports, and decompresses the U-plane sections of its own
four antennas into a symbol grid that four AXI4-Stream outputs play to the iFFT. It is built on
ASAP7 with clk_core at 1.0 GHz, four recovered lane clocks, 24 SRAMs, a top level `barbuda_fhr`
and one lane partition `fhr_lane` placed four times.

![Top level of route-12, placement: the four lane partitions on the west edge with the keep-out between lanes 1 and 2, the eight deskew SRAMs beside them and the sixteen grid SRAMs in four columns](runs/route-12/barbuda_fhr_placement.png)

The design is **not signed off**. Route-12 (runs/route-12.rst) lays out both levels again
from the RTL that mends seven defects (below), with `make signoff` at `THREADS=12` and
`SIDE_THREADS=3` in a clone whose `build/` started empty. Its layout is that of commit 410f9f9;
the commits after it change sign-off configuration, testbench and documents only. The lane
partition `fhr_lane`, now 96.552 x 80.19 um of core at 58.00% utilization, gives
SIGNOFF PASS in its closing run signoff-35 (`signoff run --record`), after its crossing
entry of the synchronized receive reset was made to name the flop that synthesis keeps
(signoff-32, the run of `make signoff`, failed on that entry and on the record). The top's
closing run signoff-38 (`signoff run --record`, after its own crossing entry was narrowed
likewise) ends in SIGNOFF FAIL on levels alone, with electrical open on the 'tool:' row for the west data ports, where `make own-ports` stands in. The levels check found no run of the partition that had judged its GDS, because signoff-35 was still rewriting its reports when signoff-38 started; check-39 (`--only lock,levels`) passes right after. Every other check of the top passes.

One own check misses: own-clocks, on clk_core insertion alone (596.3 ps at SS against 595 ps;
skew 98.7 ps at SS and 75.9 ps at FF, within 100 ps). own-rate-margin now passes all 16
corners. Release 1.0 is not made.

The RTL is frozen. Later RTL changes need a reason from a report, a review finding or a failing
test, and each is recorded in runs/. Seventeen have been made since the freeze: two for the
gatesim failures of signoff-1 and signoff-2 (runs/route-2.rst), three for the failing skew and
long runs and the rtl check (runs/route-3.rst), three in route-6 (runs/route-6.rst), two for
`make own-static` and `make own-rate-margin` (runs/bench-5.rst), built first in route-7, and
seven in route-12 for simulated and read defects, each with a bench test that failed before
(runs/route-12.rst): the transmit FIFOs' underflow after a north marker hole, a lane slip
found late, PRBs lost in one-PRB section bursts, wrong FCS bytes in runts, FRAMES_LOCAL and
FRAMES counted twice for short frames, and reset clears asserted off the far clock's edges.

## Targets and measured results

Every figure is route-12's (runs/route-12.rst): the closing sign-off runs signoff-35
(partition, `--record`) and signoff-38 (top, `--record`), and the own checks of the run of
`make signoff` with the layout of 410f9f9.

| target | specification | measured | run |
|---|---|---|---|
| relay throughput, `relay_blocks_per_kcycle` | at least 2,000 | 2,000.0 | signoff-38, workload |
| decompression, `prb_per_kcycle` | at least 500 | 500.0 | signoff-38, workload |
| relay latency, `relay_latency_ps` | at most 80,000 | 78,212 | signoff-38, latency |
| skew run: lane skew, port offset | 180 ns, 100 ppm | 180.7 ns, 100 ppm | signoff-38, skew seed 1 |
| skew run: FCS errors, FIFO overflows, frames | 0, 0, at least 200 | 0, 0, 210 on RTL; the gate-level runs of both final netlists pass (24 of 24 at the top, 16 of 16 in the partition) | signoff-38, signoff-35, bench and gatesim |
| coverage, lines and branches | at least 90% | top 99.8% and 99.0%, partition 100% and 100% | signoff-38, signoff-35 |
| mutants caught, main bench alone | 85% of 30, 70% of 20 | top 93.3% and 95.0%, partition 90.0% and 85.0% | signoff-38, signoff-35 |
| fhr_lane full sign-off run | SIGNOFF PASS | SIGNOFF PASS, 26 checks; setup +173.2 ps, hold +7.2 ps | signoff-35 |
| barbuda_fhr full sign-off run | SIGNOFF PASS | SIGNOFF FAIL on levels alone, which check-39 passes; electrical open on the 'tool:' row alone | signoff-38 |
| partition utilization | 58%, accepted 57% to 59% | 58.00% | route-12, own-floorplan |
| fhr_lane static IR drop | at most 1.5% | 0.44%, 5.42 mW | signoff-35 |
| top static IR drop | at most 1.5% (top's share) | VDD 1.15%, VSS 1.22% | signoff-38 |
| static IR drop, both levels added | at most 3% | VDD 1.59%, VSS 1.62% | route-12, own-ir |
| top setup at sign-off, func and shift | not negative | +7.5 ps func SS, +117.6 ps shift SS | signoff-38 |
| top hold at sign-off, every corner | not negative | +33.8 ps SS, +18.3 ps TT, +4.1 ps FF, both modes | signoff-38 |
| top slew at sign-off | 320 ps | no pin over (electrical's slew items pass) | signoff-38 |
| top clock-pin slew | 60 ps at TT | 56.1 ps | signoff-38 |
| top port skew at port registers | 50 ps | 11.4 ps | signoff-38 |
| top cells | at most 174,000 logic cells | 83,982 | signoff-38 |
| die area | at most 100,900 um2 | 100,847 um2 (259.2 x 389.07 um) | signoff-38 |
| top detailed route | no violation | 0 violations, 56 min at 12 threads | route-12 |
| flat setup and hold, both netlists, SS and FF | not negative | pass; clk_core setup +7.5 ps SS, hold +4.1 ps FF; shift setup +178.2 ps SS | route-12, own-sta |
| flat clk_core insertion and skew | at most 595 ps and 100 ps | 596.3 ps (miss) and 98.7 ps at SS, 390.0 ps and 75.9 ps at FF | route-12, own-clocks |
| flat tx_clk, rx_clk insertion and skew | 595 and 100 ps, 350 and 80 ps | pass; tx_clk 342.3 ps and 54.4 ps, rx_clk 200.3 ps and 24.8 ps at SS | route-12, own-clocks |
| Gray bus crossings, flat, 88 buses | bit skew at most 150 ps, path at most 1.0 ns | all within both at SS and FF (worst 137.1 ps and 254.2 ps) | route-12, own-crossings |
| channels between partitions | at most 12 um | 6.21 and 5.92 um | route-12, own-floorplan |
| SLVT share | at most 32% | partition 20.7%, top 9.9%, chip 15.6% | route-12, own-floorplan |
| scan shift, final netlists | every chain | all 16 top chains and 3 partition chains | route-12, own-scan |
| four-state, top RTL and partition netlist | no control output unknown after reset | pass; `tx_data` defined from the first tx_clk edge in reset | route-12, own-xcheck |
| reset sweep, RTL and final netlists | no transfer lost, no port accepting in reset, clears on their own clock's edges | 511 of 511 cases on RTL, 491 of 491 on the final netlists | route-12, reset-sweep and reset-sweep-gates |
| static crossings hold under running consumers | no change while the consumer runs | pass | route-12, own-static |
| rate adapter fill margin | 0.85 blocks at every read | 16 of 16 corners, at least 2.37 blocks | route-12, own-rate-margin |
| west ports, own stand-in for port_buffers | each alone with its partition pin | 644 of 644 pass, 1.01 um | route-12, own-ports |

## Open items

Each miss but the record figure stands in `signoff/pending` with its figure and cause.

- The flat clk_core insertion (own-clocks): 596.3 ps at SS against 595 ps on route-12
  (route-9: 551.6 ps, route-10: 631.0 ps, route-11: 604.4 ps); the skew passes (98.7 ps at SS,
  75.9 ps at FF). The register tree is delayed until its median meets the partitions'
  registers, and the global route read that median at 646.6 ps once the leaf hooks, far hooks
  and pads had loaded the upper nets.
- The correction rounds of the tree step on the placement estimate do not settle once the leaf
  hooks are in; the pad rounds on the global route bring the pins to within 28.1 ps of their
  targets.
- Route-12's sign-off runs are the closing runs with `--record`, not the runs of `make
  signoff`: the partition's run of `make signoff` (signoff-32) failed on a crossing entry that
  named a flop synthesis does not keep, and the top's was replaced by signoff-36, which failed
  on a crossing entry that named a crossing that does not exist; both entries were mended
  (c16a253, dbb45e8) and checked with `--only lock,crossings` first.
- Sign-off tool limit, a 'tool:' row: the command takes the partitions' pins for logic and so
  finds the 640 west data ports unbuffered; signoff 1.6d gives the same on route-8 to route-12.
  `make own-ports` stands in: each of these ports' nets, and those of `rx_clk0` to `rx_clk3`,
  joins only the port and its partition pin, 1.01 um of wire, and the partition's own run
  passes port_buffers. `rx_rst0_n` to `rx_rst3_n` keep their port buffers, since they also
  feed the top's consumer reset synchronizers, and are left to the sign-off command.
- Mutants: top survivors 10 (PRB aligner lane-11 index) and 14 (parser `header_pos` reset value), which `make formal` proves invisible at the outputs, and control survivor 93 (the idle raise's quiet counter, which only `make own-rate-margin` catches). Partition survivors 0, 7 and 31 and control survivors 94, 96 and 106 (signoff-35). Survivor 31 and the CI run's top survivor 11 get checks in the relock run (5d99461, ff13ca5); signoff-35 and signoff-38 ran before 5d99461. Control survivor 94 (marker lock `candidate` stuck at 1 at the expected marker position) changes nothing while `AM_INTERVAL` is 1 or more, which `make formal` proves. Control survivor 106 (the Gray write pointer of slot 3's RX FIFO stepping on the inverted write condition) hands every slot-3 PCS lane to the reader about 41 ns late, which the deskew absorbs as lane skew; the interval run now times start blocks and fails on it. Survivor 7 is untraced at the ports, and 0 and 96 have not been traced. The partition's mutant check run again after these two changes (`--only lock,mutants` on the route-12 layout) catches 28 of 30 and 18 of 20, with survivors 0, 7, 94 and 96
- The hand-off views were last built and checked on route-11 (`make handoff`, `make
  handoff-check`); they have not been built from route-12.
- Release 1.0 is not made: route-12 misses own-clocks (insertion), and `signoff run
  --release` of the top cannot pass while the 'tool:' row stays open. Neither level's
  `--release` run was made on route-12.
- The weaknesses found while mending the seven defects are listed in runs/route-12.rst.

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
| `make sweep` | the skew run at 20 marker intervals from 90 to 511 with seeds 1 to 3, the lane slip run at three intervals with seeds 1 to 3, the bad-marker run at three intervals, the repeated-block run on every lane at both port offsets, the main bench's long-frame run, the runt, local-count and short-frame runs with seeds 1 and 2, the padding and MAC-write runs with seeds 1 and 2, the short-runt run with four seeds, the one-PRB section burst after a realignment with seeds 1 to 8, five marker-hole runs, six joined-frame runs and the reset run with its clears watched (109 runs) |

The project's own checks, each with a self-test on a bad input in CI:

| target | what it checks |
|---|---|
| `make own-sta` | flat setup and hold across the hierarchy, both modes, SS and FF, both netlists with their SPEF |
| `make own-clocks` | clock skew and insertion of clk_core, tx_clk and rx_clk0 to rx_clk3, flat from the top's ports, and inside the partition |
| `make own-crossings` | bit skew and path delay of every Gray bus, 80 in the partitions and 8 in the top |
| `make own-floorplan` | partition utilization (57% to 59%), channels between partitions, SLVT share |
| `make own-ports` | each west port of the top alone on its net with its partition pin, within 3 um, and that partition's own run passing port_buffers (stands in for the sign-off command's port_buffers at the top) |
| `make own-ir` | the IR drop of both levels added per rail, from the sign-off reports |
| `make own-xcheck` | four-state Icarus simulations of the top's RTL and the partition's netlist: no control output unknown after reset, `tx_data` defined from the first tx_clk edge in reset. A netlist flop still unknown when the check starts is loaded at an earlier clock edge only where its next state is the same for every 0/1 value of its unknown inputs (at most 16) |
| `make own-scan` | a shift simulation through every scan chain at both levels |
| `make own-static` | two bench runs that fail when a value excepted as static changes while its consumer runs |
| `make own-rate-margin` | the rate adapter's TX FIFO read slack at its corners, and the latency at the same fill target |
| `make formal` | equivalence proofs that three surviving mutants, and the RX FIFO write side's reset taken at an edge, change no output, with bad cases that must give a counterexample (the RX FIFO proof alone takes 23 to 38 minutes, and each proof is undecided, so failing, after 90 minutes; in `make signoff`, not in CI) |
| `make reset-sweep`, `make reset-sweep-gates` | every reset at its minimum length, alone and together, from random starts and in each cycle of a transfer of every crossing, on RTL (in CI) and on the final netlists. On RTL every reset view that clears flops through their data must change only on its own clock's edges |
| `make reset-sweep-clear-selftest` | the register handshake cases on RTL whose reset synchronizers all assert at once, which must report `port_clear` and `file_clear` off their clock's edges (in CI) |
| `make marker-lock-selftest` | the `relock` and `repeat_lanes` runs on RTL whose marker lock counts failing markers in cycles with no block, or never sets `missed`, in one slot and then in all 20, which must fail (not in CI, since it builds its own bench) |

The SDC sets no clock-path slew limit, so no clock slew script is needed. `build/` holds every
result and is never committed. `make signoff` builds both levels at one thread count
(`THREADS`, 12 unless set), as route-10 to route-15 did, with the RTL checks and the partition's
sign-off run beside the layout on `SIDE_THREADS` (3). The partition's layout repeats exactly at
that count: route-7, route-10 and route-11 gave the same partition, and so did route-12 and
route-13. The top's does not: route-13 repeated route-12 from the same commit and its top
databases differ from the repair after the tree step on (runs/route-12.rst).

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
