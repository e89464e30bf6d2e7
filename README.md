# barbuda-fhr

barbuda-fhr is the 100GbE fronthaul relay and local-extract block of a cascaded O-RAN radio unit.
It receives the shared-cell downlink on a north 100GBASE-R port (four 25.78 Gb/s lanes), relays
every frame cut-through to the south port with its MAC addresses and eAxC ID rewritten and its FCS
regenerated, absorbs 100 ppm between the ports, and decompresses the U-plane sections of its own
four antennas into a symbol grid that four AXI4-Stream outputs play to the iFFT. It is built on
ASAP7 with clk_core at 1.0 GHz, four recovered lane clocks, 24 SRAMs, a top level `barbuda_fhr`
and one lane partition `fhr_lane` placed four times.

![Top level after its closing swaps, run route-5](runs/route-5/barbuda_fhr.png)

The design is **not signed off**. The lane partition `fhr_lane` is signed off: its full run
gave SIGNOFF PASS on route-4's layout (runs/route-4.rst). The top level was built again from
synthesis on the partition's route-4 views in route-5 (runs/route-5.rst), and routed with no
violation against the partition's current abstract. Its full sign-off run (signoff-8) passes 27
checks: setup and hold in both modes at every corner, routing, clocks, rtl, DRC, LVS, IR, power,
gatesim, crossings, levels and mutants. It fails electrical on two pins whose slew is 6.5 and
8.6 ps over the 320 ps limit at SS, which now have rows in `signoff/pending`; with those rows a
run of the affected checks (check-9) leaves only open items: these two pins, the size limit,
and the sign-off tool's view of the west ports as unbuffered. Flat timing through both levels'
netlists passes every setup and hold check in both modes.

The RTL is frozen. Later RTL changes need a reason from a report, a review finding or a failing
test, and each is recorded in runs/. Five have been made since the freeze: two for the gatesim
failures of signoff-1 and signoff-2 (runs/route-2.rst), and three for the failing skew and long
runs and the rtl check (runs/route-3.rst).

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| relay throughput, `relay_blocks_per_kcycle` | at least 2,000 | 2,000.0 | bench-3, workload |
| decompression, `prb_per_kcycle` | at least 500 | 500.0 | bench-3, workload |
| relay latency, `relay_latency_ps` | at most 80,000 | 78,212 (seeds 2 and 3: 77,130 and 78,743) | bench-3, latency |
| skew run: lane skew, port offset | 180 ns, 100 ppm | 180.7 ns, 100 ppm | bench-3, skew seed 1 |
| skew run over marker intervals 90 to 511, seeds 1 to 3, and the long-frame run | every run passes | 61 of 61 pass | route-3, `make sweep` |
| skew run: FCS errors, FIFO overflows, frames | 0, 0, at least 200 | 0, 0, 210 | bench-3, skew seed 1 |
| coverage, lines and branches | at least 90% | top 99.9% and 99.6%, partition 100% and 100% | coverage-1 |
| mutants caught | 85% of 30, 70% of 20 | top 27 of 30, 20 of 20; partition 29 of 30, 16 of 20 | signoff-8 (top), route-4 (partition) |
| fhr_lane full sign-off run | SIGNOFF PASS | SIGNOFF PASS, 26 checks; setup +135.0 ps, hold +4.0 ps, DRC and LVS clean | route-4 |
| fhr_lane static IR drop | at most 1.5% | 0.27% (1.92 mV), 5.21 mW | route-4 |
| fhr_lane setup and hold, routed, SS and FF | not negative | worst setup +179.4 ps (clk_core), worst hold +8.4 ps (tx_clk, FF) | route-1 |
| fhr_lane clk_core insertion and skew inside the partition | at most 250 ps, skew 100 ps | 209.2 ps and 24.4 ps at SS, from its port | route-1 |
| fhr_lane Gray bus crossings, alone | bit skew at most 150 ps, path at most 1.0 ns | 2.9 to 35.3 ps, 89.9 to 136.4 ps, 20 buses, SS | route-1 |
| scan shift, final netlists | every chain | every chain of both levels passes | route-5 |
| four-state simulation of the top RTL | no control output unknown after reset | controls pass; `tx_data0` to `tx_data3` unknown for 25 samples after reset (miss) | route-1 |
| partition utilization | 58% final | 51.4% of the 8,435 um2 core | route-4 |
| channels between partitions | at most 12 um | 6.21 and 5.92 um | route-1 |
| SLVT share | at most 32% | partition 21.1%, top 11.7%, chip 16.5% | route-5 |
| top cells (estimate 18,000, limit 36,000) | at most 54,000 logic cells | 86,978 at sign-off (miss) | signoff-8 |
| top detailed route | no violation | 0 violations, 60 min at 12 threads | route-5 |
| top routing at sign-off, against the partition's current abstract | no marker | pass, no marker | signoff-8 |
| top setup at sign-off, func and shift | not negative | +8.6 ps (func SS), +76.1 ps (shift SS) | signoff-8 |
| top hold at sign-off, every corner | not negative | +26.1 ps SS, +16.7 ps TT, +5.7 ps FF | signoff-8 |
| top slew and clock-pin slew at sign-off | 320 ps; 60 ps at TT | two pins at 328.6 and 326.5 ps at SS (miss); worst clock-pin slew 35.7 ps at TT | signoff-8 |
| top static IR drop, both levels added | at most 3% | VDD 1.55%, VSS 1.68% (top 1.27% and 1.42%) | route-5 |
| flat setup and hold, both netlists, SS and FF | not negative | every check passes in both modes: clk_core setup +8.6 ps (SS), hold +5.7 ps (FF) | route-5 |
| flat clk_core insertion and skew | at most 595 ps and 100 ps | 589.0 ps and 166.6 ps at SS (skew miss) | route-5 |
| flat tx_clk, rx_clk insertion and skew | 595 and 100 ps, 350 and 80 ps | tx_clk 363.6 and 68.2 ps, rx_clk 203.9 and 28.9 ps, SS | route-5 |
| Gray bus crossings, flat, 80 partition and 8 top buses | bit skew at most 150 ps, path at most 1.0 ns | all 88 pass at SS and FF (worst 61.4 ps and 163.8 ps) | route-5 |

## Open items

Each miss stands in `signoff/pending` with its figure.

- The top synthesizes to 94,910 cells (86,978 without buffers and ties), far above the plan's
  estimate of 18,000 and the limit's 1.5 x 36,000. The relay, deskew and extract units each hold
  3,000 to 5,600 flops of pipeline and buffering, so the limit appears to misstate what the
  function needs.
- Two nets of the top read slew over the 320 ps limit at SS: `_118293_/B` at 328.6 ps and
  `_123323_/B` at 326.5 ps (signoff-8). Each has one load and a placement buffer as driver that
  global-route repair, holding slew 20% under the limit, had left alone; the closing swaps took
  both drivers to SLVT (357.1 and 335.1 ps before). A larger driver or a repeater needs a routed
  ECO, not yet run (runs/route-5.rst).
- Route-3 and route-4 each left one router short on M6 at a pin of `u_lane2`'s east edge, where
  the router stacked vias on the M4 pin at the partition's edge. Route-5 routed with no
  violation, with no change made for it, so whether it comes back on another placement is open.
  Routing obstructions on M5 and M6 beside the partitions' edges made it worse (12 to 13
  violations, runs/route-5.rst) and were taken out.
- The four-state simulation finds `tx_data0` to `tx_data3` unknown through reset and for 25
  samples after it, because the transmit gearbox has no reset (`xcheck_tx_data`).
- The rate adapter's fill target of 43 blocks is 2 blocks above the last value that underflows,
  against the 6 blocks that the plan held.
- Sign-off tool limit, a 'tool:' row in `signoff/pending`, tried again with signoff 1.6d in
  signoff-8: the command takes the partitions' pins for logic and so finds the 644 west ports
  unbuffered. No
  cell can stand between a west port and its partition pin, and each partition buffers its own
  ports, which its own run checks. The earlier 'tool:' rows for hold at the `rx_data` pins are
  gone: the partition's flow now pads those inputs until its views ask for no hold time at the
  pins (1,022 hold buffers in each partition), so the top meets the budgets that the command
  counts from the rx_clk ports.
- The top drives some partition inputs with slow edges that no limit judges, since the
  partition's views set no slew limit on their pins: up to 800 ps at `u_lane3`'s `tx_rst_n`
  and 776 ps at its `scan_mode` (route-5, the closing swaps' session, SS). The views' checks at
  those pins are scalars, so the top's own timing does not see the slower port buffers behind
  them. Flat timing does, and passes every path through them.
- The top's clk_core tree misses its skew target flat: 166.6 ps at SS (127.0 ps at FF) against
  100 ps. The top's own registers spread 128 ps, the clock gates' registers coming late behind
  the stand-in gate tree, and its SRAM clock pins 154 ps, since the tree step's hooks miss their
  targets by up to 100 ps; the partitions' registers stand within 42 ps of each other. tx_clk
  (68.2 ps) and rx_clk (28.9 ps) pass since route-5, whose tree step balances tx_clk between
  the partitions and the top.
- The top's flow times the clk_core scan inputs 45 ps beyond their budget (`FHR_FLOW_MARGINS`),
  because flat timing counts the budget from a mean clk_core arrival that includes the
  partitions' registers. The partitions' `scan_in[1]` pins stand at their south-east corners,
  up to about 380 um from the north edge where the plan puts the scan ports.
- Three mutants of the top survive both benches. Each was argued from the RTL, without a formal
  proof, to be invisible at the ports: a PRB aligner lane-11 write that lands only on ring
  bytes written again before they are read, a descrambler control bit read only where the
  injected error block already cuts the frame, and a reset value of the parser's `header_pos`
  that is always overwritten before it is read.
- The partition's mutants leave one survivor in the 'all' draw, a reset synchronizer stage stuck
  at 1 that only releases one RX FIFO's read side a clk_core edge early, which no port-level
  test is known to see.
- The second bench's interval run now takes about 5 s, and the benches' 15 runs took 42 to 44 s
  together on a loaded machine, against the 40 s that the sign-off command asks for; its bench
  check passes.

## Use

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, OpenROAD and OpenSTA, Yosys with slang, Verilator 5,
Icarus Verilog and Python 3. `make model` also needs the Debian package rumur.

| command | what it does |
|---|---|
| `make ci` | the test command: reference model check, unit tests, the bench sweep, self-tests of the own checks, `signoff run` of lock, design, bench, coverage and mutants, partition coverage, `fhr_lane` through placement with the floorplan check, and the early sign-off of both levels |
| `make signoff` | both levels from the checkout to GDS with their closing ECOs, `signoff run` on each, and the own checks below; fails on any miss, open items included |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make lane-abstract`, `make top-eco` | each level to GDS through its closing ECO |
| `make lane-final-report`, `make top-final-report` | slack by clock from the extracted parasitics, one corner a session, areas and a layout picture |
| `make model`, `make unit` | the Murphi models of alignment and reorder; the unit smoke tests |
| `make sweep` | the skew run at 20 marker intervals from 90 to 511 with seeds 1 to 3, and the second bench's long-frame run (61 runs) |

The project's own checks, each with a self-test on a bad input in CI:

| target | what it checks |
|---|---|
| `make own-sta` | flat setup and hold across the hierarchy, both modes, SS and FF, both netlists with their SPEF |
| `make own-clocks` | clock skew and insertion of clk_core, tx_clk and rx_clk0 to rx_clk3, flat from the top's ports, and inside the partition |
| `make own-crossings` | bit skew and path delay of every Gray bus, 80 in the partitions and 8 in the top |
| `make own-floorplan` | partition utilization, channels between partitions, SLVT share |
| `make own-ir` | the IR drop of both levels added per rail, from the sign-off reports |
| `make own-xcheck` | a four-state Icarus simulation: no control output unknown after reset |
| `make own-scan` | a shift simulation through every scan chain at both levels |

The SDC sets no clock-path slew limit, so no clock slew script is needed. `build/` holds every
result and is never committed. Placement and routing repeat exactly only at the thread count
that a run used: the recorded partition (route-4) ran at `NUM_CORES=6` and the recorded top
(route-5) at 12, while `make signoff` builds both at one count (`THREADS`, 8 unless set).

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
