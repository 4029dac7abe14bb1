.. ============================================================================
.. 14_ecc_log_release.rst  Reworked ECC_LOG ECO and its clean-clone run
.. ============================================================================

=======================================================
Run 14: reworked ECC_LOG ECO and its clean-clone run
=======================================================

Run 14 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone with an
empty ``build/``, eight flow threads and six sign-off threads. The clone was made at
commit c3f1f9b, where ``make eco`` rebuilt release 1.0 to its hold and slew
ECO. Its routed DEF has the SHA-256 sum
``5cfbe52691023c32bb02d365a3d89ebd6d884d1aed404d4b6249b84a028c8358``, the
same as run 12's. The clone was then brought forward to commit f15c580,
whose changes from c3f1f9b lie in ``eco/``, ``signoff/`` (the ECO's
configuration and ``pending``), ``tests/cases/`` and the documents, so
release 1.0's build stayed valid, and ``make signoff`` built the ECO and
signed off both configurations. The first ``make eco`` in the clone was
stopped by the kernel for lack of memory while two other routers ran, and
was run again.

What changed from run 13
========================

Four findings of run 13 changed the ECO stage (``eco/ecc_log/eco.tcl``).

* **Repair on global-route parasitics.** Run 13 repaired the new cells on
  placement-estimated wires, before they were legalised. On its placed
  database the placement estimate gave the net of ``eco_ecc_log_357`` 4.3 fF
  of wire, a global route of the same placement 16.9 fF and the routed
  database 18.4 fF, and the global-route estimate put the worst entry path
  at -17.7 ps against sign-off's -21.8 ps. The stage now legalises the new
  cells first, routes them globally with release 1.0's layers, capacities
  and M7 reservation, and repairs on the global route's parasitics in up to
  two rounds, each of which places and routes again what it added or
  resized.
* **The change's own endpoints.** The global-route estimate put some of
  release 1.0's held paths under the hold margin (SRAM inputs at -18.7 ps,
  +5.0 ps at sign-off), which stopped the hold repair before it reached the
  new paths. The repair session sets a false path to the 25,673 endpoints
  of release 1.0 that no new cell drives; the exceptions exist only in that
  session and never reach sign-off.
* **Scan enables and scan inputs.** Each release 1.0 scan-enable net that
  takes new registers now drives one BUFx2 beside the chain neighbour (28
  buffers for 136 registers), and the new branch can be repaired. Each
  register's scan-input buffer stands where its chain successor stood, so
  that the held scan net keeps its route. An intermediate build with the
  buffer at the register left one start net at 0.331 ns of slew.
* **Margins.** The same intermediate build, repaired with 25 ps of setup
  margin on global-route parasitics, met every entry path but one path of
  the log's synchronous clear, from the ``clk`` reset synchroniser
  (``u_xing_clk_reset/u_assert_sync/q``) to ``uncorrectable_row[1]``, at
  -5.1 ps, which the estimate had put at +37 ps. It runs through the
  synchronous reset fan-out that gave release 1.0's worst path. The margin
  is now 60 ps, and long new wires are buffered at 120 um, since
  global-route parasitics show their load.

The patch changed too. The store's syndrome register is now its output port
``syndrome_q`` (it was read through a port ``log_syndrome``), so the
resynthesis names the 64 syndrome registers as release 1.0 does. That did
not decide the equivalence (section Results).

What the ECO did
================

.. code-block:: text

   [INFO FLW-1110] ECO: 679 cells of the change, 136 registers
   [INFO FLW-1111] ECO: 136 clock sinks on 45 leaves of the clk tree
   [INFO FLW-1119] ECO: 28 scan-enable buffers for 136 registers
   [INFO FLW-1124] ECO: 25673 endpoints of release 1.0 left out of the repair
   [INFO RSZ-0038] Inserted 38 buffers in 13 nets.
   [INFO RSZ-0038] Inserted 74 buffers in 34 nets.
   [INFO FLW-1121] ECO: repair round 1 added or resized 104 cells
   [INFO FLW-1121] ECO: repair round 2 added or resized 0 cells
   worst slack max 67.21
   worst slack min 10.84
   [INFO FLW-1113] ECO: 1067 new cells after repair
   [INFO FLW-1120] ECO: 1341 nets to route again

The worst slacks are those of the change's endpoints on global-route
parasitics. The chains took the same registers as in run 13 (integration
notes, section 6.2).

Routing
=======

``eco/ecc_log/eco_route.tcl`` is run 13's: every signal net is routed again
from its global route, the placement kept.

.. code-block:: text

   [INFO FLW-1130] ECO: 1341 changed nets of 50095 signal nets; every signal net routed again
   [INFO DRT-0199]   Number of violations = 12082.
   [INFO DRT-0199]   Number of violations = 1540.
   [INFO DRT-0199]   Number of violations = 742.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

A route of the changed nets alone was tried beside the stage, on run 13's
placed database, and is not part of it. In a scratch session read from the
DEF, every start net that kept its wires became special wiring, which the
router can only avoid, and the 1,246 changed nets were routed to iteration
7 at 4 threads. A start net named in a violation that remained was released
and routed in the next round, a session of its own:

==========  ==========  ============  ==========
Round       Released    Violations    Run time
==========  ==========  ============  ==========
1           0           61            24 min
2           32          9             20 min
3           36          0             24 min
==========  ==========  ============  ==========

The routed wiring was joined to the placed database, and a net-by-net DEF
comparison found every held net's wiring unchanged, so 1,282 nets (the
1,246 changed and 36 released) were routed again. Sign-off's routing check then found 97 shorts and 288 M2
markers between held start wires and the new registers. The SDFH cells
carry M2 shapes, the ECO placed some of them under release 1.0's M2 wires,
and the router does not report a violation between two fixed shapes. Each
held net whose M1 or M2 shapes come within spacing of a new cell would have
to be released before the first round (about 220 nets), and a run took 72
minutes, so the stage still routes every net again and ``nets_rerouted``
stays open.

Goals of the ECO
================

The bounds follow from the size of the change: the 679 mapped cells, a tap
buffer for each of the 112 input bits, a scan-input buffer and at most one
scan-enable buffer for each of the 136 registers, and a repair allowance of
a fifth of the mapped cells (136), so ``cells_added`` is at most 1,199. The
allowance was a tenth in run 13, whose repair on placement-estimated wires
added 45 cells; on global-route parasitics it added 112. The nets are
one for each added cell and the release 1.0 nets that the change joins
(112 read, 136 chain, at most 136 scan-enable and 136 clock-leaf nets, 40
response inputs and the reset net), so ``nets_rerouted`` is at most 1,760.
``cells_moved`` must be 0.

Results
=======

Release 1.0's sign-off run in the clone gave SIGNOFF PASS with every figure
of run 12 (``lock`` had nothing to compare, since the locked limits were
put beside the clone only after that run had started). The ECO's run:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 106 s
   PASS  electrical   13 of 13 items passed, 111 s
   PASS  slack        45 of 45 items passed, 112 s
   PASS  rtl          7 of 7 items passed, 1126 s
           note: not a full proof: 580 of 26717 compare points rest on 20000 random cycles (g_store[0].u_state_store.codeword_q[137], ...)
   OPEN  equiv        5 of 6 items passed, 2545 s
           error registers: 570 of 8476 registers' next states are undecided: g_store[0].u_state_store.codeword_q[136], ...
   OPEN  goals        8 of 9 items passed, 0 s
           fail nets_rerouted: 21229 (at most 1760)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN sisteron_lbist_ecc_log (not signed off): 27 passed; open: equiv, goals; not applicable: antenna, rebuilt, levels, faults, record

Design, bench (16 of 16), coverage, mutants, gatesim (24 of 24 on the
resynthesis and on the ECO's netlist), size, structure, crossings,
placement, macros, grid, routing, power, IR, DRC, LVS, corners, parasitics,
clocks, SDC, constraints and exceptions passed as well.

The worst setup path of the block is now the log's synchronous clear, from
the ``clk`` reset synchroniser to ``uncorrectable_row[1]``, at +15.1 ps. It
meets timing, but it is the reset fan-out that gave release 1.0's worst
path (+65.9 ps, the configuration port's counters), which the new registers
were not to make the worst. A repair margin above 60 ps on the log's
entries, or an entry enable that does not wait for the reset, would
answer it.

=====================================  ==============  ==============
Figure                                 Run 12          Run 14
=====================================  ==============  ==============
Setup slack, func, SS                  +65.9 ps        +15.1 ps
Setup slack, shift, SS                 +4,614.1 ps     +4,611.5 ps
Hold slack, SS / TT / FF               +26.3 / +13.9   +24.2 / +14.1
                                       / +5.0 ps       / +4.5 ps
Slew at SS, pins over 0.32 ns          0               0 (worst 0.277 ns)
Cells, registers                       48,158, 8,337   49,225, 8,473
Cells added, moved                     --              1,067, 0
Nets routed differently                --              21,229
Wire length                            387,265 um      406,728 um
Cell area                              7,012.5 um2     7,142.5 um2
Power on the workload (estimate)       50.5 mW         50.8 mW
IR drop (estimate)                     0.69%           0.69%
DRC, router markers, LVS               0, 0, clean     0, 0, clean
Port-register spread                   22.3 ps         18.4 ps
=====================================  ==============  ==============

Equivalence
-----------

The patch's new port name did not change the undecided set (569 in run 13,
570 here). Synthesis itself repeats: release 1.0's RTL synthesised again
gave run 12's netlist line for line, apart from source paths. The patched
RTL gave 6,234 XOR and XNOR cells against release 1.0's 6,276, and with
``lbist_ecc_log`` kept as a module of its own the flat top still changed
(6,316). ABC restructures the XOR trees of the whole flat netlist when any
logic is added, so the proof cannot pair the stores' SEC-DED cones, and it
stops at its time-out at a patience of 4. The item stands in
``signoff/pending`` as a tool item, and the stand-in of the verification
plan (section 11) proves the next states of all 3,074 store registers
equal:

.. code-block:: text

   PROVED     3074 of 3074
   FAILED     0 of 3074
   UNDECIDED  0 of 3074
   MISSING    0 of 3074
   time 41 s
   PASS

Its bad case, with one XOR complemented in the cone of
``g_store[0].u_state_store.codeword_q[136]``, failed that register as it
must.

Own scripts
-----------

``make signoff`` ran the own scripts on both databases and ended with exit 1
after 103 minutes, because two of them fail on the ECO's. Release 1.0's
passed as in run 12 (RC correlation 1.32%, slack correlation 29.1 ps, SLVT
share 0.34%).

==============================  ======================================  ========
Script on the ECO's database    Result                                  Verdict
==============================  ======================================  ========
ECC_LOG unit bench              20,000 cycles, both bad copies caught   pass
Equivalence stand-in            3,074 of 3,074 proved, bad case caught  pass
Four-state reset, RTL           Icarus cannot build the patched RTL     fail
Four-state reset, netlist       0 unknown control outputs               pass
Scan shift                      all 32 chains, 428 cycles at 10 ns      pass
SLVT share                      0.39%                                   pass
RC correlation                  5.04% on M7 capacitance (limit 5%)      fail
Port-register clock report      spread 20.9 / 18.3 / 17.1 ps            pass
Floorplan                       placed view of the ECO's database       pass
Views of release 1.1            check-views PASS, 17 of 17 bad cases    pass
==============================  ======================================  ========

Icarus refuses the patched top, which connects ``store_addr[7:0]`` to the
log's row input at line 245, ahead of the declaration at line 468 (``Check
for declaration after use``). Slang and Verilator accept it, so synthesis,
the bench and sign-off were not affected. Declaring a ``log_read_row``
beside ``log_syndromes`` and assigning it after the stores would answer it,
but that changes the patched RTL after this run, and it was not made.

On the ECO's routed wires the flow's M7 capacitance per micron is 5.04%
under extraction (0.1747 against 0.1840 fF/um, over 4,696 um of M7); the
other layers are within 3.2%. Routing every net again packed the upper
layers closer than release 1.0's route, and the flow's RC table is
release 1.0's.

What was not checked
====================

* The slack correlation stays the base build's (run 12, 29.1 ps): the ECO
  does not pass through global route of the whole block.
* The ``record`` check compared nothing in this run, since ``--record``
  wrote the ECO's rows to ``runs/signoff.csv``. The ``--release`` run on
  the same build (``-j 4``, output folder of its own) compared them and
  failed only on the open items:

  .. code-block:: text

     ERROR equiv        5 of 6 items passed, 2720 s
     FAIL  goals        8 of 9 items passed, 0 s
     PASS  record       17 of 17 items passed, 0 s
     SIGNOFF FAIL sisteron_lbist_ecc_log (not signed off): 28 passed; failed: equiv, goals; not applicable: antenna, rebuilt, levels, faults

* The ``--release`` run of release 1.0's configuration was not repeated; its
  ``make signoff`` run gave SIGNOFF PASS with run 12's figures.
* ``nets_rerouted`` misses its goal, and the route of the changed nets
  alone is not part of the stage (section Routing).
