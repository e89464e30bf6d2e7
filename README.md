# barbuda-fhr

barbuda-fhr is the 100GbE fronthaul relay and local-extract block of a cascaded O-RAN radio unit.
It receives the shared-cell downlink on a north 100GBASE-R port (four 25.78 Gb/s lanes), relays
every frame cut-through to the south port with its MAC addresses and eAxC ID rewritten and its FCS
regenerated, absorbs 100 ppm between the ports, and decompresses the U-plane sections of its own
four antennas into a symbol grid that four AXI4-Stream outputs play to the iFFT. It is built on
ASAP7 with clk_core at 1.0 GHz, four recovered lane clocks, 24 SRAMs, a top level `barbuda_fhr`
and one lane partition `fhr_lane` placed four times.

![Top level of route-21 as signoff-52 judged it, placement: the four lane partitions on the west edge with the keep-out between lanes 1 and 2, the eight deskew SRAMs beside them and the sixteen grid SRAMs in four columns](runs/route-21/barbuda_fhr_placement.png)

The design is **not signed off**. The RTL mends fourteen defects found by simulation at the
top's ports: seven in route-12, five laid out in route-15, the 16-pair insertion queue of the
transmit path (f375487) and the rate adapter's insert threshold and deletion level (7161f0e),
which keep the TX FIFOs' fill over the relay stream's pause every 8 rows. The latest layout,
route-21 (runs/route-21.rst), is of the present RTL, with M5 channel straps in the top's grid
where rows end at a grid SRAM far from a regular strap pair (barbuda-fhr specification, Power).
Its partition `fhr_lane` (route-15's layout again, 92.232 x 80.19 um of core at 58.06%
utilization) gives SIGNOFF PASS in signoff-51. Its top, finished by the closing ECO of the flow
at c911f7b, gives SIGNOFF FAIL in signoff-52: the static drop passes (VDD 1.00%, VSS 1.05%,
against the top's 1.5% share), and three checks fail: the slew at FF on one data net
(334.4 ps against 320 ps), the clock-pin slew at TT on two clk_smp pins (61.2 ps against
60 ps), and rtl, whose register matching failed in that run as it did in signoff-47. The
closing ECO now ends with sessions of one corner each and a routed fix-up for what a threshold
swap cannot mend. Its routed fix-up, which stopped three times on DRT-1231 when it routed the
changed nets among the old wires, now routes every net again; on route-21 it finished with no
router violation, but no sign-off run has judged that layout. The last judged top layout is
therefore route-21's at commit c911f7b; the last
top sign-off run with no failing check is signoff-48, of
route-17 (commit 5ba7a51, the RTL before both transmit path changes), open on the 'tool:' row
alone. `make formal` passes with its proof limit of 5,400 s (4165128); own-rate-margin passes
all 16 corners on the present RTL. Release 1.0 is not made.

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
repeats route-15's and route-21's (signoff-51 finds its recorded figures again), and the own
floorplan check on the partition alone. The top's sign-off figures are route-21's
(runs/route-21.rst: signoff-52 with `--record`), the present RTL's layout as the flow at c911f7b
finished it, and the top's RTL figures (throughput, latency, coverage, mutants) come from the
same run. The own checks on the layout were run on the database that signoff-52 judged.

| target | specification | measured | run |
|---|---|---|---|
| relay throughput, `relay_blocks_per_kcycle` | at least 2,000 | 2,000.0 | signoff-52, workload |
| decompression, `prb_per_kcycle` | at least 500 | 500.0 | signoff-52, workload |
| relay latency, `relay_latency_ps` | at most 80,000 | 79,648; worst of latency seeds 1 to 40 79,648 | signoff-52, latency; route-20 |
| skew run: lane skew, port offset | 180 ns, 100 ppm | 180.7 ns, 100 ppm | signoff-52, skew seed 1 |
| skew run: FCS errors, FIFO overflows, frames | 0, 0, at least 200 | 0, 0, 210 on RTL; the gate-level runs of the route-19 partition netlist (16 of 16) and of route-21's top netlist as signoff-52 judged it (24 of 24) pass | signoff-52, signoff-49, bench and gatesim |
| coverage, lines and branches | at least 90% | top 99.4% and 98.5%, partition 100% and 100% | signoff-52, signoff-49 |
| mutants caught, main bench alone | 85% of 30, 70% of 20 | top 93.3% and 90.0%, partition 93.3% and 85.0% | signoff-52, signoff-49 |
| fhr_lane full sign-off run | SIGNOFF PASS | SIGNOFF PASS, 26 checks; setup +155.8 ps, hold +7.6 ps; signoff-51 (route-21) gives it again with the same recorded figures | signoff-49, signoff-51 |
| barbuda_fhr full sign-off run | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass; electrical (slew at FF), clocks (clock-pin slew at TT) and rtl (register matching) fail, and electrical's 'tool:' row is open | signoff-52 |
| partition utilization | 58%, accepted 57% to 59% | 58.06% | route-15, own floorplan check on the partition |
| fhr_lane static IR drop | at most 1.5% | 0.51%, 5.19 mW | signoff-49 |
| top static IR drop | at most 1.5% (top's share) | VDD 1.00% (6.98 mV at clkbuf_leaf_23_clk_core_regs, (100.818, 112.05)), VSS 1.05% (7.34 mV at _119963_, (100.845, 80.46)) | signoff-52 |
| static IR drop, both levels added | at most 3% | VDD 1.51%, VSS 1.24% | route-21, own-ir (signoff-52, signoff-51) |
| top setup at sign-off, func and shift | not negative | +5.5 ps func SS, +92.8 ps shift SS | signoff-52 |
| top hold at sign-off, every corner | not negative | +26.1 ps SS, +15.1 ps TT, +7.1 ps FF, both modes | signoff-52 |
| top slew at sign-off | 320 ps | **miss** at FF: 21 pins over, worst 334.4 ps at `_096452_/C` (net16116, 119 loads); SS 299.2 ps and TT 309.9 ps pass | signoff-52 |
| top clock-pin slew | 60 ps at TT | **miss**: 61.2 ps at `u_extract.g_antenna[1].u_axis.m_axis_tdata[22]`, 2 of 17,170 pins over | signoff-52 |
| top port skew at port registers | 50 ps (clk_core), 5% of the period | clk_core 22.2 ps, clk_smp 52.0 ps of 203.5 ps | signoff-52 |
| top cells | at most 174,000 logic cells | 90,058 logic cells, 110,220 placed | signoff-52 |
| die area | at most 100,900 um2 | 100,847 um2 (259.2 x 389.07 um) | signoff-52 |
| top detailed route | no violation | 0 violations, 1 h 35 min at 12 threads; the sign-off run's routing check passes | route-21, signoff-52 |
| flat setup and hold, both netlists, SS and FF | not negative | pass; clk_core setup +5.5 ps SS, hold +7.1 ps FF, both modes | route-21, own-sta |
| flat clk_core insertion and skew | at most 595 ps and 100 ps | pass; 530.6 ps and 75.2 ps at SS, 354.0 ps and 65.2 ps at FF | route-21, own-clocks |
| flat tx_clk, rx_clk insertion and skew | 595 and 100 ps, 350 and 80 ps | pass; tx_clk 350.1 ps and 64.2 ps, rx_clk 199.5 ps and 14.7 ps at SS | route-21, own-clocks |
| Gray bus crossings, flat, 88 buses | bit skew at most 150 ps, path at most 1.0 ns | all within both at SS and FF (worst 95.6 ps and 186.8 ps, clk_core to clk_smp) | route-21, own-crossings |
| channels between partitions | at most 12 um | 6.21 and 5.92 um | route-21, own-floorplan |
| SLVT share | at most 32% | partition 23.0%, top 10.2%, chip 16.7% | route-21, own-floorplan |
| scan shift, final netlists | every chain | all 16 top chains and 3 partition chains | route-21, own-scan |
| four-state, top RTL and partition netlist | no control output unknown after reset | pass; `tx_data` defined from the first tx_clk edge in reset | route-18, own-xcheck (the present RTL, route-15's partition netlist) |
| reset sweep, RTL and final netlists | no transfer lost, no port accepting in reset, clears on their own clock's edges | 511 of 511 cases on the present RTL; 491 of 491 on route-21's final netlists | route-18 reset-sweep, route-21 reset-sweep-gates |
| static crossings hold under running consumers | no change while the consumer runs | pass | route-18, own-static (the present RTL) |
| rate adapter fill margin | 0.85 blocks at every read | 16 of 16 corners on the present RTL, at least 3.93 blocks; `+test=one_gap +seed=5` keeps 1.48 blocks on relay reads | route-19, own-rate-margin and sweep |
| west ports, own stand-in for port_buffers | each alone with its partition pin | 644 of 644 pass, 1.01 um | route-21, own-ports |

## Open items

The sign-off command's open row stands in `signoff/pending` with its figure and cause.

- The top of the present RTL is not signed off. Route-21's top, as the closing ECO of the flow
  at c911f7b finished it, fails three checks of signoff-52 (runs/route-21.rst): the slew at FF
  on the 119 loads of `net16116` (21 pins over 320 ps, worst 334.4 ps at `_096452_/C`, 111 ps
  of it on the wire), the clock-pin slew at TT at `u_extract.g_antenna[1].u_axis.
  m_axis_tdata[22]` (61.2 ps) and, by the flow's own reading at TT,
  `u_extract.g_antenna[2].u_fifo.g_wr_gray_sync[1].u_sync.meta` (60.6 ps), behind the SLVT leaf buffer of `clknet_leaf_2_clk_smp`, and rtl (below). The
  first two come from swap sessions that read both corners at once and never the typical one.
  The closing ECO now ends with the steps of eco_corner.tcl and the routed fix-up (eco_fix.tcl),
  which buffers such nets and moves such clock pins; its layout of route-21 is finished but has no sign-off run, so these misses stand. The own
  checks on the layout, the crossing report, reset-sweep-gates and `make handoff` with `make
  handoff-check` ran on the database that signoff-52 judged and pass (table above).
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
- The closing ECO's IR spot swaps (eco_clock.tcl), which gave the clock cells near listed drop
  spots the RVT flavor, stay in the tree and run only when `FHR_ECO_IR_SPOTS` lists spots; the
  flow at 2161af8 and before ran them at route-16's two spots. The top's grid has the channel
  straps instead, and signoff-52 reads its drop at 1.00% (VDD) and 1.05% (VSS).
- The top's rtl check fails in full runs with other work beside them: signoff-47 and
  signoff-52 read 2,650 registers' next states as differing from the RTL, most of them left
  without a partner (signoff-52: 2,635 unmatched, 76 undecided, 15 differing). Alone on the
  machine it passes on the same logic (signoff-47's netlist; route-21's, `--only rtl`, 7 of 7
  items, runs/route-21/rtl-only.txt), and signoff-48, alone on the machine, passed it in full.
  The cause is not known.
- Sign-off tool limit, a 'tool:' row: the command takes the partitions' pins for logic and so
  finds the 640 west data ports unbuffered; signoff 1.6d gives the same on route-8 to route-21
  (tried again in signoff-46 to signoff-48 and signoff-52). `make own-ports` stands in: each of these ports'
  nets, and those of `rx_clk0` to `rx_clk3`, joins only the port and its partition pin (1.01 um
  of wire on route-21), and the partition's own run passes
  port_buffers. `rx_rst0_n` to `rx_rst3_n` keep their port buffers, since they also feed the
  top's consumer reset synchronizers, and are left to the sign-off command.
- Mutants, top (signoff-52, the present RTL, as in rtl-20): survivors 10 (PRB aligner lane-11 index) and 15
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
- The hand-off views were built and checked on route-21 as signoff-52 judged it (`make
  handoff`, `make handoff-check` with `TOP_FINAL` at that database), a top that fails its
  sign-off run. On the views the partitions' own clocks read up to 110 ps more hold than flat
  (rx_clk2 and rx_clk3 at SS), so only flat timing judges their hold.
- Release 1.0 is not made: the top's sign-off run on the present RTL fails, and `signoff run
  --release` of the top cannot pass while the 'tool:' row stays open.
- The weaknesses found while mending the defects and closing the layouts are listed in
  runs/route-12.rst, runs/route-15.rst to runs/route-18.rst and runs/route-21.rst.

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
