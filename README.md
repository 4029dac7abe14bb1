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

The picture shows the routed block (run 03): six SRAMs upright against the
north edge, the slice columns in the south band above the chain pins, the
reserved M7 channels as vertical outlines, and fill in every free row.

## State

RTL is frozen at `NUM_SLICES` = 8 (commit 4a3fa2a) with a die of 234.36 x
119.88 um. The block has been routed and judged once by the whole set of
`signoff` checks, run in three groups side by side (run 04). The scripted ECO
on the routed database (run 05) then cleared the hold misses and most slew
misses, and its database was judged again by the timing, placement,
routing, LVS, equivalence, structure and crossing checks. The block is **not
signed off**: 14 scan-enable pins miss the slew limit at FF by up to 5.4 ps,
and two correlation figures of the project's own scripts miss their
targets.
Each open item stands in `signoff/pending` with its figure. The level is
flat, so there is no flat-timing script across levels.

## Targets and results

The table gives each target of the specification against the latest measured
figure, the run and commit that produced it, and whether it is closed.
Figures that rest on the typical-only fakeram views (power, IR drop, SRAM
paths) are estimates.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup at SS, 0.909 ns, func | >= 0 | +74.2 ps signed-off | run 05, 9d17c6c | met |
| Setup in shift, 10 ns | >= 0 | +4,574.7 ps | run 04, 2a728c8 | met |
| Hold at SS and FF | >= 0 | +27.6 ps SS, +5.4 ps FF after the ECO (-6.0 ps at FF before it) | run 05, 9d17c6c | met |
| Slew, capacitance, fanout | Liberty limits | 14 pins over 0.32 ns at FF, worst 0.325 ns (117 at SS before the ECO) | run 05, 9d17c6c | open |
| Port-register clock spread | within 45 ps of the mean | 24.8 ps | run 05, 9d17c6c | met |
| Segment of 128 patterns | <= 34,000 cycles | 33,449 | bench workload, 4a3fa2a | met |
| Instances | about 50,000 | 53,193 without fill (48,065 cells, 5,122 taps, 6 SRAMs) | run 03, 2a728c8 | met |
| Starting utilisation | 52% | 51.98% at global placement input | run 03, 2a728c8 | met |
| Outline | 2:1 | core 232.2 x 116.1 um, die 234.36 x 119.88 um | run 03, 2a728c8 | met (core) |
| Block scan chains | <= 400 flops | 32 chains, longest 297, all flushed | run 05, 9d17c6c | met |
| SLVT share | <= 28% of cells | 0.38% | run 05, 9d17c6c | met |
| Signals on M1 to M7, M7 third kept free | no signal in the channels | 0 signal shapes in 25 channels | run 03, 2a728c8 | met |
| Static IR drop | <= 3% per rail | 1.41% (estimate) | run 04, 2a728c8 | met |
| DRC, LVS, routing | no marker | 0 markers, LVS clean | run 04, 2a728c8 | met |
| RC correlation, M2 to M7 | within 5% | R within 4.1%, C up to 12.2% over | run 04, 2a728c8 | open |
| Slack correlation, 95th pct of 2,000 worst | within 30 ps | 33.8 ps | run 04, 2a728c8 | open |
| Line and branch coverage | >= 90% | 99.3% lines, 98.8% branches | run 04, 4a3fa2a | met |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | run 04, 4a3fa2a | met |

Only a whole `signoff` run that ends in SIGNOFF PASS signs the block off.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` (`make -j2 ci`) | the test command: model self-test, `signoff` on the sources (lock, design, bench, mutants), the flow through placement with its checks, and early sign-off of the placed database |
| `make synth`, `make floorplan`, `make place` | flow stages; each saves its database under `build/flow/` |
| `make cts`, `make route`, `make final`, `make gds`, `make eco`, `make views` | back-end stages, the routed-database ECO and the hand-off views |
| `make cases` | regenerates the bench's configuration and expectation files from the reference model |
| `make signoff` | every stage to GDS, the whole `signoff` run and the project's own scripts (`make own-checks`: four-state reset, scan shift through every chain, SLVT share, RC and slack correlation, port-register clock report) |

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
