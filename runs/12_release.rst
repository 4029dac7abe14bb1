.. ============================================================================
.. 12_release.rst  Release run of 1.0 and its hand-off views
.. ============================================================================

==========================================================
Run 12: release run of 1.0 and its hand-off views
==========================================================

Run 12 is ``make signoff SIGNOFF_CORES=12`` in a clean clone of commit
2dea65c with an empty ``build/``, eight flow threads, and then
``signoff run signoff/sisteron_lbist.toml --release -j 8`` on that build with
its own output folder. Commit 2dea65c is the last that changes the RTL, the
constraints or the flow; it adds the hand-off views and their check to
``make signoff``. The whole ``make signoff`` took 91 minutes: synthesis to
the ECO's GDS 65, the sign-off run 9, the own scripts 17, of which the
views, their check and the bad cases 15.

Verdicts
========

``make signoff`` (sign-off run without ``--record``, so the record check
compares the run with ``runs/signoff.csv``):

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sisteron_lbist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ...
   PASS slack_correlation 95th percentile 29.1 ps within 30 ps
   PASS check_floorplan
   check_views: PASS
   12 passed, 0 failed
   own checks passed
   exit 0 after 91 min

``signoff run signoff/sisteron_lbist.toml --release`` on the same build:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_segment_cycles=33449 synth_cells=39413 die_area_um2=27716 core_area_um2=26958
            cell_area_um2=7012.5 wire_length_um=3.8726e+05 power_mw=50.495 period_ns=0.909
            setup_slack_ns=0.065884 hold_slack_ns=0.005009 ...
   SIGNOFF PASS sisteron_lbist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   rc=0 after 11 min

Both runs sign the block off. Every sign-off figure equals run 10's and
run 11's, and the routed DEF of the ECO is byte for byte that of run 10.
The layout picture drawn from this run's database (``make flow-picture``)
is the same file as ``routed.png``.

=====================================  ==============================
Figure                                 Run 12
=====================================  ==============================
Setup slack, func, SS                  +65.9 ps
Setup slack, shift, SS                 +4,614.1 ps
Hold slack, SS / TT / FF               +26.3 / +13.9 / +5.0 ps
Slew, capacitance                      0 pins over, worst slew 0.261 ns
Port-register spread                   22.3 ps
Static IR drop, VDD (estimate)         0.69%
Power on the workload (estimate)       50.5 mW
DRC, router markers, LVS               0, 0, clean
Placed cells, cell area                48,158, 7,012 um2
RC correlation, worst layer            1.32%
Slack correlation, 95th percentile     29.1 ps
=====================================  ==============================

Hand-off views
==============

``make views`` built every view from the database after the ECO, in eight
OpenROAD sessions: for each of SS, TT and FF one session that extracts the
parasitics, writes the SPEF and the raw timing model and times every port
without the outside drivers, and one that reads the SPEF and the
constraints as sign-off does and times the ports again; then one session
for each mode's SDC, the func session also writing the abstract and both
netlists. ``liberty_patch.py`` puts the port timing into each model, and
``abstract_cover.py`` covers the abstract. ``scripts/check_views.py`` then
read each view against the sign-off run of the same build. What it found,
view by view:

LEF abstract
   SIZE 235.44 BY 117.72, the die. All 1,142 signal pins lie on the edge
   and layer of specification 6.3 (``chain_so`` M3 south; ``chain_si``,
   ``chain_se``, ``cg_en`` M5 south; ``clk``, ``rst_n``, ``hs_*``,
   ``scan_*`` M5 north; ``ring_clk``, ``ring_rst_n``, ``ring_in_*`` M4 west;
   ``ring_out_*`` M4 east). ``VDD`` and ``VSS`` are 12 shapes each on M9 and
   nothing else. The 25 M7 channels of specification 6.4 carry no
   obstruction. M1 to M7 are obstructed over the die but for 0.0, 0.0, 10.9,
   1.1, 17.7 and 0.0 um2 at the pin windows of M1 to M6, and on M7 the
   channels (33.98% of the die). The raw abstract from
   ``write_abstract_lef`` held only the drawn shapes, with gaps between the
   wires.

Liberty at SS, TT and FF
   Named ``sisteron_lbist_ss_0p63v_100c``, ``sisteron_lbist_tt_0p70v_25c``
   and ``sisteron_lbist_ff_0p77v_0c``, with the nominal voltage and
   temperature of each kit corner, and the die's area (27,716 um2; the raw
   model gave 14,581). OpenSTA reads all three. Every budgeted input has a
   setup and a hold arc and every budgeted output a clock-to-output arc,
   3,400 values at each corner; ``scan_mode`` and ``scan_en``, held by case
   analysis, and the asynchronous resets have none. The session that
   repeats sign-off gave each of 4,544 port slacks within 0.5 ps of
   sign-off's at every corner. The model's arcs leave out the BUFx8 and
   BUFx2 drivers that the budgets assume outside the block (11.1 ps on
   ``clk`` at SS, 7.0 at TT, 4.7 at FF; 2.2 to 25.6 ps on data inputs);
   with those delays added back, every arc lies within 3.8 ps (SS), 1.1 ps
   (TT) and 0.3 ps (FF) of sign-off's timing of its port, against the
   check's 5 ps. The largest residual is on the ``chain_so`` setup arcs at
   SS; the check counts the drivers' delay through the first cell of each
   path only, so the residual is taken to be their slew further down the
   path, which was not measured. Before the port timing was put in,
   OpenSTA's raw model differed from it by up to 94.5 ps in clock-to-output,
   23.1 ps in setup, 18.5 ps in hold and 13.3 ps in clock insertion (SS).

Netlists and GDS
   The supply netlist holds the same 126,765 instances of 94 cells as the
   GDS's top cell (its via cells are no instances). The timing netlist is
   the supply netlist less taps, fill and decap (48,164 instances, with
   78,601 physical cells only in the supply netlist). Both netlists have the
   1,142 port bits of the LEF; the supply netlist adds ``VDD`` and ``VSS``.

SPEF
   Each corner's file names the design and 49,028 nets, and its 48,164
   instances are all in the netlist. The three files carry the same nets;
   the kit has one set of extraction rules.

SDC of func and shift
   Each holds both clocks at the mode's periods (909 and 5,000 ps in func,
   10,000 ps each in shift), ``scan_mode`` and ``scan_en`` at 0 or 1, and
   2,276 port delays equal to sign-off's at SS in value, clock and
   reference pin. The views' SDC name the slow corner's reference pins;
   sign-off picks one at each corner.

The check failed on each of the 12 bad views, each in its own section and
with its own finding:

.. code-block:: text

   caught: lef_pin_layer (lef: 1 pins off the pin plan, e.g. ['chain_si[0] (M4, not on the south edge in M5)'])
   caught: lef_channel_blocked (lef: M7 obstruction inside 1 reserved channels, e.g. ['0.92-4.12 um'])
   caught: lef_cover_gap (lef: M2: 27716.0 um2 (100.00%) free of obstruction, 0.0 um2 allowed for channels and pins)
   caught: lef_size (lef: SIZE 235.44 BY 120.0, the die is 235.44 BY 117.72)
   caught: liberty_setup_off (liberty: SS: hs_done_ready setup_rising rise -22.60 ps, its port timing -42.60 ps)
   caught: liberty_arc_missing (liberty: TT: 1 budgeted arcs missing, e.g. ['hs_req_valid hold_rising'])
   caught: liberty_name (liberty: sisteron_lbist_ff_0p77v_0c.lib: library sisteron_lbist_FF, not sisteron_lbist_ff_0p77v_0c)
   caught: signoff_slack_off (liberty: SS: 1 port slacks differ from sign-off's, e.g. ['cg_en[0] max 195.6 against 190.6'])
   caught: netlist_cell_missing (netlist: supply netlist and GDS differ in 1 cells, e.g. [('TAPCELL_ASAP7_75t_L', (5121, 5122))])
   caught: spef_design (spef: sisteron_lbist_TT.spef: no design sisteron_lbist or no nets)
   caught: sdc_budget_changed (sdc: func: 1 port delays not as sign-off read them, 1 of sign-off's missing, ...)
   caught: sdc_case_missing (sdc: shift: scan_en not held at 1)
   12 passed, 0 failed

What the check does not cover, and what stands
================================================

* The check compares the views with sign-off's figures and with each
  other; no chip was built on them. Their use at a top (placement, routing
  over the channels, timing with the models) was not tried.
* The Liberty model has one clock-to-output table for each arc, with the
  late figure. The earliest figures are in the integration notes (section
  9.2), since a chip timer that takes the model for hold at its own
  registers is optimistic by up to 123 ps at one output.
* The SRAM views are typical only, so the model's arcs on SRAM paths, the
  power and the IR drop are estimates.
* The abstract's pin windows are one track pitch wide round each pin; the
  check allows up to 0.2 um.
* Capture cycles in scan test (``scan_en`` = 0 with ``scan_mode`` = 1) are
  no sign-off mode, and the SDC views hold only func and shift.
* The slack correlation meets its 30 ps limit by 0.9 ps (29.1 ps), as in
  run 10.
