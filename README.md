# barbuda-fhr

barbuda-fhr is the 100GbE fronthaul relay and local-extract block of a cascaded O-RAN radio unit.
It receives the shared-cell downlink on a north 100GBASE-R port (four 25.78 Gb/s lanes), relays
every frame cut-through to the south port with its MAC addresses and eAxC ID rewritten and its FCS
regenerated, absorbs 100 ppm between the ports, and decompresses the U-plane sections of its own
four antennas into a symbol grid that four AXI4-Stream outputs play to the iFFT. It is built on
ASAP7 with clk_core at 1.0 GHz, four recovered lane clocks, 24 SRAMs, a top level `barbuda_fhr`
and one lane partition `fhr_lane` placed four times.

![Top level after its closing swaps, run route-3](runs/route-3/barbuda_fhr.png)

The design is **not signed off**. The lane partition `fhr_lane` is signed off: its full run
gave SIGNOFF PASS on route-2's layout, and again after the last RTL change (runs/route-3.rst).
The top level was rebuilt from synthesis in route-3 with three RTL fixes and clock tree edits.
Its full sign-off run (signoff-5, on the layout after the closing swaps eco-2) meets setup in
both modes (+9.2 ps), meets hold everywhere but on the 320 `rx_data` pins of a 'tool:' row, and
passes rtl, DRC, LVS, IR, gatesim, crossings and mutants. It misses on two pins of slew (322.6
ps against 320 ps), one clock pin's slew (86.0 ps against 60 ps), one router short at a
partition pin and the size limit. It also failed levels, since the partition's report
predated the RTL change, and on two pending rows with nothing left under them; after the
partition's new run and the new rows, a run of the affected checks leaves every miss open under
its row in `signoff/pending`. The routed fix-up that
mends the first three did not finish its routing in this run.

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
| mutants caught | 85% of 30, 70% of 20 | top 27 of 30, 20 of 20; partition 29 of 30, 16 of 20 | route-3 (top), route-2 (partition) |
| fhr_lane full sign-off run | SIGNOFF PASS | SIGNOFF PASS, 26 checks; setup +168.5 ps, hold +3.9 ps, DRC and LVS clean | route-2, again in route-3 |
| fhr_lane static IR drop | at most 1.5% | 0.27% (1.92 mV), 5.10 mW | route-2 |
| fhr_lane setup and hold, routed, SS and FF | not negative | worst setup +179.4 ps (clk_core), worst hold +8.4 ps (tx_clk, FF) | route-1 |
| fhr_lane clk_core insertion and skew inside the partition | at most 250 ps, skew 100 ps | 209.2 ps and 24.4 ps at SS, from its port | route-1 |
| fhr_lane Gray bus crossings, alone | bit skew at most 150 ps, path at most 1.0 ns | 2.9 to 35.3 ps, 89.9 to 136.4 ps, 20 buses, SS | route-1 |
| scan shift, final netlists | every chain | every chain of both levels passes | route-2 |
| four-state simulation of the top RTL | no control output unknown after reset | controls pass; `tx_data0` to `tx_data3` unknown for 25 samples after reset (miss) | route-1 |
| partition utilization | 58% final | 50.5% of the 8,435 um2 core | route-2 |
| channels between partitions | at most 12 um | 6.21 and 5.92 um | route-1 |
| SLVT share | at most 32% | partition 21.8%, top 11.0%, chip 16.5% | route-3 |
| top cells (estimate 18,000, limit 36,000) | at most 54,000 logic cells | 86,978 at sign-off (miss) | signoff-5 |
| top detailed route | no violation | 1 violation, an M6 short at a partition pin (miss); sign-off DRC and LVS pass | route-3 |
| top setup at sign-off, func and shift | not negative | +9.2 ps (func SS), +89.6 ps (shift SS) | signoff-5 |
| top hold at sign-off, FF | not negative | met at every endpoint but the 320 `rx_data` pins of the 'tool:' row | signoff-5 |
| top slew and clock-pin slew at sign-off | 320 ps; 60 ps at TT | 2 pins at 322.6 ps; one clock pin at 86.0 ps (misses) | signoff-5 |
| top static IR drop, both levels added | at most 3% | VDD 1.53%, VSS 1.42% (top 1.25%) | route-3 |
| flat setup and hold, both netlists, SS and FF | not negative | clk_core hold -16.1 ps (FF, 33 paths into `u_lane3`) and setup -15.3 ps (SS, one path from `scan_in[6]`) (misses); every other clock passes in both modes | route-3 |
| flat clk_core insertion and skew | at most 595 ps and 100 ps | 575.4 ps and 220.6 ps at SS (skew miss) | route-3 |
| flat tx_clk, rx_clk insertion and skew | 595 and 100 ps, 350 and 80 ps | tx_clk 370.7 and 140.0 ps (skew miss), rx_clk 202.3 and 27.6 ps, SS | route-3 |
| Gray bus crossings, flat, 80 partition and 8 top buses | bit skew at most 150 ps, path at most 1.0 ns | all 88 pass at SS and FF | route-3 |

## Open items

Each miss stands in `signoff/pending` with its figure.

- The top synthesizes to 94,910 cells (86,978 without buffers and ties), far above the plan's
  estimate of 18,000 and the limit's 1.5 x 36,000. The relay, deskew and extract units each hold
  3,000 to 5,600 flops of pipeline and buffering, so the limit appears to misstate what the
  function needs.
- Two pins break the 320 ps slew limit by 2.6 ps, on a scan net whose SDFHx1 driver stands 50
  um from its loads, and one AXI output flop stands 128 um from its clk_smp leaf buffer (86.0 ps
  of clock slew at TT). The router left one short on M6 where a net leaves `u_lane2`'s east pin,
  which DRC and LVS pass on the GDS. The routed fix-up (`eco_fix.tcl`, `FHR_TOP_ECO_FIX=1`) makes
  the edits for all three, but its router stopped twice on DRT-1231 and was stopped after 85
  minutes, so it is off by default (runs/route-3.rst).
- The four-state simulation finds `tx_data0` to `tx_data3` unknown through reset and for 25
  samples after it, because the transmit gearbox has no reset (`xcheck_tx_data`).
- The rate adapter's fill target of 43 blocks is 2 blocks above the last value that underflows,
  against the 6 blocks that the plan held.
- Sign-off tool limits, each a 'tool:' row in `signoff/pending`, tried again with signoff 1.6d:
  at the top the command's mean clock arrival leaves out the partitions' registers, so the
  `rx_data*` budgets count from the clock ports and hold reads -114.3 ps at SS on exactly the 320
  `rx_data` pins, which are the only hold misses at every corner; each partition's own run meets
  hold on those ports, and `make own-sta` times them flat (rx_clk hold +6.0 ps at FF). The
  command also takes the partitions' pins for logic and so finds the 644 west ports unbuffered;
  no cell can stand between a west port and its partition pin, and each partition buffers its
  own ports, which its own run checks.
- Flat timing misses clk_core hold by 16.1 ps at FF on 33 paths from the transmit path into
  `u_lane3`, and setup by 15.3 ps at SS on one path from `scan_in[6]` into `u_lane2`. The flow
  met both through the partition's view, so the flat clock into the partitions reads about 30 ps
  later than the view's. The buffers that the tree step now puts at the partitions' clock pins
  took tx_clk hold from -53.6 to +7.7 ps, but the wire ahead of them is still up to 146 um long.
- The top's clock trees miss their skew targets: flat clk_core skew 220.6 ps and tx_clk skew
  140.0 ps at SS. The SRAM clock pins are hung early on purpose, the clock gates' registers come
  about 100 ps after the register tree's median (the stand-in gate tree is over 400 ps deep), and
  the top's 12 tx_clk flops arrive 75 ps before the partitions' first ones.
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
