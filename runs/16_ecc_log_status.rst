.. ============================================================================
.. 16_ecc_log_status.rst  Release 1.1 with STATUS kept by a not-armed report
.. ============================================================================

=====================================================================
Run 16: release 1.1 with the failing slices kept, checks restored
=====================================================================

Run 16 is ``make signoff SIGNOFF_ARGS=--record`` at commit ``bd90e93`` in a
checkout whose ``build/`` was empty, on a new machine of the same kind, with
eight flow threads and six sign-off threads. It rebuilt release 1.0 to its
hold and slew ECO, signed it off, built the ECO of release 1.1 with the
changes below, signed that off and ran the own scripts on both databases.
It took 163 minutes: 70 for release 1.0 to its hold and slew ECO, whose
routed DEF has the SHA-256 sum
``5cfbe52691023c32bb02d365a3d89ebd6d884d1aed404d4b6249b84a028c8358``, the
same as runs 12, 14 and 15, and 93 for the ECO's part. It ended with exit
status 2, because two own scripts failed on the ECO's database (section Own
scripts). A first ``make signoff`` at the same commit, on an earlier
machine, reached the ECO's own scripts before that machine was replaced; the
figures that it had written to ``runs/signoff.csv`` equal this run's.

Fault
=====

Release 1.0's ``lbist_control`` cleared the failing slices at a not-armed
report, so STATUS [47:32] read 0 after a request that found no segment
armed, against the interface specification (sections 4.3, 5.2 and 6: the
field holds the slices that failed in the last segment, and a not-armed
request runs none). The normal case is a request while a reload is under
way, since the reload's first write clears armed. The patch of release 1.1
now updates only the status in that branch.

The bench's ``not_armed`` run gained a segment that fails in slices 0 and 2
(rows 152 and 153 with bit 0 inverted), a write of seed row 0 that clears
armed, a not-armed request, and reads of STATUS and of every SIGNATURE_s;
its expected failing slices are no longer cleared at a not-armed report. On
release 1.0's ``lbist_control`` the run fails::

   MISMATCH bench 8746.313 ns: register 0 reads 00000000000000000000000000030008,
   expected 00000000000000000000000500030008

The other runs of the patched bench give there what the verification plan
lists (section 11): the four ECC_LOG runs fail and seven pass. With the
mend all 12 runs pass (bench, 16 of 16 items, below).

In the layout, the ECO keeps each ``u_control.fail_slices`` register where
release 1.0's next value of ``u_control.segment_completed`` (the report of
an armed segment, out of reset) is 0:
``D = D_old | (!rst && !report_armed && Q)``, which equals the patched
RTL's ``!rst && (report_armed ? slice_fail : Q)``. The stage reads that
next value at the register's D pin and each register's QN through tap
buffers, and drives the eight D pins, as it does for the fetch response.

Checks restored
===============

* **Slack correlation on the ECO.** ``ecc-own-checks`` runs
  ``scripts/slack_correlation.py`` on the ECO's own global route
  (``6_0_ecc_log_placed.odb``, whose repair reads the same estimate) against
  the ECO's sign-off timing, ``func`` at SS.
* **Coverage in CI.** ``ecc-sources`` (in ``make ci``) runs ``coverage`` on
  the patched copy as well, which holds release 1.1's RTL and bench to the
  90% line and branch floors.
* **Bound on added cells.** The bound is the cells mapped from the change,
  a tap buffer for each bit that it reads from a start net, a scan-input
  buffer and at most one scan-enable buffer for each of its 136 registers,
  and a repair allowance of a tenth of the mapped cells, rounded up. Fill
  is not counted.

  ===============================  ==========  ===============
  Part                             With mend   Before the mend
  ===============================  ==========  ===============
  Cells mapped by Yosys            696         679
  Tap buffers                      121         112
  Scan-input buffers               136         136
  Scan-enable buffers, at most     136         136
  Repair allowance, a tenth        70          68
  Bound, ``cells_added``           1,159       1,131
  ===============================  ==========  ===============

  The mend adds 17 mapped cells and 9 taps (``segment_completed``'s next
  value and the eight registers' QN). ``nets_rerouted`` follows from it:
  one net driven by each added cell and the 578 start nets that the change
  joins (121 read, 136 chain, at most 136 scan-enable and 136 clock leaf
  nets, 48 old next values and the reset net), 1,159 + 578 = 1,737.

Layouts before this one
=======================

Four layouts of the change were built and signed off on the same release
1.0 database before this run; each fix went into the next.

1. Commit ``e55d50a``: the failing-slice hold ORed Q in at control state
   bit 4 with armed 0. It matched the RTL on every reachable state and
   gatesim passed, but the equivalence check compares next states over all
   register values, and where the one-hot state has START and COMPARE both
   set the eight registers differed. The hold now reads the old next value
   of ``segment_completed`` (commit ``abf3594``), which a hand-edited copy
   of release 1.0's netlist proved equal in the stand-in (8 of 8).
2. Commit ``abf3594``: hold at FF missed by 1.8 ps on a new register's
   direct scan hop (``u_config_port.u_ecc_log.syndromes_q[54]`` to
   ``g_store[2].u_state_store.decoded_q[79]/SI``), whose registers sit on
   leaves 37 ps apart; the stage had repaired hold to 5 ps on global-route
   parasitics and saw no miss. The stage now repairs the change's hold to
   20 ps (commit ``3adacff``).
3. Commit ``3adacff``: setup at SS missed by 0.9 ps on one endpoint, the
   ``clk`` reset synchroniser through release 1.0's reset buffers and
   ``segment_completed``'s next value, the tap buffer and the failing-slice
   hold into ``u_control.fail_slices[7]/D``. The placement stage's estimate
   had put every endpoint of the change above its 100 ps margin. A stage
   after the route (``eco_vt.tcl``, commit ``0ed0992``) now gives the cells
   of the change on paths under 10 ps at the slow corner, on the flow's
   extraction, their SLVT twins of the same footprint.
4. Commit ``0ed0992``: setup and hold met, but ``lvs`` failed
   ``gds/wires``: twelve M2 shapes of the database were missing from the
   GDS, because OpenRCX rewrote wires in the session that also swapped the
   cells. The extraction now runs in a session of its own
   (``eco_vt_extract.tcl``, commit ``bd90e93``), and the database that the
   VT stage writes differs from the routed one only in the swapped masters.

What the ECO did
================

.. code-block:: text

   [INFO FLW-1110] ECO: 696 cells of the change, 136 registers
   [INFO FLW-1111] ECO: 136 clock sinks on 45 leaves of the clk tree
   [INFO FLW-1119] ECO: 31 scan-enable buffers for 136 registers
   [INFO FLW-1124] ECO: 25663 endpoints of release 1.0 left out of the repair
   [INFO RSZ-0038] Inserted 36 buffers in 13 nets.
   [INFO RSZ-0038] Inserted 41 buffers in 20 nets.
   [INFO RSZ-0051] Resized 49 instances: 15 up, 0 up match, 0 down, 34 VT
   [INFO RSZ-0032] Inserted 30 hold buffers.
   [INFO FLW-1121] ECO: repair round 1 added or resized 122 cells
   [INFO FLW-1121] ECO: repair round 2 added or resized 0 cells
   worst slack max 114.98
   worst slack min 20.01
   [INFO FLW-1113] ECO: 1097 new cells after repair
   [INFO FLW-1115] ECO: 1230 fill cells taken away under new cells
   [INFO FLW-1120] ECO: 1394 nets to route again

The chains took the new registers as the integration notes list them
(section 6.2): chains 3 and 5 one each, 6 eleven, 7 three, 8 twelve, 9
thirty-five, 10 nine, 12 thirty-two, 22 and 23 sixteen each; the longest
``clk`` chain has 292 flops.

Every signal net was routed again from the stage's global route, the
placement kept, in 24 minutes at eight threads:

.. code-block:: text

   [INFO FLW-1130] ECO: 1394 changed nets of 50125 signal nets; every signal net routed again
   [INFO DRT-0199]   Number of violations = 12466.
   [INFO DRT-0199]   Number of violations = 1532.
   [INFO DRT-0199]   Number of violations = 829.
   [INFO DRT-0199]   Number of violations = 50.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

The VT stage read the routed database with the SPEF of its own extraction
session (the flow's OpenRCX rules, slow corner):

.. code-block:: text

   worst slack max -0.91
   [INFO FLW-1160] ECO: VT pass 1 swapped 3 cells
   [INFO FLW-1160] ECO: VT pass 2 swapped 0 cells
   worst slack max 12.52
   worst slack min 19.47

======================  ======================  =======================
Cell                    Before                  After
======================  ======================  =======================
``eco_ecc_log_tap_91``  ``BUFx2_ASAP7_75t_L``   ``BUFx2_ASAP7_75t_SL``
``eco_ecc_log_161``     ``NOR2x1_ASAP7_75t_L``  ``NOR2x1_ASAP7_75t_SL``
``eco_ecc_log_215``     ``AO21x1_ASAP7_75t_L``  ``AO21x1_ASAP7_75t_SL``
======================  ======================  =======================

Results
=======

Release 1.0's sign-off run gave SIGNOFF PASS with every figure of run 12,
and its own scripts passed as in run 12 (RC correlation 1.32%, slack
correlation 29.1 ps, SLVT share 0.34%). The ECO's run:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 640 s
   PASS  coverage     3 of 3 items passed, 653 s
   PASS  gatesim      24 of 24 items passed, 702 s
   PASS  drc          3 of 3 items passed, 756 s
   PASS  mutants      2 of 2 items passed, 821 s
   OPEN  equiv        5 of 6 items passed, 2189 s
           error registers: 143 of 8476 registers' next states are undecided: g_store[0].u_state_store.codeword_q[64], ...
   OPEN  goals        8 of 9 items passed, 0 s
           fail nets_rerouted: 21946 (at most 1737)
   SIGNOFF OPEN sisteron_lbist_ecc_log (not signed off): 27 passed; open: equiv, goals; not applicable: antenna, rebuilt, levels, faults, record

Lock, design, RTL, size, structure, crossings, frozen, placement, macros,
grid, routing, power, IR, LVS, corners, parasitics, slack, clocks,
electrical, SDC, constrained and exceptions passed as well. Of the goals,
``cells_added`` is 1,097 against 1,159, which is under the 1,131 of the
change without the mend as well, and ``cells_moved`` 0.

=====================================  ==============  ==============  ==============
Figure                                 Run 12          Run 15          Run 16
=====================================  ==============  ==============  ==============
Setup slack, func, SS                  +65.9 ps        +48.5 ps        +12.5 ps
Setup slack, shift, SS                 +4,614.1 ps     +4,612.0 ps     +4,613.4 ps
Hold slack, SS / TT / FF               +26.3 / +13.9   +24.8 / +13.8   +24.7 / +13.8
                                       / +5.0 ps       / +5.3 ps       / +4.6 ps
Slew at SS, pins over 0.32 ns          0               0 (0.276 ns)    0 (0.270 ns)
Cells, registers                       48,158, 8,337   49,225, 8,473   49,255, 8,473
Cells added, moved                     --              1,067, 0        1,097, 0
Nets routed differently                --              21,463          21,946
Wire length                            387,265 um      406,621 um      405,630 um
Cell area                              7,012.5 um2     7,142.6 um2     7,143.7 um2
Power on the workload (estimate)       50.5 mW         50.8 mW         50.8 mW
IR drop (estimate)                     0.69%           0.69%           0.69%
DRC, router markers, LVS               0, 0, clean     0, 0, clean     0, 0, clean
Port-register spread                   22.3 ps         18.7 ps         18.5 ps
Line, branch coverage                  99.3, 98.0%     99.4, 98.1%     99.4, 98.1%
=====================================  ==============  ==============  ==============

Setup
-----

The worst setup path at SS is the change's: from
``u_clk_reset/u_assert_sync/q`` through release 1.0's reset buffers, the
next value of ``u_control.segment_completed``, its tap buffer and the
failing-slice hold into ``u_control.fail_slices[6]/D``, at +12.5 ps. The
VT stage's own extraction gave the same +12.5 ps after its swaps, and
-0.9 ps before them. At TT the worst path is
``hs_req_valid`` into ``g_slice[1].u_response.misr_clear_q`` (+171.2 ps).

Equivalence
-----------

The equivalence check leaves 143 registers undecided, all of them in the
state stores (``g_store[*]``); the failing-slice registers are proved. The
stand-in of the verification plan (section 11) proves the next states of
all 3,074 store registers equal, and fails on its bad case:

.. code-block:: text

   PROVED     3074 of 3074
   FAILED     0 of 3074
   UNDECIDED  0 of 3074
   MISSING    0 of 3074
   time 28 s
   PASS
   FAILED     g_store[0].u_state_store.codeword_q[136]
   FAILED     1 of 1

Own scripts
-----------

``make signoff`` ran the own scripts on both databases. Release 1.0's passed
as in run 12. On the ECO's database:

==============================  ======================================  ========
Script on the ECO's database    Result                                  Verdict
==============================  ======================================  ========
ECC_LOG unit bench              20,000 cycles, both bad copies caught   pass
Equivalence stand-in            3,074 of 3,074 proved, bad case caught  pass
Four-state reset, RTL           0 unknown control outputs               pass
Four-state reset, netlist       0 unknown control outputs               pass
Scan shift                      all 32 chains, 428 cycles at 10 ns      pass
SLVT share                      0.42%                                   pass
RC correlation                  5.25% on M7 capacitance (limit 5%)      fail
Slack correlation               34.9 ps at the 95th percentile          fail
                                (limit 30 ps)
Port-register clock report      spread 20.9 / 18.3 / 17.1 ps            pass
Floorplan                       placed view of the ECO's database       pass
Views of release 1.1            check-views PASS, 17 of 17 bad cases    pass
==============================  ======================================  ========

On the ECO's routed wires the flow's M7 capacitance per micron is 5.25%
under extraction (0.1747 against 0.1844 fF/um, over 4,468 um of M7), M6's
3.1% and the other layers' within 2.2%:

.. code-block:: text

   layer  segments  length_um   R_flow   R_ext  ratio    C_flow   C_ext  ratio
   M2       161435    68561.0    30.99   30.97  1.001    0.1701  0.1715  0.992
   M3       179035   131991.2    32.04   32.05  1.000    0.1552  0.1570  0.988
   M4        39987    76246.5    18.25   18.26  0.999    0.1811  0.1840  0.984
   M5        11842    54579.7    19.07   19.09  0.999    0.1708  0.1745  0.978
   M6         3567    69690.4    11.90   11.90  1.000    0.1801  0.1858  0.969
   M7          332     4467.9    12.54   12.54  1.000    0.1747  0.1844  0.948

The slack correlation timed the ECO's placement database
(``6_0_ecc_log_placed.odb``, the last global route of the block, whose
repair used the same estimate) with the flow's layer RC and compared it
with the ECO's sign-off timing, ``func`` at SS:

.. code-block:: text

   endpoints       2000 (func, SS), signed-off slack 0.013 to 0.311 ns
   grt - signoff   mean +13.0 ps, min -26.0 ps, max +68.9 ps
   FAIL slack_correlation 95th percentile 34.9 ps over 30 ps

The global route reads 13 ps more slack than sign-off on average. The
differences were not sorted by cause. Between the two lie the route of
every net again, the upper layers' capacitance above, and the VT stage,
whose three swaps lie on the change's worst path of the routed database.

What was not checked
====================

* The ``record`` check compared nothing in the ``make signoff`` run, since
  ``--record`` wrote both configurations' rows to ``runs/signoff.csv``.
  ``signoff run signoff/sisteron_lbist_ecc_log.toml --release`` then ran on
  this build at commit ``bbb2d26``, whose ``runs/signoff.csv`` holds this
  run's figures: it ended in SIGNOFF FAIL on equivalence (the same 143
  registers undecided) and ``nets_rerouted``, with 28 checks passed and the
  record check passing (17 of 17 figures). Release 1.0's ``--release`` run
  was not repeated (run 12's stands).
* ``nets_rerouted`` misses its goal, and the equivalence check leaves 143
  state-store registers undecided (``signoff/pending``). No route of the
  changed nets alone was tried in this run.
* The RC and slack correlations of the ECO miss their limits
  (``signoff/pending``); no change was made to the RC table or the route
  to meet them.
* The mend was simulated at ``NUM_SLICES`` = 8, the delivered size, only.
