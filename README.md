# barbuda-fhr

barbuda-fhr is the 100GbE fronthaul relay and local-extract block of a cascaded O-RAN radio unit.
It receives the shared-cell downlink on a north 100GBASE-R port (four 25.78 Gb/s lanes), relays
every frame cut-through to the south port with its MAC addresses and eAxC ID rewritten and its FCS
regenerated, absorbs 100 ppm between the ports, and decompresses the U-plane sections of its own
four antennas into a symbol grid that four AXI4-Stream outputs play to the iFFT. It is built on
ASAP7 with clk_core at 1.0 GHz, four recovered lane clocks, 24 SRAMs, a top level `barbuda_fhr`
and one lane partition `fhr_lane` placed four times.

![Top level of route-10, placement: the four lane partitions on the west edge with the keep-out between lanes 1 and 2, the eight deskew SRAMs beside them and the sixteen grid SRAMs in four columns](runs/route-10/barbuda_fhr_placement.png)

The design is **not signed off**. Route-10 (runs/route-10.rst) is the first clean
`make signoff` of both levels, from a clean checkout of commit 9a42fb8 at `THREADS=12` and
`SIDE_THREADS=3`, in 3 hours 33 minutes. The lane partition `fhr_lane` gives SIGNOFF PASS
(signoff-23), and SIGNOFF PASS with the release bars too (signoff-24), at 58.55% utilization;
it came out bit for bit as route-7's. The top's full run signoff-25 ends in SIGNOFF FAIL on
four checks, with electrical OPEN on the 'tool:' row for the west ports alone:

- crossings: the partitions' reset flops, now four, had an entry for the first alone. The entry
  now names all four, and check-26 passes crossings on route-10 with it.
- slack: hold at FF misses by 0.8 ps on one scan path from `u_lane3/scan_out[1]`, whose
  registers came 30 to 45 ps earlier than the other partitions' on the routed layout. The miss
  is on the partition's timing view; flat timing through both netlists reads +6.8 ps there.
- ir: the top's VDD drop is 1.75% against 1.5%, at the grid readout FIFOs' clock gate buffers
  in the channel between the first two grid columns.
- record: one recorded count moved (excepted endpoints 2,295 against 2,297) with the synthesis
  that keeps the four reset flops apart.

Two own checks miss: own-clocks (flat clk_core skew 155.9 ps at SS against 100 ps, insertion
631.0 ps against 595 ps), because leaf buffers at the die's east edge hang 133 to 150 um from
their driver, which stands west of the grid columns, and own-rate-margin (15 of 16 corners,
the one beyond the required lane skew). The tree step now hangs such leaf buffers on the
register tree through hooks of their own, a change made after route-10; it has been tried to
the global route only, on route-10's placement, and is not yet in a routed build.

The RTL is frozen. Later RTL changes need a reason from a report, a review finding or a failing
test, and each is recorded in runs/. Ten have been made since the freeze: two for the gatesim
failures of signoff-1 and signoff-2 (runs/route-2.rst), three for the failing skew and long
runs and the rtl check (runs/route-3.rst), three in route-6 (runs/route-6.rst), and two for
`make own-static` and `make own-rate-margin` (runs/bench-5.rst), built first in route-7.
Route-8 to route-10 changed no RTL.

## Targets and measured results

Every figure is route-10's (commit 9a42fb8, one clean `make signoff`): the sign-off runs
signoff-23 (partition), signoff-24 (partition, release bars) and signoff-25 (top), and the own
checks of that build.

| target | specification | measured | run |
|---|---|---|---|
| relay throughput, `relay_blocks_per_kcycle` | at least 2,000 | 2,000.0 | signoff-25, workload |
| decompression, `prb_per_kcycle` | at least 500 | 500.0 | signoff-25, workload |
| relay latency, `relay_latency_ps` | at most 80,000 | 78,212 | signoff-25, latency |
| skew run: lane skew, port offset | 180 ns, 100 ppm | 180.7 ns, 100 ppm | signoff-25, skew seed 1 |
| skew run: FCS errors, FIFO overflows, frames | 0, 0, at least 200 | 0, 0, 210 on RTL; the gate-level runs of both final netlists pass (24 of 24 at the top, 16 of 16 in the partition) | signoff-25, signoff-23, bench and gatesim |
| coverage, lines and branches | at least 90% | top 99.9% and 99.6%, partition 100% and 100% | signoff-25, signoff-23 |
| mutants caught, main bench alone | 85% of 30, 70% of 20 | top 93.3% and 95.0%, partition 93.3% and 80.0% | signoff-25, signoff-24 |
| fhr_lane full sign-off run | SIGNOFF PASS | SIGNOFF PASS, 27 checks; setup +136.3 ps, hold +8.1 ps; also with `--release` | signoff-23, signoff-24 |
| barbuda_fhr full sign-off run | SIGNOFF PASS | SIGNOFF FAIL (miss) on crossings, slack, ir and record, electrical OPEN on the 'tool:' row alone; crossings passes with the mended entry | signoff-25, check-26 |
| partition utilization | 58%, accepted 57% to 59% | 58.55% | route-10, own-floorplan |
| fhr_lane static IR drop | at most 1.5% | 0.22%, 5.30 mW | signoff-23 |
| top static IR drop | at most 1.5% (top's share) | VDD 1.75% (miss), VSS 1.40% | signoff-25 |
| static IR drop, both levels added | at most 3% | VDD 1.96%, VSS 1.60% | route-10, own-ir |
| top setup at sign-off, func and shift | not negative | +19.8 ps func SS, +107.6 ps shift SS | signoff-25 |
| top hold at sign-off, every corner | not negative | +11.0 ps SS, +5.3 ps TT, -0.8 ps FF (miss), both modes | signoff-25 |
| top slew at sign-off | 320 ps | 0 pins over, worst 289.8 ps | signoff-25 |
| top clock-pin slew | 60 ps at TT | 35.3 ps | signoff-25 |
| top port skew at port registers | 50 ps | 22.7 ps | signoff-25 |
| top cells | at most 174,000 logic cells | 86,973 | signoff-25 |
| die area | at most 100,900 um2 | 100,847 um2 (259.2 x 389.07 um) | signoff-25 |
| top detailed route | no violation | 0 violations, 50.7 min at 12 threads | route-10 |
| flat setup and hold, both netlists, SS and FF | not negative | pass; clk_core setup +19.8 ps SS, hold +6.8 ps FF; shift setup +107.6 ps SS | route-10, own-sta |
| flat clk_core insertion and skew | at most 595 ps and 100 ps | 631.0 ps and 155.9 ps at SS, 428.8 ps and 119.3 ps at FF (miss) | route-10, own-clocks |
| flat tx_clk, rx_clk insertion and skew | 595 and 100 ps, 350 and 80 ps | pass; tx_clk 346.5 ps and 35.7 ps, rx_clk 205.4 ps and 19.7 ps at SS | route-10, own-clocks |
| Gray bus crossings, flat, 88 buses | bit skew at most 150 ps, path at most 1.0 ns | all within both at SS and FF (worst 85.7 ps and 184.8 ps) | route-10, own-crossings |
| channels between partitions | at most 12 um | 6.21 and 5.92 um | route-10, own-floorplan |
| SLVT share | at most 32% | partition 21.9%, top 12.7%, chip 17.4% | route-10, own-floorplan |
| scan shift, final netlists | every chain | all 16 top chains and 3 partition chains | route-10, own-scan |
| four-state, top RTL and partition netlist | no control output unknown after reset | pass; `tx_data` defined from the first tx_clk edge in reset | route-10, own-xcheck |
| reset sweep, RTL and final netlists | no transfer lost, no port accepting in reset | 491 of 491 cases on RTL and on the final netlists | route-10, reset-sweep and reset-sweep-gates |
| static crossings hold under running consumers | no change while the consumer runs | pass | route-10, own-static |
| rate adapter fill margin | 0.85 blocks at every read | 15 of 16 corners; 477 ns lane skew at -100 ppm underflows (miss) | route-10, own-rate-margin |
| west ports, own stand-in for port_buffers | each alone with its partition pin | 644 of 644 pass, 1.01 um | route-10, own-ports |

## Open items

Each miss but the record figure stands in `signoff/pending` with its figure and cause.

- The flat clk_core skew and insertion (own-clocks): 155.9 ps and 631.0 ps at SS on route-10.
  The latest 690 of the top's registers hang on leaf buffers at the die's east edge, up to
  150 um from their driver west of the grid columns, with 196 ps of slew at their inputs. The
  tree step now hangs every leaf buffer further than 80 um from its driver on the register tree
  through a hook of its own; it has been tried on route-10's placement to the global route only.
- `u_lane3`'s registers came 30 to 45 ps earlier than the other partitions' on route-10's
  routed layout, where the global route read them alike. In part, the pad rounds left
  `u_lane3` without a pad (7.3 ps early on the global route, under half a pad) and gave the
  others one or two; the rest is not traced. It gives the hold miss at FF (-0.8 ps on the
  partition's views, +6.8 ps flat, `u_lane3/scan_out[1]` into a grid readout FIFO register's
  SI), which the closing swaps cannot mend, since the path holds only two RVT buffers.
- The top's VDD drop, 1.75% against 1.5% (route-9: 1.42%), at the clock gate buffers of the
  grid readout FIFOs that stand together in the 14 um channel between the first two grid
  columns, beside the clock trunk. Not yet fixed. Hook buffers of far pins stand beside their
  net's driver and gather there (4 at this spot in route-10), and with the leaf hooks a trial
  tree step put 14 at one point and 8 at this spot, so the leaf hooks may raise the drop.
- The record check: the figures are written again from the next full run.
- The rate adapter's corner at 477 ns of lane skew, beyond the 180 ns required, underflows 24
  times with 0.04 blocks of relay slack; the other 15 corners pass with at least 2.33 blocks.
- Sign-off tool limit, a 'tool:' row: the command takes the partitions' pins for logic and so
  finds the 640 west data ports unbuffered; signoff 1.6d gives the same on route-8 to route-10.
  `make own-ports` stands in: each of these ports' nets, and those of `rx_clk0` to `rx_clk3`,
  joins only the port and its partition pin, 1.01 um of wire, and the partition's own run
  passes port_buffers. `rx_rst0_n` to `rx_rst3_n` keep their port buffers, since they also
  feed the top's consumer reset synchronizers, and are left to the sign-off command.
- Mutants: top survivors 11 (PRB aligner lane-11 write), 14 (parser `header_pos` reset
  value) and 92 (the idle raise's quiet counter, which only `make own-rate-margin` catches);
  `make formal` proves 11 and 14 invisible at the outputs. Partition survivors 0 and 9, and
  93, 95, 98 and 106 (signoff-24): the RX FIFO synchronizer stage is proved invisible under
  the minimum reset lengths, `meta_n` stuck at 1 stays an undecided proof, and the others
  have not been traced.
- The closing swaps' own session reads setup -2,387.9 ps after its hold swaps (route-10), from
  its parasitics after `replace_cell`; the sign-off run, which extracts the swapped layout
  anew, reads +19.8 ps. The routed fix-up (`FHR_TOP_ECO_FIX=1`) stays off.
- The hand-off SDCs source the sign-off command's `/opt/signoff/sdc.tcl`.
- `make handoff` built the hand-off views from route-10, and `make handoff-check` passes on
  them (runs/route-10/handoff-check.txt); the top's clk_core hold at FF reads -0.8 ps on the
  partition's views and +6.8 ps flat.
- Release 1.0 is not made: the top has no full sign-off run ending in SIGNOFF PASS or OPEN,
  route-10 misses own-clocks, and own-rate-margin misses one corner.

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
route-10 did, with the RTL checks and the partition's sign-off run beside the layout on
`SIDE_THREADS` (3). Route-10's partition came out bit for bit as route-7's, which was built at 12
threads too.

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
