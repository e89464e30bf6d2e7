# barbuda-fhr

barbuda-fhr is the 100GbE fronthaul relay and local-extract block of a cascaded O-RAN radio unit.
It receives the shared-cell downlink on a north 100GBASE-R port (four 25.78 Gb/s lanes), relays
every frame cut-through to the south port with its MAC addresses and eAxC ID rewritten and its FCS
regenerated, absorbs 100 ppm between the ports, and decompresses the U-plane sections of its own
four antennas into a symbol grid that four AXI4-Stream outputs play to the iFFT. It is built on
ASAP7 with clk_core at 1.0 GHz, four recovered lane clocks, 24 SRAMs, a top level `barbuda_fhr`
and one lane partition `fhr_lane` placed four times.

![Top level after placement, run place-2](runs/place-2/barbuda_fhr.png)

The design is **not signed off**. It has reached placement at both levels; clock trees, routing,
GDS and the sign-off run are the next work.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| relay throughput, `relay_blocks_per_kcycle` | at least 2,000 | 2,000.0 | bench-2, workload |
| decompression, `prb_per_kcycle` | at least 500 | 500.0 | bench-2, workload |
| relay latency, `relay_latency_ps` | at most 80,000 | 80,013 (miss) | bench-2, latency |
| skew run: lane skew, port offset | 180 ns, 100 ppm | 180.7 ns, 100 ppm | bench-2, skew seed 1 |
| skew run: FCS errors, FIFO overflows, frames | 0, 0, at least 200 | 0, 0, 210 | bench-2, skew seed 1 |
| setup WNS at SS, placed, ideal clocks (fhr_lane) | within 5% of each period | clk_core +177 ps, rx_clk +320 ps, tx_clk +221 ps | place-2 |
| setup WNS at SS, placed, ideal clocks (top) | within 5% of each period | clk_core -30.5 ps, clk_smp -60.4 ps, others positive | place-2 |
| partition cells (estimate 24,000) | | 27,155 at first synthesis, `FIFO_DEPTH` 4 | place-2 |
| top cells (estimate 18,000, limit 36,000) | at most 54,000 logic cells | 94,780 (miss) | place-2 |
| partition utilization | 58% final | 46.5% placed, before the tree | place-2 |
| SLVT share | at most 32% | 17.2% partition, 8.8% top | place-1 |
| clock skew and insertion, IR drop, Gray bus skew, DRC, LVS | see the specification | not run yet | |

## Open items

- The relay latency reads 80,013 ps in the latency run and up to 82.3 ns with other seeds, on
  lanes 17 to 19. Start blocks that an inserted or deleted idle moves into the next south row wait
  through the stagger's end-of-row gap (about 2.8 ns, one tx_clk step), and the rate adapter's
  fill estimate jitters by a few blocks. Listed in `signoff/pending`.
- The top synthesizes to 94,780 cells (about 86,800 without buffers), far above the plan's
  estimate of 18,000 and the limit's 1.5 x 36,000. The relay, deskew and extract units each hold
  3,000 to 5,600 flops of pipeline and buffering. Listed in `signoff/pending`.
- The mutant bar is met with both benches (27 of 30, 17 of 20); the main bench alone catches 80%
  of the first draw, below the 85% that binds at a release. A PRB aligner offset cannot be
  reached from the ports, and counter saturation needs more simulated time than the bench allows.
- Clock trees, routing, GDS, the crossing report, flat timing, IR drop and the full sign-off run
  have not been run.

## Use

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with slang, Verilator 5 and Python 3.
`make model` also needs the Debian package rumur.

| command | what it does |
|---|---|
| `make ci` | the test command: reference model check, unit tests, `signoff run` of lock, design, bench and mutants (both benches), `fhr_lane` through placement with the floorplan check, and the early sign-off of both levels |
| `make model` | the Murphi models of alignment and reorder |
| `make unit` | the unit smoke tests under `tests/unit` |
| `make lane-place`, `make top-place` | the flow through placement at each level |
| `make lane-report`, `make top-report` | slack by clock, areas and the placement picture |

`build/` holds every result and is never committed.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the Murphi models |
| `tests/` | unit tests and the reference model's vectors |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library and the per-block setup, floorplan, power grid and clock files |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | limits, sign-off configurations and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table and the records of deciding runs |
