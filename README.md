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

![Placed layout](runs/placed.png)

The picture shows the placed block (run 02): six SRAMs upright against the
north edge, the slice columns in the south band above the chain pins, and the
reserved M7 channels as vertical outlines.

## Targets and results

The table gives each target of the specification against the latest measured
figure, the run and commit that produced it, and whether it is closed.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup at SS, 0.909 ns | WNS >= 0 at sign-off | +34.4 ps placed, ideal clocks, flow SDC | run 02, 91097da | open: no routed sign-off yet |
| Hold at SS and FF | >= 0 | not measured | -- | open |
| Segment of 128 patterns | <= 34,000 cycles | 33,449 | bench workload, 4b29bca | closed (RTL) |
| Instances | about 50,000 | 39,315 synthesised, 45,050 placed with taps | runs 01 and 02 | open: final count after routing |
| Starting utilisation | 52% | 51.98% at global placement input | run 02, 91097da | met |
| Outline | 2:1 | core 232.2 x 116.1 um, die 234.36 x 119.88 um | run 02, 91097da | met (core) |
| Block scan chains | <= 400 flops | 32 chains, longest 297 | run 02, 91097da | met at placement |
| SLVT share | <= 28% of cells | 0.05% placed | run 02, 91097da | open: final netlist |
| Static IR drop | <= 3% per rail | not measured | -- | open |
| RC correlation, M2 to M7 | within 5% | not measured | -- | open |
| Slack correlation, 95th pct of 2,000 worst | within 30 ps | not measured | -- | open |
| Line and branch coverage | >= 90% | 99.3% lines, 98.7% branches | signoff coverage, ef3a85f | met |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | signoff mutants, ef3a85f | met |

Open items stand in `signoff/pending` with their reasons. The design is not
signed off: only a whole `signoff` run that ends in SIGNOFF PASS signs it off.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` (`make -j2 ci`) | the test command: model self-test, `signoff` on the sources (lock, design, bench, mutants), the flow through placement with its checks, and early sign-off of the placed database |
| `make synth`, `make floorplan`, `make place` | flow stages; each saves its database under `build/flow/` |
| `make cts`, `make route`, `make final`, `make gds`, `make eco`, `make views` | back-end stages, the routed-database ECO and the hand-off views |
| `make cases` | regenerates the bench's configuration and expectation files from the reference model |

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
