# barbuda-fhr

barbuda-fhr is the 100GbE fronthaul relay and local-extract block of a cascaded O-RAN radio unit.
It receives the shared-cell downlink on a north 100GBASE-R port (four 25.78 Gb/s lanes), relays
every frame cut-through to the south port with its MAC addresses and eAxC ID rewritten and its FCS
regenerated, absorbs 100 ppm between the ports, and decompresses the U-plane sections of its own
four antennas into a symbol grid that four AXI4-Stream outputs play to the iFFT. It is built on
ASAP7 with clk_core at 1.0 GHz, four recovered lane clocks, 24 SRAMs, a top level `barbuda_fhr`
and one lane partition `fhr_lane` placed four times.

![Top level of route-6, placement: the four lane partitions on the west edge with the keep-out between lanes 1 and 2, the eight deskew SRAMs beside them and the sixteen grid SRAMs in four columns](runs/route-6/barbuda_fhr_placement.png)

The design is **not signed off**. The lane partition `fhr_lane` is signed off: its full run on
route-6's layout gave SIGNOFF PASS (signoff-10, runs/route-6.rst), at 58.55% utilization and
with electrical limits in its timing views. The top `barbuda_fhr` was built again on those
views (route-6) and its full sign-off run (signoff-11) gives SIGNOFF FAIL: 24 checks pass,
routing, DRC, LVS, gatesim, mutants, crossings and hold at every corner among them, and it
misses setup by 12.5 ps at `scan_in[7]`, clk_core port skew by 3.3 ps, clock-pin slew at TT
by 4.6 ps and its IR share by 0.06%. Each miss has a row in `signoff/pending`, as does the
sign-off tool's view of the west ports (a 'tool:' row, with `make own-ports` standing in), and
a run of those checks with the rows (check-12) leaves them open with no FAIL.
Flat clk_core skew is 256.6 ps against 100 ps, worse than route-5's 166.6 ps. No `make signoff`
from a clean checkout has been run.

The RTL is frozen. Later RTL changes need a reason from a report, a review finding or a failing
test, and each is recorded in runs/. Eight have been made since the freeze: two for the gatesim
failures of signoff-1 and signoff-2 (runs/route-2.rst), three for the failing skew and long
runs and the rtl check (runs/route-3.rst), and three in route-6: the transmit lanes defined
through their reset, a mute request dropped in the cycle after a swap, and a counter cleared on
the edge its read samples (runs/route-6.rst).

## Targets and measured results

Layout figures are route-6's: the partition built from commit 3d90d89 and the top from
1664c64 with that partition. Function figures are signoff-11's bench on the RTL of 017f3df.

| target | specification | measured | run |
|---|---|---|---|
| relay throughput, `relay_blocks_per_kcycle` | at least 2,000 | 2,000.0 | signoff-11, workload |
| decompression, `prb_per_kcycle` | at least 500 | 500.0 | signoff-11, workload |
| relay latency, `relay_latency_ps` | at most 80,000 | 78,212 | signoff-11, latency |
| skew run: lane skew, port offset | 180 ns, 100 ppm | 180.7 ns, 100 ppm | signoff-11, skew seed 1 |
| skew run: FCS errors, FIFO overflows, frames | 0, 0, at least 200 | 0, 0, 210 on RTL; the gate-level runs of the final netlists pass (22 of 22) | signoff-11, bench and gatesim |
| coverage, lines and branches | at least 90% | top 99.9% and 99.6%, partition 100% and 100% | signoff-11, signoff-10 |
| mutants caught | 85% of 30, 70% of 20 | main bench alone: top 93.3% and 100%, partition 93.3% and 80% (signoff-11 with the second bench: 90% and 100%) | main bench runs of this landing; signoff-11 |
| fhr_lane full sign-off run | SIGNOFF PASS | SIGNOFF PASS, 26 checks; setup +136.3 ps, hold +8.1 ps | signoff-10 |
| barbuda_fhr full sign-off run | SIGNOFF PASS | SIGNOFF FAIL, 24 checks pass (miss) | signoff-11 |
| partition utilization | 58%, accepted 57% to 59% | 58.55% | route-6, own-floorplan |
| fhr_lane static IR drop | at most 1.5% | 0.22%, 5.30 mW | signoff-10 |
| top static IR drop | at most 1.5% (top's share) | VDD 1.56%, VSS 1.50% (miss) | signoff-11 |
| static IR drop, both levels added | at most 3% | VDD 1.78%, VSS 1.71% | route-6, own-ir |
| top setup at sign-off, func and shift | not negative | -12.5 ps func SS at `scan_in[7]` (miss), +136.0 ps shift SS | signoff-11 |
| top hold at sign-off, every corner | not negative | +19.7 ps SS, +11.2 ps TT, +3.9 ps FF | signoff-11 |
| top slew at sign-off | 320 ps | every pin within the limit at every corner | signoff-11 |
| top clock-pin slew | 60 ps at TT | 64.6 ps at 15 gated registers (miss) | signoff-11 |
| top port skew at port registers | 50 ps | 53.3 ps clk_core (miss) | signoff-11 |
| top cells | at most 174,000 logic cells | 86,979 | signoff-11 |
| die area | at most 100,900 um2 | 100,847 um2 (259.2 x 389.07 um) | signoff-11 |
| top detailed route | no violation | 0 violations, 59 min at 12 threads | route-6 |
| flat setup and hold, both netlists, SS and FF | not negative | clk_core setup -36.9 ps at `scan_in[7]` (miss); hold +7.1 ps FF; every other clock passes | route-6, own-sta |
| flat clk_core insertion and skew | at most 595 ps and 100 ps | 534.4 ps and 256.6 ps at SS (skew miss) | route-6, own-clocks |
| flat tx_clk, rx_clk insertion and skew | 595 and 100 ps, 350 and 80 ps | pass; tx_clk 43.7 ps skew at FF | route-6, own-clocks |
| Gray bus crossings, flat, 88 buses | bit skew at most 150 ps, path at most 1.0 ns | all pass at SS and FF (worst 59.7 ps and 149.4 ps) | route-6, own-crossings |
| channels between partitions | at most 12 um | 6.21 and 5.92 um | route-6 |
| SLVT share | at most 32% | partition 21.9%, top 11.5%, chip 16.9% | route-6 |
| scan shift, final netlists | every chain | every chain of both levels passes | route-6, own-scan |
| four-state, top RTL and partition netlist | no control output unknown after reset | pass; `tx_data` defined from the first tx_clk edge in reset | route-6, own-xcheck |
| reset sweep, RTL and final netlists | no transfer lost, no port accepting in reset | 491 of 491 cases on each | route-6, reset-sweep |
| static crossings hold under running consumers | no change while the consumer runs | the core reset alone changes them (miss) | route-6 RTL, own-static |
| rate adapter fill margin | 0.85 blocks at every read | 0.80 blocks on inserted idles (miss) | route-6 RTL, own-rate-margin |

## Open items

Each miss stands in `signoff/pending` with its figure and cause.

- The top's clk_core tree (route-6): each clock gate now hangs on the register tree by a hook
  of its own and the stand-in gate tree is gone, but the hooks that reach far for an early net
  hang a long branch on one buffer beside the upper net's driver. The routed delays of those
  branches differ from the tree step's estimate, so flat skew is 256.6 ps (gated registers
  358.6 to 534.4 ps, SRAM clock pins 277.9 to 516.4 ps, ungated registers 420.2 to 517.9 ps).
  The same branches leave 15 gated registers at 64.6 ps clock-pin slew at TT, a port register
  53.3 ps early, and a cluster of clock buffers where the top's IR drop reaches 1.56%. Next:
  branches with a buffer at each end, a correction that keeps each hook's best net, and the
  estimate checked against global routing.
- Setup from `scan_in[7]` to `u_lane3/scan_in[1]` misses by 12.5 ps at sign-off and 36.9 ps
  flat. The flow's 45 ps margin on the clk_core scan inputs was taken out, and the partitions'
  `scan_in[1]` pins still stand at their south-east corners, about 380 um from the north scan
  ports for `u_lane3`. The pins must be placed, or the chains ordered, nearer the ports.
- The core reset alone returns `WIN_OPEN`, `WIN_CLOSE` and `AM_INTERVAL` to their reset values
  while the symbol timer and the partitions' receive sides run, so the static crossing's reason
  holds for host writes only (`make own-static`). The register block would have to hold them
  until their consumers are in reset.
- The rate adapter's reads on inserted idles have 0.80 blocks of slack against the 0.85 that
  the pointer crossing needs at `FILL_TARGET` 43 (`make own-rate-margin`); a threshold raised
  while no relay pair has arrived passed 15 of 16 corners on a trial copy of the RTL. The
  corner at 477 ns of lane skew, beyond the 180 ns required, underflows either way.
- The routed fix-up after the closing swaps was stopped in route-6: it changed one buffer and
  its router ran over the whole die with 606 violations after its first iteration. The signed
  off database is the swapped one, and no slew is over the limit in it.
- Sign-off tool limit, a 'tool:' row: the command takes the partitions' pins for logic and so
  finds the 644 west ports unbuffered. `make own-ports` stands in: each west port's net joins
  only the port and its partition pin, 1.01 um of wire, and the partition's own run passes
  port_buffers.
- The benches are one main bench now: the second bench's runs ride on three of its runs as
  second plusargs. With it alone the top's mutants are caught 28 of 30 and 20 of 20, the
  partition's 28 of 30 and 16 of 20 (runs on the RTL of this landing, not a `--release` run,
  which refuses `--only`). A new test (`stray_blocks`) catches the descrambler control-bit
  mutant. `make formal` proves the parser's `header_pos` reset value and the PRB aligner's
  lane-11 write invisible at the outputs (the latter with a proved bound of 16 on `lx_count`),
  and the partition's RX FIFO synchronizer stage under the minimum reset lengths. The
  partition's `meta_n` stage stuck at 1 stays an undecided proof. Two partition survivors
  come from route-6's transmit change (`tx_reset` stuck at 0 in `rephase`, gearbox
  `tail[22]` inverted) and two more (`candidate` in the marker lock, `wr_take` in a FIFO's
  write pointer) have not been traced.
- The bench runs take 42 s together on a quiet machine, against the 40 s that the bench check
  asks for; its bench check passes with a note.
- `make own-rate-margin` has no self-test on a bad input of its own.
- The hand-off SDCs source the sign-off command's `/opt/signoff/sdc.tcl`, and `make handoff`
  and `make handoff-check` have not been run on route-6 (they were on route-5).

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
that a run used: the recorded partition (route-6) ran at `NUM_CORES=6` and the recorded top
(route-6) at 12, while `make signoff` builds both at one count (`THREADS`, 8 unless set).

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
