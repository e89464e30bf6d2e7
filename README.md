# barbuda-fhr

barbuda-fhr is the 100GbE fronthaul relay and local-extract block of a cascaded O-RAN radio unit.
It receives the shared-cell downlink on a north 100GBASE-R port (four 25.78 Gb/s lanes), relays
every frame cut-through to the south port with its MAC addresses and eAxC ID rewritten and its FCS
regenerated, absorbs 100 ppm between the ports, and decompresses the U-plane sections of its own
four antennas into a symbol grid that four AXI4-Stream outputs play to the iFFT. It is built on
ASAP7 with clk_core at 1.0 GHz, four recovered lane clocks, 24 SRAMs, a top level `barbuda_fhr`
and one lane partition `fhr_lane` placed four times.

![Top level of route-7, placement: the four lane partitions on the west edge with the keep-out between lanes 1 and 2, the eight deskew SRAMs beside them and the sixteen grid SRAMs in four columns](runs/route-7/barbuda_fhr_placement.png)

The design is **not signed off**. Route-7 is one `make signoff` from a clean checkout of commit
2e957d0 (12 threads, 4 h 40 min, runs/route-7.rst). In it the lane partition `fhr_lane` gives
SIGNOFF PASS, with and without the release bars (signoff-13, signoff-14), at 58.55%
utilization. The top `barbuda_fhr` gives SIGNOFF FAIL (signoff-15): 20 checks pass, routing,
DRC, LVS, gatesim, bench, coverage, mutants, power and setup at every corner among them, and it
misses hold by up to 98.6 ps at FF (550 endpoints), slew on 16 pins and its IR share (2.30%),
all three from the clock gates' long hook branches, besides the four faults that the build
found in changes not built before (below). The stale pending rows went, each miss has a row in
`signoff/pending`, and check-16 runs those checks again with the rows: each is OPEN or PASS,
with no FAIL. Flat clk_core skew is
276.5 ps against 100 ps: the third tree design to miss it, now from the gated registers alone.
The 'tool:' row for the west ports stands, tried again with signoff 1.6d.

The RTL is frozen. Later RTL changes need a reason from a report, a review finding or a failing
test, and each is recorded in runs/. Ten have been made since the freeze: two for the gatesim
failures of signoff-1 and signoff-2 (runs/route-2.rst), three for the failing skew and long
runs and the rtl check (runs/route-3.rst), three in route-6 (runs/route-6.rst), and two for
`make own-static` and `make own-rate-margin` (runs/bench-5.rst), built first in route-7.

## Targets and measured results

Every figure is route-7's, from commit 2e957d0 built by `make signoff`: the sign-off runs
signoff-13 (partition) and signoff-15 (top), and the own checks of that build.

| target | specification | measured | run |
|---|---|---|---|
| relay throughput, `relay_blocks_per_kcycle` | at least 2,000 | 2,000.0 | signoff-15, workload |
| decompression, `prb_per_kcycle` | at least 500 | 500.0 | signoff-15, workload |
| relay latency, `relay_latency_ps` | at most 80,000 | 78,212 | signoff-15, latency |
| skew run: lane skew, port offset | 180 ns, 100 ppm | 180.7 ns, 100 ppm | signoff-15, skew seed 1 |
| skew run: FCS errors, FIFO overflows, frames | 0, 0, at least 200 | 0, 0, 210 on RTL; the gate-level runs of both final netlists pass (24 of 24) | signoff-15, bench and gatesim |
| coverage, lines and branches | at least 90% | top 99.9% and 99.6%, partition 100% and 100% | signoff-15, signoff-13 |
| mutants caught, main bench alone | 85% of 30, 70% of 20 | top 93.3% and 95.0%, partition 93.3% and 80.0% | signoff-15, signoff-14 |
| fhr_lane full sign-off run | SIGNOFF PASS | SIGNOFF PASS, 26 checks; setup +136.3 ps, hold +8.1 ps; also with `--release` | signoff-13, signoff-14 |
| barbuda_fhr full sign-off run | SIGNOFF PASS | SIGNOFF FAIL, 20 checks pass (miss) | signoff-15 |
| partition utilization | 58%, accepted 57% to 59% | 58.55% | route-7, own-floorplan |
| fhr_lane static IR drop | at most 1.5% | 0.22%, 5.30 mW | signoff-13 |
| top static IR drop | at most 1.5% (top's share) | VDD 2.30%, VSS 2.04% (miss) | signoff-15 |
| static IR drop, both levels added | at most 3% | VDD 2.52%, VSS 2.24% | route-7, own-ir |
| top setup at sign-off, func and shift | not negative | +10.9 ps func SS, +101.9 ps shift SS | signoff-15 |
| top hold at sign-off, every corner | not negative | -29.4 ps SS, -72.2 ps TT, -98.6 ps FF (miss) | signoff-15 |
| top slew at sign-off | 320 ps | 16 pins over, up to 743 ps (miss) | signoff-15 |
| top clock-pin slew | 60 ps at TT | 45.5 ps | signoff-15 |
| top port skew at port registers | 50 ps | 18.6 ps | signoff-15 |
| top cells | at most 174,000 logic cells | 86,942 | signoff-15 |
| die area | at most 100,900 um2 | 100,847 um2 (259.2 x 389.07 um) | signoff-15 |
| top detailed route | no violation | 0 violations, 72 min at 12 threads | route-7 |
| flat setup and hold, both netlists, SS and FF | not negative | clk_core hold -98.6 ps FF (miss); shift setup -6.7 ps SS into `u_lane3` on rx_clk3 (miss); clk_core setup +10.9 ps | route-7, own-sta |
| flat clk_core insertion and skew | at most 595 ps and 100 ps | 626.9 ps and 276.5 ps at SS (miss); 102.2 ps without the gated registers | route-7, own-clocks |
| flat tx_clk, rx_clk insertion and skew | 595 and 100 ps, 350 and 80 ps | pass; tx_clk 55.8 ps skew at SS | route-7, own-clocks |
| Gray bus crossings, flat, 88 buses | bit skew at most 150 ps, path at most 1.0 ns | all within both at SS and FF (worst 69.8 ps and 162.7 ps); the check fails on 8 unannotated drivers (miss) | route-7, own-crossings |
| channels between partitions | at most 12 um | 6.21 and 5.92 um | route-7, own-floorplan |
| SLVT share | at most 32% | partition 21.9%, top 9.7%, chip 16.0% | route-7, own-floorplan |
| scan shift, final netlists | every chain | chains 4 to 7 read 4,107 flops against 5,754 (miss); all others pass | route-7, own-scan |
| four-state, top RTL and partition netlist | no control output unknown after reset | pass; `tx_data` defined from the first tx_clk edge in reset | route-7, own-xcheck |
| reset sweep, RTL and final netlists | no transfer lost, no port accepting in reset | 491 of 491 cases on each | route-7, reset-sweep |
| static crossings hold under running consumers | no change while the consumer runs | pass | route-7, own-static |
| rate adapter fill margin | 0.85 blocks at every read | 15 of 16 corners; 477 ns lane skew at -100 ppm underflows (miss) | route-7, own-rate-margin |
| west ports, own stand-in for port_buffers | each alone with its partition pin | 644 pass; `rx_rst0_n` to `rx_rst3_n` also feed top logic (miss) | route-7, own-ports |

## Open items

Each miss stands in `signoff/pending` with its figure and cause.

- The clock gates' hook branches (route-7). Each gate hangs on an upper net of the register
  tree through a buffer beside that net's driver, so its branch is one wire of up to 315 um.
  Two such branches of equal length and layers read 42 and 70 fF extracted, 111 and 261 ps of
  wire delay at FF, which the global-route estimate that set the pad buffers did not show; and
  wire delay does not shrink at FF as cell delay does. Gated registers spread 350.4 to
  626.9 ps, against 403.5 to 505.7 ps for every other sink, which the SRAM pins now join.
  The same branches give the hold misses between gated FIFO entries, the slew misses on
  ten clock pins and the IR hot spot at a hook buffer. Next: branches buffered every 60 to
  80 um, or gates hung on nets near them, and a routed hold repair meanwhile.
- `rx_rst0_n` to `rx_rst3_n`: since bench-5 they also feed four top reset synchronizers and an
  OR gate, 42 to 321 um from the west ports, whose nets the flow leaves unbuffered; two reach
  660 ps of slew and `make own-ports` fails on all four. They need a port buffer, or the
  synchronizers must take the reset from the partitions.
- Scan segment net names: the top's netlist joins each partition's `scan_out[1]` to its port
  (structure: four nets with two drivers; own-scan chains 4 to 7; 8 unannotated drivers in
  own-sta, own-clocks, own-crossings and handoff-check). The database and GDS are right.
  `flow/lib/scan.tcl` renames the net since commit c69047d; no layout has been built with it.
- Shift-mode setup -6.7 ps at SS in flat timing from `lane_core_rst_n[0]` (clk_core) to
  `u_lane3/g_rx[3].u_fifo.wr_index[3]` (rx_clk3); not traced. The top on the partition's views
  shows no such miss.
- The rate adapter's corner at 477 ns of lane skew, beyond the 180 ns required, underflows 24
  times with 0.04 blocks of relay slack; the other 15 corners pass with at least 2.33 blocks.
- Sign-off tool limit, a 'tool:' row: the command takes the partitions' pins for logic and so
  finds the 644 west ports unbuffered; signoff 1.6d gives the same. `make own-ports` stands
  in: each west port's net joins only the port and its partition pin, 1.01 um of wire, and
  the partition's own run passes port_buffers. In route-7 the stand-in fails on the four rx
  resets above.
- Mutants: top survivors 11 (PRB aligner lane-11 write), 14 (parser `header_pos` reset
  value) and 92 (the idle raise's quiet counter, which only `make own-rate-margin` catches);
  `make formal` proves 11 and 14 invisible at the outputs. Partition survivors 0 and 9, and
  93, 95, 98 and 106 (signoff-14): the RX FIFO synchronizer stage is proved invisible under
  the minimum reset lengths, `meta_n` stuck at 1 stays an undecided proof, and the others
  have not been traced.
- The bench runs took 64 s together in signoff-15, beside the flat checks, against the 40 s
  that the bench check asks for; it passes with a note.
- The routed fix-up after the closing swaps (`FHR_TOP_ECO_FIX=1`) is off: on route-6 its
  router ran over the whole die without converging. It was not run on route-7.
- The hand-off SDCs source the sign-off command's `/opt/signoff/sdc.tcl`.
- Release 1.0 is not made: the top is not signed off, and its hand-off netlist is wrong on the
  four scan nets above.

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
route-7 did, with the RTL checks and the partition's sign-off run beside the layout on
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
