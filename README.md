<!-- ======================================================================== -->
<!-- README.md  Sisteron-LBIST block repository                               -->
<!-- ======================================================================== -->

# Sisteron-LBIST 1.1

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

![Routed layout](runs/routed_ecc_log.png)

The picture shows the routed block after the ECC_LOG ECO (run 16): six SRAMs
upright against the north edge, the slice columns in the south band above
the chain pins, the reserved M7 channels as vertical outlines, and fill in
every free row. `runs/routed.png` is release 1.0's.

## Release 1.1

Release 1.1 adds one read-only register, ECC_LOG at index 0x05, which locates
the first corrected and the first uncorrectable word of the state store since
the log was last cleared (interface specification, section 6.1). It also
keeps STATUS [47:32], the slices that failed in the last armed segment,
through a not-armed request (sections 4.3, 5.2 and 6), where release 1.0
cleared them. Both were made as a functional ECO on the signed-off release
1.0 database, not by rebuilding the block:

- The RTL and testbench changes are patches (`eco/ecc_log/rtl.patch`,
  `eco/ecc_log/tb.patch`) that `make` applies to a copy under
  `build/ecc_log/src/`. Release 1.0's RTL, constraints, flow and
  configuration are unchanged, and `make signoff` still builds and signs off
  its database.
- `eco/ecc_log/eco.tcl` adds the logic on release 1.0's database after its
  hold and slew ECO: 696 cells mapped by Yosys from the patched RTL
  (`lbist_ecc_log.sv`, and in `eco/ecc_log/eco_wrapper.sv` the log's field
  of the fetch response and the hold of the failing slices), a tap buffer on
  each net that it reads, its 136 registers on the nearest leaves of the
  `clk` tree and on ten of the `clk` scan chains with buffers of their own
  on scan input and scan enable, and timing repair of the new cells only, on
  global-route parasitics, to 100 ps of setup and 20 ps of hold. Fill is
  taken away only under new cells and put back beside them; no start cell
  moves. `eco/ecc_log/eco_route.tcl` then routes every signal net again from
  that global route with the placement kept, and `eco/ecc_log/eco_vt.tcl`
  gives the new cells on paths under 10 ps of setup at the slow corner, on
  the flow's extraction, SLVT cells of the same footprint, with the routing
  kept.
- A route of the changed nets alone, tried in runs 13 to 15, is kept in
  `eco/ecc_log/changed_route/`, outside the build and CI; it runs at commit
  0760f80 with `ECC_ROUTE_METHOD=changed`.
- `signoff/sisteron_lbist_ecc_log.toml` signs the ECO off against the
  patched RTL, with release 1.0's placement, pins, pin order and outline
  frozen (`[frozen]`).
- The Liberty views now come as a max and a min model at each corner, so a
  chip timer reads the early clock-to-output for hold (integration notes,
  section 10).

Releases are named by their commit; the repository holds no tags. Release
1.0 is commit 2dea65c (run 12).

Release 1.1 is not signed off. Run 16 is `make signoff SIGNOFF_ARGS=--record`
from an empty `build/` at commit bd90e93 (`runs/16_ecc_log_status.rst`). It
rebuilt release 1.0 to a routed DEF equal to run 12's and signed it off
again (SIGNOFF PASS), and ended the ECO's sign-off run in SIGNOFF OPEN, with
27 checks passed, setup, hold, slew, frozen layout, DRC, LVS, bench,
coverage and mutants among them. Two items stand in `signoff/pending` with
their figures, and two own scripts fail on the ECO's database:

- **Equivalence** (a tool item): `signoff` 1.6d leaves 143 of 8,476
  registers undecided, all in the state stores' SEC-DED cones, which the
  resynthesis of the patched RTL builds differently from release 1.0's
  netlist. The own stand-in (`make ecc-equiv-standin`) proves the next
  states of all 3,074 store registers equal, and fails on its bad case.
- **`nets_rerouted`:** 21,946 against a bound of 1,737, because the ECO
  routes every signal net again. Three routes of the changed nets alone
  missed (runs 13, 14 and 15).
- **RC correlation on the ECO's wires** (own script): 5.25% on M7
  capacitance against 5%, since the ECO routes every net again with
  release 1.0's RC table.
- **Slack correlation on the ECO's global route** (own script): 34.9 ps at
  the 95th percentile against 30 ps (release 1.0's is 29.1 ps).

The other own scripts passed on both databases, and `make check-views`
passed on the views of release 1.1 and caught 17 of 17 bad views. `make
signoff` ended with exit status 2 after 163 minutes, 93 of them for the
ECO's part. Release 1.0 (commit 2dea65c, run 12) remains the signed-off
block.

The worst setup path is now one of the change: from the `clk` reset
synchroniser through release 1.0's reset buffers, the next value of
`u_control.segment_completed`, its tap buffer and the failing-slice hold
into `u_control.fail_slices[6]`, at +12.5 ps. Before the ECO's VT stage
the change's worst path stood at -0.9 ps on the flow's extraction; the
stage gave three of its cells, the tap buffer of `segment_completed`'s next
value among them, their SLVT twins.

`signoff run signoff/sisteron_lbist_ecc_log.toml --release` on run 16's
build, at commit bbb2d26, ended in SIGNOFF FAIL on the two open items
(equivalence, with the same 143 registers undecided, and
`nets_rerouted`), with the record check passing (17 of 17 figures within 2%
of `runs/signoff.csv`).

### Hand-off views

`make views` builds the views below from the ECO's database, in
`build/views/`; `make check-views` reads them against the ECO's sign-off run,
and `make check-views-cases` shows that check failing on 17 bad views.
`VIEW_VARIANT=eco` gives release 1.0's views instead. No view is committed;
the integration notes (`doc/integration.rst`, section 10) describe them.

| View | Files |
|---|---|
| GDS | `sisteron_lbist.gds` |
| LEF abstract | `sisteron_lbist.lef` |
| Liberty, max models | `sisteron_lbist_ss_0p63v_100c.lib`, `sisteron_lbist_tt_0p70v_25c.lib`, `sisteron_lbist_ff_0p77v_0c.lib` |
| Liberty, min models | the same names with `_min`, for `read_liberty -min` |
| Verilog netlists | `sisteron_lbist.v` (timing), `sisteron_lbist_pg.v` (every cell with supply pins) |
| SPEF | `sisteron_lbist_SS.spef`, `sisteron_lbist_TT.spef`, `sisteron_lbist_FF.spef` |
| SDC of each mode | `sisteron_lbist_func.sdc`, `sisteron_lbist_shift.sdc` |

## Targets and results

The table gives each target of the specification against the figures of
release 1.0's release run (run 12, commit 2dea65c) and of release 1.1's
run from an empty `build/` (run 16, commit bd90e93), whose release 1.0
figures equal run 12's. Figures that rest on the typical-only fakeram views
(power, IR drop, SRAM paths) are estimates.

| Target | Limit | Release 1.0, run 12 | Release 1.1, run 16 | State of 1.1 |
|---|---|---|---|---|
| Setup at SS, 0.909 ns, func | >= 0 | +65.9 ps | +12.5 ps | met |
| Setup in shift, 10 ns | >= 0 | +4,614.1 ps | +4,613.4 ps | met |
| Hold at SS, TT and FF | >= 0 | +26.3 / +13.9 / +5.0 ps | +24.7 / +13.8 / +4.6 ps | met |
| Slew, capacitance, fanout | Liberty limits | 0 pins over | 0 pins over (worst slew 0.270 ns) | met |
| Segment of 128 patterns | <= 34,000 cycles | 33,449 | 33,449 | met |
| Instances | about 50,000 | 48,158 cells, 8,337 registers | 49,255 cells, 8,473 registers | met |
| Outline, pins, pin order, placement | release 1.0's, frozen | -- | unchanged, no start cell moved | met |
| Cells added by the ECO | <= 1,159 | -- | 1,097 | met |
| Nets routed again by the ECO | <= 1,737 | -- | 21,946 | open |
| Block scan chains | <= 400 flops | 32 chains, longest 300 | 32 chains, longest 300 | met |
| Static IR drop, block share | <= 1% per rail (7 mV) of the 3% | 0.69% (estimate) | 0.69% (estimate) | met |
| Power on the workload | reported | 50.5 mW (estimate) | 50.8 mW (estimate) | -- |
| DRC, LVS, routing | no marker | 0 markers, LVS clean | 0 markers, LVS clean | met |
| Equivalence with the (resynthesised) RTL | proved | proved | 143 registers undecided by `signoff`; proved by the own stand-in | open (tool) |
| Line and branch coverage | >= 90% | 99.3% lines, 98.0% branches | 99.4% lines, 98.1% branches | met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 | met |
| RC correlation, M2 to M7 | within 5% | 1.32% | 5.25% (M7 capacitance) | open |
| Slack correlation, 95th pct of 2,000 worst | within 30 ps | 29.1 ps | 34.9 ps (the ECO's global route) | open |
| Four-state reset, RTL and netlist | no unknown control output | 0, 0 | 0, 0 | met |
| Equivalence stand-in, state-store registers | all proved | -- | 3,074 of 3,074 | met |

The bound on added cells is derived in `runs/16_ecc_log_status.rst`
(section Checks restored): the cells mapped from the change, a tap buffer
for each bit that it reads, a scan-input and at most one scan-enable buffer
for each new register, and a repair allowance of a tenth of the mapped
cells. Run 12's figures of the other targets (port-register clock spread
22.3 ps, starting utilisation 52.03%, outline 235.44 x 117.72 um, SLVT
share 0.34%, no signal in the 25 M7 channels) are in `runs/12_release.rst`;
the ECO changed no pin, channel or outline. Run 16's own scripts on the
ECO's database are in `runs/16_ecc_log_status.rst`.

Only a whole `signoff` run that ends in SIGNOFF PASS signs a database off,
and the block is closed when the project's own scripts pass as well. The
block's share of the IR drop is 1% of the 3% limit, since the chip's grid
above the block's M9 pins takes the rest (specification, section 8).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` (`make -j2 ci`) | the test command: model self-test, `signoff` on the sources of release 1.0 and of the ECO's patched copy (lock, design, bench, coverage, mutants), the ECC_LOG unit bench with its bad copies, the four-state reset run on the RTL of both releases with its bad case (`make four-state-rtl`), the flow through placement with its checks, and early sign-off of the placed database |
| `make synth`, `make floorplan`, `make place` | flow stages; each saves its database under `build/flow/` |
| `make cts`, `make route`, `make final`, `make gds`, `make eco` | back-end stages of release 1.0 and its hold and slew ECO |
| `make ecc-source`, `make ecc-synth`, `make ecc-eco` | the patched copy of the sources, its synthesis (the reference of the ECO's equivalence check) and the ECC_LOG ECO on release 1.0's database (flow variant `ecc_log`) |
| `make ecc-unit`, `make ecc-equiv-standin`, `make ecc-own-checks` | the ECC_LOG unit bench, the stand-in proof of the state stores' registers with its bad case, and the project's own scripts on the ECO's database with the views of release 1.1 |
| `make views`, `make check-views`, `make check-views-cases` | the hand-off views, their check against the sign-off run in `build/signoff/`, and the check failing on each bad view |
| `make cases` | regenerates the bench's configuration and expectation files from the reference model |
| `make signoff` | release 1.0 to GDS and its `signoff` run, the ECO and its `signoff` run (`signoff/sisteron_lbist_ecc_log.toml`), and the project's own scripts on both databases (four-state reset, scan shift through every chain, SLVT share, RC correlation, port-register clock report, floorplan, and the slack correlation on each database's last global route against its sign-off run; the views on the ECO's); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |

`build/` holds every generated file and is never committed.

## Tools

The project needs the installed tools below; it copies none of their files.

- `signoff`, the project's sign-off command (`signoff help`)
- OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`)
- OpenSTA (`sta`), which reads the Liberty views in `make check-views`
- Yosys with `read_slang` and ABC (`yosys-abc`), Verilator 5, Icarus Verilog,
  `patch` and `rsync`
- Python 3 with NumPy, and a Python with the KLayout module (`$PYTHON_EXE`)
  for the layout picture and the GDS count of the view check

## Documents

- `doc/specification.rst`: the block, its floorplan, clocking and derived budgets
- `doc/interface.rst`: ports, registers, ring packets and port timing
- `doc/integration.rst`: notes for chip integration: outline, pins, clocks,
  resets, scan chains, routing over the block, power, port timing and the
  hand-off views
- `doc/design_review.rst`: the review findings, those of the ECC_LOG change
  included, and the run that covers each
- `runs/`: the run table and a record of each run that decided something
