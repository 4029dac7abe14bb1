<!-- ======================================================================== -->
<!-- README.md  Sisteron-LBIST block repository                               -->
<!-- ======================================================================== -->

# Sisteron-LBIST

Sisteron-LBIST is the in-field logic self-test and state-save controller of
one server core. It sits beside the core partition and drives the core's 512
scan chains. When software idles the core, the block quiesces it, saves its
state through the chains into four SRAMs with SEC-DED protection, runs one
segment of at-speed logic BIST (a reseeded 128-bit PRPG with weighted phase
shifting, X-masking and one 64-bit MISR per slice of 64 chains), restores the
state and reports pass or fail over a valid/ready handshake. A register ring
loads seeds, weights, masks and expected signatures into a sixth SRAM.

The block is one flat level, `sisteron_lbist`, at `NUM_SLICES` = 8, closed
at 1.1 GHz on ASAP7 with OpenROAD-flow-scripts. Because it is flat, there is
no flat-timing script across levels.

![Routed layout](runs/routed.png)

The picture shows the routed block after the ECO (run 10): six SRAMs upright
against the north edge, the slice columns in the south band above the chain
pins, the reserved M7 channels as vertical outlines, and fill in every free
row.

## State

RTL was frozen at `NUM_SLICES` = 8 (commit 4a3fa2a). Five later RTL changes
answer design review findings 13 to 17 (`doc/design_review.rst`), each shown
failing by a bench run first. The die is 2:1, 235.44 x 117.72 um around the
52% core, and the outline is part of the locked limits. A whole
`make signoff` from a clean checkout (run 10, commit cf84fb3) built the block
to GDS with its ECO and gives **SIGNOFF PASS**, and every one of the
project's own scripts passes on that run, both correlation figures included.
The block is **closed** on run 10. `signoff/pending` lists nothing. The level
is flat, so there is no flat-timing script across levels.

After run 10 the global-route setup margin was raised from 20 to 30 ps from
that run's correlation (specification, section 9.2). Run 11 repeated the
whole `make signoff` at commit 109e9d3 with it, and gave the same sign-off
and own-script figures.

## Targets and results

The table gives each target of the specification against the latest measured
figure, the run and commit that produced it, and whether it is closed.
Figures that rest on the typical-only fakeram views (power, IR drop, SRAM
paths) are estimates.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup at SS, 0.909 ns, func | >= 0 | +65.9 ps signed-off | run 10, cf84fb3 | met |
| Setup in shift, 10 ns | >= 0 | +4,614.1 ps | run 10, cf84fb3 | met |
| Hold at SS, TT and FF | >= 0 | +26.3 / +13.9 / +5.0 ps | run 10, cf84fb3 | met |
| Slew, capacitance, fanout | Liberty limits | 0 pins over at every corner, worst slew 0.261 ns | run 10, cf84fb3 | met |
| Port-register clock spread | within 45 ps of the mean | 22.3 ps | run 10, cf84fb3 | met |
| Segment of 128 patterns | <= 34,000 cycles | 33,449 | run 10 bench, cf84fb3 | met |
| Instances | about 50,000 | 53,286 without fill (48,158 cells, 5,122 taps, 6 SRAMs) | run 10, cf84fb3 | met |
| Starting utilisation | 52% | 52.03% at global placement input | run 10, cf84fb3 | met |
| Outline | 2:1, at most 28,100 um2 | die 235.44 x 117.72 um (2.000:1, 27,716 um2), core 232.2 x 116.1 um | run 10, cf84fb3 | met |
| Block scan chains | <= 400 flops | 32 chains, longest 300, all flushed | run 10, cf84fb3 | met |
| SLVT share | <= 28% of cells | 0.34% | run 10, cf84fb3 | met |
| Signals on M1 to M7, M7 third kept free | no signal in the channels | 0 signal shapes in 25 channels (34.0% of the die's M7 tracks) | run 10, cf84fb3 | met |
| Static IR drop, block share | <= 1% per rail (7 mV) of the 3% | 0.69% VDD, 0.53% VSS (estimate) | run 10, cf84fb3 | met |
| Power on the workload | reported | 50.5 mW (estimate) | run 10, cf84fb3 | -- |
| DRC, LVS, routing | no marker | 0 markers, LVS clean | run 10, cf84fb3 | met |
| RC correlation, M2 to M7 | within 5% | 1.32% | run 10, cf84fb3 | met |
| Slack correlation, 95th pct of 2,000 worst | within 30 ps | 29.1 ps | run 10, cf84fb3 | met |
| Line and branch coverage | >= 90% | 99.3% lines, 98.0% branches | run 10, cf84fb3 | met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | run 10, cf84fb3 | met |

Only a whole `signoff` run that ends in SIGNOFF PASS signs the block off, and
the block is closed when the project's own scripts pass as well. The block's
share of the IR drop is 1% of the 3% limit, since the chip's grid above the
block's M9 pins takes the rest (specification, section 8).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` (`make -j2 ci`) | the test command: model self-test, `signoff` on the sources (lock, design, bench, mutants), the flow through placement with its checks, and early sign-off of the placed database |
| `make synth`, `make floorplan`, `make place` | flow stages; each saves its database under `build/flow/` |
| `make cts`, `make route`, `make final`, `make gds`, `make eco` | back-end stages and the routed-database ECO |
| `make views`, `make check-views`, `make check-views-cases` | the hand-off views of the routed block, their check against the sign-off run in `build/signoff/`, and the check failing on each bad view |
| `make cases` | regenerates the bench's configuration and expectation files from the reference model |
| `make signoff` | every stage to GDS, the whole `signoff` run and the project's own scripts (`make own-checks`: four-state reset, scan shift through every chain, SLVT share, RC and slack correlation, port-register clock report, floorplan, and the hand-off views with their check); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |

`build/` holds every generated file and is never committed.

## Tools

The project needs the installed tools below; it copies none of their files.

- `signoff`, the project's sign-off command (`signoff help`)
- OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`)
- Yosys with `read_slang`, Verilator 5, Icarus Verilog
- Python 3 with NumPy

## Documents

- `doc/specification.rst`: the block, its floorplan, clocking and derived budgets
- `doc/interface.rst`: ports, registers, ring packets and port timing
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: the review findings and the run that covers each
- `runs/`: the run table and a record of each run that decided something
