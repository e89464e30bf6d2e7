# barbuda-fhr

barbuda-fhr is the 100GbE fronthaul relay and local-extract block of a cascaded O-RAN radio unit.
It receives the shared-cell downlink on a north 100GBASE-R port (four 25.78 Gb/s lanes), relays
every frame cut-through to the south port with its MAC addresses and eAxC ID rewritten and its FCS
regenerated, absorbs 100 ppm between the ports, and decompresses the U-plane sections of its own
four antennas into a symbol grid that four AXI4-Stream outputs play to the iFFT. It is built on
ASAP7 with clk_core at 1.0 GHz, four recovered lane clocks, 24 SRAMs, a top level `barbuda_fhr`
and one lane partition `fhr_lane` placed four times.

![Top level after its closing ECO, run eco-1](runs/eco-1/barbuda_fhr.png)

The design is **not signed off**. The lane partition `fhr_lane` is signed off: its full run on
route-2 gave SIGNOFF PASS (runs/route-2.rst). The top level is routed to GDS and its latest full
sign-off run (signoff-4, after the closing ECO eco-1) meets setup in both modes (+13.1 ps) and
passes DRC, LVS, IR, gatesim, crossings and mutants. It fails on hold at FF (-14.7 ps at nine
endpoints, besides the west ports), slew, clock-pin slew and port skew, which need the routed ECO
that has not yet run to its end, on the rtl check, whose cause is found and needs a new
synthesis, and on the size limit (runs/signoff-4.rst). Each miss stands in `signoff/pending`.

The RTL is frozen. Later RTL changes need a reason from a report, a review finding or a failing
test, and each is recorded in runs/. Two have been made since the freeze, for the gatesim
failures of signoff-1 and signoff-2 (runs/route-2.rst).

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| relay throughput, `relay_blocks_per_kcycle` | at least 2,000 | 2,000.0 | bench-3, workload |
| decompression, `prb_per_kcycle` | at least 500 | 500.0 | bench-3, workload |
| relay latency, `relay_latency_ps` | at most 80,000 | 78,212 (seeds 2 and 3: 77,130 and 78,743) | bench-3, latency |
| skew run: lane skew, port offset | 180 ns, 100 ppm | 180.7 ns, 100 ppm | bench-3, skew seed 1 |
| skew run: FCS errors, FIFO overflows, frames | 0, 0, at least 200 | 0, 0, 210 | bench-3, skew seed 1 |
| coverage, lines and branches | at least 90% | top 99.9% and 99.6%, partition 100% and 100% | coverage-1 |
| mutants caught | 85% of 30, 70% of 20 | top 27 of 30, 17 of 20 (bench-2, coverage-1); partition 29 of 30, 16 of 20 | route-2 |
| fhr_lane full sign-off run | SIGNOFF PASS | SIGNOFF PASS, 26 checks; setup +168.5 ps, hold +3.9 ps, DRC and LVS clean | route-2 |
| fhr_lane static IR drop | at most 1.5% | 0.27% (1.92 mV), 5.10 mW | route-2 |
| fhr_lane setup and hold, routed, SS and FF | not negative | worst setup +179.4 ps (clk_core), worst hold +8.4 ps (tx_clk, FF) | route-1 |
| fhr_lane clk_core insertion and skew inside the partition | at most 250 ps, skew 100 ps | 209.2 ps and 24.4 ps at SS, from its port | route-1 |
| fhr_lane Gray bus crossings, alone | bit skew at most 150 ps, path at most 1.0 ns | 2.9 to 35.3 ps, 89.9 to 136.4 ps, 20 buses, SS | route-1 |
| scan shift, final netlists | every chain | every chain of both levels passes | route-2 |
| four-state simulation of the top RTL | no control output unknown after reset | controls pass; `tx_data0` to `tx_data3` unknown for 25 samples after reset (miss) | route-1 |
| partition utilization | 58% final | 50.5% of the 8,435 um2 core | route-2 |
| channels between partitions | at most 12 um | 6.21 and 5.92 um | route-1 |
| SLVT share | at most 32% | partition 21.8%, top 10.2%, chip 16.1% | eco-1 |
| top cells (estimate 18,000, limit 36,000) | at most 54,000 logic cells | 86,893 at sign-off (miss) | signoff-4 |
| top detailed route | no violation | 0 violations | route-2 |
| top setup at sign-off, func and shift | not negative | +13.1 ps (func SS); shift passes | signoff-4 |
| top hold at sign-off, FF | not negative | -14.7 ps at nine endpoints, besides the 320 `rx_data` pins of the 'tool:' row (miss) | signoff-4 |
| flat setup and hold, both netlists, SS and FF | not negative | func: setup passes (SS); hold clk_core -34.1, tx_clk -53.6, clk_smp -14.7 ps (FF); shift: rx_clk3 setup -8.8 ps (SS) (miss) | eco-1 |
| flat clk_core insertion and skew | at most 595 ps and 100 ps | 578.1 ps and 215.9 ps at SS (skew miss) | eco-1 |
| flat tx_clk, rx_clk insertion and skew | 595 and 100 ps, 350 and 80 ps | tx_clk 402.3 and 166.7 ps (skew miss), rx_clk 202.3 and 27.6 ps, SS | route-2 |
| Gray bus crossings, flat, 80 partition and 8 top buses | bit skew at most 150 ps, path at most 1.0 ns | 87 pass; antenna 1 readout `wr_gray` bit skew 187.4 ps (miss) | eco-1 |

## Open items

Each miss stands in `signoff/pending` with its figure.

- The top synthesizes to 94,780 cells (about 86,800 without buffers), far above the plan's
  estimate of 18,000 and the limit's 1.5 x 36,000. The relay, deskew and extract units each hold
  3,000 to 5,600 flops of pipeline and buffering, so the limit appears to misstate what the
  function needs.
- Frames over 16,376 bytes whose terminate block holds under 4 bytes fail their FCS, because the
  terminate index wraps once the frame block index has saturated (`relay_long_frames`).
- The four-state simulation finds `tx_data0` to `tx_data3` unknown through reset and for 25
  samples after it, because the transmit gearbox has no reset (`xcheck_tx_data`).
- The skew run fails at some marker intervals (128, 129, 145, 149 to 151 and 170 with seed 1),
  which are allowed in tests only. The cause is a bug in the transmit path's idle rate adapter:
  a surplus window that shows no surplus leaves the last surplus standing, so idles are deleted
  that the FIFOs cannot spare, a transmit FIFO underflows and the transmit path restarts
  (`skew_short_interval`). A one-line fix passed 60 skew runs on a trial copy of the RTL and
  waits for the next synthesis of the top, as does the fix of `relay_long_frames`.
- The rate adapter's fill target of 43 blocks is 2 blocks above the last value that underflows,
  against the 6 blocks that the plan held.
- Sign-off tool limits, each a 'tool:' row in `signoff/pending`, tried again with signoff 1.6d:
  at the top the command's mean clock arrival leaves out the partitions' registers, so the
  `rx_data*` budgets count from the clock ports and hold reads -114.3 ps at SS on exactly the 320
  `rx_data` pins; each partition's own run meets hold on those ports, and `make own-sta` times
  them flat. The command also takes the partitions' pins for logic and so finds the 644 west
  ports unbuffered; no cell can stand between a west port and its partition pin, and each
  partition buffers its own ports, which its own run checks.
- At FF nine endpoints miss hold by up to 14.7 ps (clk_smp output and readout FIFO flops, one on
  a scan input, and `u_lane0/txb_start`), 56 pins break the 320 ps slew limit at SS on nets of 65
  to 95 loads far from their drivers, one AXI output flop sits on an upper clock tree net (143.4
  ps of clock slew at TT), and the last flop of scan chain 12 arrives 54.3 ps after the clk_core
  mean behind a late clock gate. Each needs new cells. The routed ECO (`eco_route.tcl`,
  `FHR_TOP_ECO_ROUTE=1`) makes those edits, but its router stopped twice on DRT-1231 and was
  once killed for memory, so it is off by default (runs/eco-1.rst).
- The top's clock trees miss their skew targets: flat clk_core skew 215.9 ps and tx_clk skew
  166.7 ps at SS. The clock gates' stand-in tree came out 411 ps deep, so their registers arrive
  97 ps after the register tree's median. The flat hold misses into the partitions (tx_clk -53.6
  ps, clk_core -34.1 ps at FF) come from the top's clock wires into them: one buffer drives the
  tx_clk or clk_core pins of two partitions up to 149 um away, with 238 ps of slew at FF, while
  the partition's view counts a fixed internal latency. The routed ECO gives each such pin a
  buffer of its own.
- The rtl check finds 38 registers of the top whose next state differs from the RTL. None is a
  functional difference: synthesis recodes `u_regs.group` one-hot and packs the PRB aligner's
  `slot_buffer` in reverse, so the check pairs registers of the same name but other meaning.
  Two attributes fix it at the next synthesis.
- One Gray bus, antenna 1's readout FIFO write pointer, has 187.4 ps of bit skew against 150 ps
  (`own-crossings`).
- The partition's mutants leave one survivor in the 'all' draw, a reset synchronizer stage stuck
  at 1 that only releases one RX FIFO's read side a clk_core edge early, which no port-level
  test is known to see.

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
result and is never committed.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbenches |
| `model/` | the Python reference model and the Murphi models |
| `tests/` | unit tests, the four-state bench, the reference model's vectors and the own checks' bad inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library and the per-block setup, floorplan, power grid and clock files |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | limits, sign-off configurations and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table and the records of deciding runs |
