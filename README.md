<!-- ======================================================================== -->
<!-- README.md  Sisteron-LBIST block repository                               -->
<!-- ======================================================================== -->

# Sisteron-LBIST 1.0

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

The picture shows the routed block of the release run (run 12) after the
ECO: six SRAMs upright against the north edge, the slice columns in the
south band above the chain pins, the reserved M7 channels as vertical
outlines, and fill in every free row.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its figures come from
the release run, run 12: `make signoff` in a clean clone of commit 2dea65c
(the last commit that changes the flow, constraints or RTL; later commits
change only documents) with an empty `build/`, and
`signoff run signoff/sisteron_lbist.toml --release` on its build
(`runs/12_release.rst`).

- **The block is signed off.** The release run's sign-off gives
  **SIGNOFF PASS** (29 passed, the record check included), and the
  `--release` run on its build gives **SIGNOFF PASS** as well (29 passed).
- **Closed:** every target in the table below, and every one of the
  project's own scripts on the release run, the hand-off view check and its
  12 bad cases included.
- **Open:** nothing. `signoff/pending` lists no row. The weaknesses that
  stand are listed in the release record: the slack correlation meets its
  limit by 0.9 ps; capture cycles in scan test (`scan_en` = 0 with
  `scan_mode` = 1) are no sign-off mode; the Liberty model carries the late
  clock-to-output only; and the figures that rest on the typical-only SRAM
  views are estimates.

### Hand-off views

`make views` builds the views below from the signed-off database after the
ECO, in `build/views/`; `make check-views` reads them against the sign-off
run of the same build, and `make check-views-cases` shows that check failing
on 12 bad views. `make signoff` runs all three. No view is committed; the
integration notes (`doc/integration.rst`, section 10) describe them.

| View | Files |
|---|---|
| GDS | `sisteron_lbist.gds` |
| LEF abstract | `sisteron_lbist.lef` |
| Liberty at SS, TT and FF | `sisteron_lbist_ss_0p63v_100c.lib`, `sisteron_lbist_tt_0p70v_25c.lib`, `sisteron_lbist_ff_0p77v_0c.lib` |
| Verilog netlists | `sisteron_lbist.v` (timing), `sisteron_lbist_pg.v` (every cell with supply pins) |
| SPEF | `sisteron_lbist_SS.spef`, `sisteron_lbist_TT.spef`, `sisteron_lbist_FF.spef` |
| SDC of each mode | `sisteron_lbist_func.sdc`, `sisteron_lbist_shift.sdc` |

To build them from a clean checkout: `make signoff` (91 minutes in run 12, eight flow threads), or
`make eco` followed by `signoff run signoff/sisteron_lbist.toml` and
`make views check-views`.

## Targets and results

The table gives each target of the specification against the figure of the
release run (run 12, commit 2dea65c), and whether it is closed. Figures that
rest on the typical-only fakeram views (power, IR drop, SRAM paths) are
estimates.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup at SS, 0.909 ns, func | >= 0 | +65.9 ps signed-off | run 12, 2dea65c | met |
| Setup in shift, 10 ns | >= 0 | +4,614.1 ps | run 12, 2dea65c | met |
| Hold at SS, TT and FF | >= 0 | +26.3 / +13.9 / +5.0 ps | run 12, 2dea65c | met |
| Slew, capacitance, fanout | Liberty limits | 0 pins over at every corner, worst slew 0.261 ns | run 12, 2dea65c | met |
| Port-register clock spread | within 45 ps of the mean | 22.3 ps | run 12, 2dea65c | met |
| Segment of 128 patterns | <= 34,000 cycles | 33,449 | run 12 bench, 2dea65c | met |
| Instances | about 50,000 | 53,286 without fill (48,158 cells, 5,122 taps, 6 SRAMs) | run 12, 2dea65c | met |
| Starting utilisation | 52% | 52.03% at global placement input | run 12, 2dea65c | met |
| Outline | 2:1, at most 28,100 um2 | die 235.44 x 117.72 um (2.000:1, 27,716 um2), core 232.2 x 116.1 um | run 12, 2dea65c | met |
| Block scan chains | <= 400 flops | 32 chains, longest 300, all flushed | run 12, 2dea65c | met |
| SLVT share | <= 28% of cells | 0.34% | run 12, 2dea65c | met |
| Signals on M1 to M7, M7 third kept free | no signal in the channels | 0 signal shapes in 25 channels (34.0% of the die's M7 tracks) | run 12, 2dea65c | met |
| Static IR drop, block share | <= 1% per rail (7 mV) of the 3% | 0.69% VDD, 0.53% VSS (estimate) | run 12, 2dea65c | met |
| Power on the workload | reported | 50.5 mW (estimate) | run 12, 2dea65c | -- |
| DRC, LVS, routing | no marker | 0 markers, LVS clean | run 12, 2dea65c | met |
| RC correlation, M2 to M7 | within 5% | 1.32% | run 12, 2dea65c | met |
| Slack correlation, 95th pct of 2,000 worst | within 30 ps | 29.1 ps | run 12, 2dea65c | met |
| Line and branch coverage | >= 90% | 99.3% lines, 98.0% branches | run 12, 2dea65c | met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | run 12, 2dea65c | met |
| Hand-off views | every view read against sign-off | Liberty arcs within 3.8 / 1.1 / 0.3 ps of sign-off's port timing at SS / TT / FF (outside drivers added back), 4,544 port slacks equal, LEF, netlists, SPEF and SDC as planned; 12 of 12 bad views caught | run 12, 2dea65c | met |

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
- OpenSTA (`sta`), which reads the Liberty views in `make check-views`
- Yosys with `read_slang`, Verilator 5, Icarus Verilog
- Python 3 with NumPy, and a Python with the KLayout module (`$PYTHON_EXE`)
  for the layout picture and the GDS count of the view check

## Documents

- `doc/specification.rst`: the block, its floorplan, clocking and derived budgets
- `doc/interface.rst`: ports, registers, ring packets and port timing
- `doc/integration.rst`: notes for chip integration: outline, pins, clocks,
  resets, scan chains, routing over the block, power, port timing and the
  hand-off views
- `doc/design_review.rst`: the review findings and the run that covers each
- `runs/`: the run table and a record of each run that decided something
