# barbuda-fhr

barbuda-fhr is the 100GbE fronthaul relay and local-extract block of a cascaded O-RAN radio unit.
It receives the shared-cell downlink on a north 100GBASE-R port (four 25.78 Gb/s lanes), relays
every frame cut-through to the south port with its MAC addresses and eAxC ID rewritten and its FCS
regenerated, absorbs 100 ppm between the ports, and decompresses the U-plane sections of its own
four antennas into a symbol grid that four AXI4-Stream outputs play to the iFFT. It is built on
ASAP7 with clk_core at 1.0 GHz, four recovered lane clocks, 24 SRAMs, a top level `barbuda_fhr`
and one lane partition `fhr_lane` placed four times.

![Top level of route-15, placement: the four lane partitions on the west edge with the keep-out between lanes 1 and 2, the eight deskew SRAMs beside them and the sixteen grid SRAMs in four columns](runs/route-15/barbuda_fhr_placement.png)

The design is **not signed off**. The RTL mends fourteen defects found by simulation at the
top's ports: seven in route-12, five laid out in route-15, the 16-pair insertion queue of the
transmit path (f375487) and the rate adapter's insert threshold and deletion level (7161f0e),
which keep the TX FIFOs' fill over the relay stream's pause every 8 rows. The latest layout
with sign-off runs at both levels is route-17 (runs/route-17.rst), of the RTL before both
transmit path changes: its partition `fhr_lane` (route-15, 92.232 x 80.19 um of core at 58.06%
utilization) gives SIGNOFF PASS in signoff-44, and its top gives SIGNOFF OPEN in signoff-48,
open on the 'tool:' row alone, with every own check passing. The present RTL was laid
out again in route-20 (runs/route-20.rst), whose top's detailed route ended with no violation.
A `make signoff` run of its commit, 2161af8, from a clean checkout failed on the top's static
drop alone of the items outside the pending list: VSS 1.675% (11.7 mV) at
clkbuf_4_14_0_clk_core_regs (178.578, 316.98), against the top's 1.5% share. That spot lies in
the channel between the antenna 0 and 1 grid columns, where the rails were fed by a single M5
strap pair at their middle; the top's grid now adds M5 straps there and east of the grid (barbuda-fhr
specification, Power). Route-21 (runs/route-21.rst) lays both levels out again with them: its partition is
route-15's again and gives SIGNOFF PASS in that build (signoff-51), and its top is routed with no
violation but has no closing ECO, so no sign-off run has judged the new grid. `make formal` passes with its proof limit of 5,400 s (4165128); own-rate-margin
passes all 16 corners on the present RTL. Release 1.0 is not made.

The RTL is frozen. Later RTL changes need a reason from a report, a review finding or a failing
test, and each is recorded in runs/. Twenty-four have been made since the freeze: two for the
gatesim failures of signoff-1 and signoff-2 (runs/route-2.rst), three for the failing skew and
long runs and the rtl check (runs/route-3.rst), three in route-6 (runs/route-6.rst), two for
`make own-static` and `make own-rate-margin` (runs/bench-5.rst), built first in route-7,
seven in route-12 for simulated and read defects (runs/route-12.rst), five laid out in
route-14 and route-15 (runs/route-15.rst), one in route-18 (runs/route-18.rst) and one in
route-19 (runs/route-19.rst), each with a bench test that failed before: the transmit FIFOs' underflow when no idle block lies between
frames in the north-marker reserve window, a MAC register write that sends a frame whose FCS
covers the old MAC bytes, wrong FCS bytes in runts of 8 to 11 bytes after a gap in the
reorder's output, Ethernet padding after a short eCPRI payload taken as a section, a bad marker
that reached the RX FIFO and realigned the port, and the transmit FIFOs' underflow when the
reserve window holds one frame boundary and the insertion queue filled before the reserve was
built, and the transmit FIFOs' underflow inside a frame when the relay stream's pause every 8
rows meets a fill at the insert threshold, after a start or at -100 ppm, or just after a
deletion.

## Targets and measured results

The partition's figures are route-19's (runs/route-19.rst): signoff-49 (`--record`), whose layout
repeats route-15's, and the own
floorplan check on the partition alone. The top's sign-off figures and the flat own checks are
route-17's (runs/route-17.rst: signoff-48 with `--record`), a layout of the RTL before the
16-pair insertion queue and the rate adapter's change. The RTL figures of the top (throughput, latency, coverage, mutants) are
those of the present RTL, from rtl-20 (`signoff run --only lock,design,bench,coverage,mutants`
in a clone of ab3342a, runs/route-20.rst).

| target | specification | measured | run |
|---|---|---|---|
| relay throughput, `relay_blocks_per_kcycle` | at least 2,000 | 2,000.0 | rtl-20, workload |
| decompression, `prb_per_kcycle` | at least 500 | 500.0 | rtl-20, workload |
| relay latency, `relay_latency_ps` | at most 80,000 | 79,648; worst of latency seeds 1 to 40 79,648 | rtl-20, latency; route-20 |
| skew run: lane skew, port offset | 180 ns, 100 ppm | 180.7 ns, 100 ppm | rtl-20, skew seed 1 |
| skew run: FCS errors, FIFO overflows, frames | 0, 0, at least 200 | 0, 0, 210 on RTL; the gate-level runs of the route-19 partition netlist (16 of 16) and of route-17's top netlist (24 of 24) pass | rtl-20, signoff-49, signoff-48, bench and gatesim |
| coverage, lines and branches | at least 90% | top 99.4% and 98.5%, partition 100% and 100% | rtl-20, signoff-49 |
| mutants caught, main bench alone | 85% of 30, 70% of 20 | top 93.3% and 90.0%, partition 93.3% and 85.0% | rtl-20, signoff-49 |
| fhr_lane full sign-off run | SIGNOFF PASS | SIGNOFF PASS, 26 checks; setup +155.8 ps, hold +7.6 ps; signoff-51 (route-21) gives it again with the same recorded figures | signoff-49, signoff-51 |
| barbuda_fhr full sign-off run | SIGNOFF PASS | route-17, the RTL before the 16-pair queue: SIGNOFF OPEN, every check passing but electrical, which is open on the 'tool:' row alone; the present RTL: not run | signoff-48 |
| partition utilization | 58%, accepted 57% to 59% | 58.06% | route-15, own floorplan check on the partition |
| fhr_lane static IR drop | at most 1.5% | 0.51%, 5.19 mW | signoff-49 |
| top static IR drop | at most 1.5% (top's share) | route-17: VDD 1.470%, VSS 1.485%; the present RTL with the former grid (2161af8): VSS 1.675% (11.7 mV at clkbuf_4_14_0_clk_core_regs, (178.578, 316.98)), over; with the channel straps: not run | signoff-48; `make signoff` of 2161af8 |
| static IR drop, both levels added | at most 3% | VDD 1.98%, VSS 1.68% | route-17, own-ir |
| top setup at sign-off, func and shift | not negative | +27.5 ps func SS, +55.3 ps shift SS | signoff-48 |
| top hold at sign-off, every corner | not negative | +19.9 ps SS, +13.0 ps TT, +6.8 ps FF, both modes | signoff-48 |
| top slew at sign-off | 320 ps | no pin over (electrical's slew items pass) | signoff-48 |
| top clock-pin slew | 60 ps at TT | 51.5 ps | signoff-48 |
| top port skew at port registers | 50 ps | 48.1 ps | signoff-48 |
| top cells | at most 174,000 logic cells | 84,319 (route-17); the present RTL synthesizes to 98,063 cells in all (route-15's RTL: 91,857) | signoff-48, route-18 |
| die area | at most 100,900 um2 | 100,847 um2 (259.2 x 389.07 um) | signoff-48 |
| top detailed route | no violation | 0 violations, 2 h 4 min at 12 threads (route-17's routing is route-15's) | route-15 |
| flat setup and hold, both netlists, SS and FF | not negative | pass; clk_core setup +27.5 ps SS, hold +6.8 ps FF, both modes | route-17, own-sta |
| flat clk_core insertion and skew | at most 595 ps and 100 ps | pass; 564.0 ps and 86.3 ps at SS, 370.8 ps and 68.6 ps at FF | route-17, own-clocks |
| flat tx_clk, rx_clk insertion and skew | 595 and 100 ps, 350 and 80 ps | pass; tx_clk 327.5 ps and 43.0 ps, rx_clk 199.5 ps and 14.7 ps at SS | route-17, own-clocks |
| Gray bus crossings, flat, 88 buses | bit skew at most 150 ps, path at most 1.0 ns | all within both at SS and FF (worst 80.0 ps and 170.4 ps) | route-17, own-crossings |
| channels between partitions | at most 12 um | 6.21 and 5.92 um | route-17, own-floorplan |
| SLVT share | at most 32% | partition 23.0%, top 10.4%, chip 16.9% | route-17, own-floorplan |
| scan shift, final netlists | every chain | all 16 top chains and 3 partition chains | route-17, own-scan |
| four-state, top RTL and partition netlist | no control output unknown after reset | pass; `tx_data` defined from the first tx_clk edge in reset | route-18, own-xcheck (the present RTL, route-15's partition netlist) |
| reset sweep, RTL and final netlists | no transfer lost, no port accepting in reset, clears on their own clock's edges | 511 of 511 cases on the present RTL; pass on route-16's final netlists, whose cells route-17 changes only in threshold flavor | route-18 reset-sweep, route-16 reset-sweep-gates |
| static crossings hold under running consumers | no change while the consumer runs | pass | route-18, own-static (the present RTL) |
| rate adapter fill margin | 0.85 blocks at every read | 16 of 16 corners on the present RTL, at least 3.93 blocks; `+test=one_gap +seed=5` keeps 1.48 blocks on relay reads | route-19, own-rate-margin and sweep |
| west ports, own stand-in for port_buffers | each alone with its partition pin | 644 of 644 pass, 1.01 um | route-17, own-ports |

## Open items

The sign-off command's open row stands in `signoff/pending` with its figure and cause.

- The top level of the present RTL has no finished layout here and no sign-off run with the
  present grid. Route-21 (runs/route-21.rst) lays it out with the channel straps; its top's
  closing ECO, the top's sign-off run, the flat checks with the crossing report and the skew
  run, and the hand-off views are not made. The last finished top layout made here is route-17,
  built at commit 5ba7a51, and the top's sign-off and flat figures above are its, of the RTL
  before the 16-pair insertion queue and the rate adapter's change.
- `+test=align_start +ami=118 +seed=1` fails on the present RTL: every frame arrives, but
  FRAMES_CUT reads 1 and the south port sends a start block with a bad preamble, cut by the
  next idle. The descrambler's state is written only on taken blocks, so the first block after
  an alignment is descrambled from a state of zero, and at that marker interval its bits decode
  as a start block (runs/route-19.rst). It is not mended, and the run is not in `make sweep`.
- The rate adapter's idle raise no longer moves the fill margin in the rate-margin corners, and
  the latency run's worst figure over 40 seeds is 79,648 ps, 352 ps inside its bound.
- The tree step's clock pin rounds on the placement estimate do not settle once the leaf hooks
  are in (route-18: misses of 77 to 144 ps over six rounds; route-19: 79 to 132 ps), and its
  figures on the global route read 60 to 75 ps later than the flat check on the routed layout
  (route-15), so the register
  tree's delay margin and the tree builder's clusters were set from trials on route-18's
  placement, not from flat timing.
- The top's static drop of the present RTL is over its share with the former grid: a `make
  signoff` run of 2161af8 read VSS 1.675% (11.7 mV) at clkbuf_4_14_0_clk_core_regs
  (178.578, 316.98), against 1.5%. The channel straps that the grid adds since are judged only
  by the flow's own estimate on route-21's tree-stage placement (runs/route-21.rst), which is
  not the sign-off figure; the top's sign-off run on them is not made. The closing ECO's IR spot
  swaps (eco_clock.tcl) are now off unless `FHR_ECO_IR_SPOTS` lists spots.
- signoff-47's rtl check failed in the full run and passed alone on the same netlist, and
  signoff-48 passed it in the full run; the cause of the failure is not known.
- Sign-off tool limit, a 'tool:' row: the command takes the partitions' pins for logic and so
  finds the 640 west data ports unbuffered; signoff 1.6d gives the same on route-8 to route-17
  (tried again in signoff-46 to signoff-48). `make own-ports` stands in: each of these ports'
  nets, and those of `rx_clk0` to `rx_clk3`, joins only the port and its partition pin (1.01 um
  of wire on route-17), and the partition's own run passes
  port_buffers. `rx_rst0_n` to `rx_rst3_n` keep their port buffers, since they also feed the
  top's consumer reset synchronizers, and are left to the sign-off command.
- Mutants, top (rtl-20, the present RTL): survivors 10 (PRB aligner lane-11 index) and 15
  (parser `header_pos` reset value), which `make formal` proves invisible at the outputs, and
  control survivors 93 (the idle raise's quiet counter, which no check catches since the
  insert threshold moved to one block under the target, because the raise no longer changes
  the fill margin) and 95 (marker lock `missed` never set in slot 1 of lane 2, which the
  `repeat_lanes` run of `make sweep` and `make marker-lock-selftest` catch, and the sign-off
  bench does not). Partition (signoff-49): survivors 0 (a TX gearbox tail bit, not traced) and
  29 (a bit of the TX FIFO's Gray decode of the read index on the write side inverted, new in
  signoff-49, not traced and with no better test yet) and
  control survivors 95 (`candidate` stuck at 1 at the expected marker position, which `make
  formal` proves invisible while `AM_INTERVAL` is 1 or more), 97 (`tx_reset` stuck at 0 in the
  TX gearbox's rephase, not traced) and 108 (`block_valid` inverted as the condition of the
  marker lock's `missed` flop), which the `repeat_lanes` run of `make sweep` catches (slot 2
  alone: the repeat missed on four lanes; every slot: on all 20) and `make
  marker-lock-selftest` now checks, and the sign-off bench does not.
- The hand-off views were last built and checked on route-11 (`make handoff`, `make
  handoff-check`); they have not been checked from a later layout.
- Release 1.0 is not made: the top has no sign-off run on the present RTL, and `signoff run
  --release` of the top cannot pass while the 'tool:' row stays open.
- The weaknesses found while mending the defects and closing the layouts are listed in
  runs/route-12.rst and runs/route-15.rst to runs/route-18.rst.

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
| `make top-ir-estimate` | the flow's own static drop estimate on a top database (analyze_power_grid at the slow corner on the STA's power, optionally with listed strap pairs deleted), to judge a grid change before a sign-off run; it is not the sign-off figure and judges nothing |
| `make lane-final-report`, `make top-final-report` | slack by clock from the extracted parasitics, one corner a session, areas and a layout picture |
| `make model`, `make unit` | the Murphi models of alignment and reorder; the unit smoke tests |
| `make sweep` | the skew run at 20 marker intervals from 90 to 511 with seeds 1 to 3, the lane slip run at three intervals with seeds 1 to 3, the bad-marker run at three intervals, the repeated-block run on every lane at both port offsets, the main bench's long-frame run, the runt, local-count and short-frame runs with seeds 1 and 2, the padding and MAC-write runs with seeds 1 and 2, the short-runt run with four seeds, the one-PRB section burst after a realignment with seeds 1 to 8, five marker-hole runs, six joined-frame runs, five one-gap runs, three runs with frames straight after the aligning marker set and the reset run with its clears watched (117 runs) |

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
| `make marker-lock-selftest` | the `relock` and `repeat_lanes` runs on RTL whose marker lock counts failing markers in cycles with no block, never sets `missed`, or sets `missed` only in cycles with no block, in one slot and then in all 20, which must fail (not in CI, since it builds its own bench) |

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
