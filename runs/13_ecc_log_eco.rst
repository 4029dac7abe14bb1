.. ============================================================================
.. 13_ecc_log_eco.rst  ECC_LOG ECO on the release 1.0 database
.. ============================================================================

==================================================
Run 13: ECC_LOG ECO on the release 1.0 database
==================================================

Run 13 is the first whole build and sign-off of release 1.1. Its start is
the signed-off database of release 1.0: a copy of run 12's build, whose
routed DEF after the hold and slew ECO has the SHA-256 sum
``5cfbe52691023c32bb02d365a3d89ebd6d884d1aed404d4b6249b84a028c8358``, the
same as run 10's. On that copy ``make ecc-eco`` built the patched sources,
their synthesis and the ECO, and ``signoff run
signoff/sisteron_lbist_ecc_log.toml`` judged it (section Results). The
flow files are those of commit 8d183c8.

The change
==========

ECC_LOG (interface specification, section 6.1) is a new unit,
``lbist_ecc_log``, inside the configuration port. It holds the store SRAM row
in a four-stage pipeline beside the read pipeline (32 flops), the eight
slices' syndromes one cycle longer (64 flops), and two entries of valid,
slice, row and syndrome (40 flops), 136 registers in all. Each entry takes
the lowest slice from the stores' registered outcome flags, so that no path
into it starts later than a register (design review, finding 22). The fetch
response takes the log at index 0x05, which read 0 before, and a ring write
to 0x05 clears it.

What the ECO did
================

``eco/ecc_log/eco_wrapper.sv`` puts ``lbist_ecc_log.sv`` of the patched copy
between nets of the release 1.0 netlist: the QN of each register that the
log reads, the named net ``u_ring_cdc.clk_half_rst``, the reset tree of
``clk_reset``, and the old next value of 40 bits of ``rsp_data``. Yosys maps
it with the flow's library and don't-use list (679 cells, 136 of them
registers). ``eco/ecc_log/eco.tcl`` then works on the database alone:

.. code-block:: text

   [INFO FLW-1110] ECO: 679 cells of the change, 136 registers
   [INFO FLW-1111] ECO: 136 clock sinks on 45 leaves of the clk tree
   [INFO FLW-1112] ECO: reset of eco_ecc_log_328 from net3847
   [INFO FLW-1118] ECO: chain 9 takes 43 new registers, 300 flops
   [INFO RSZ-0038] Inserted 41 buffers in 12 nets.
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0032] Inserted 4 hold buffers.
   [INFO FLW-1113] ECO: 972 new cells after repair
   [INFO FLW-1115] ECO: 1080 fill cells taken away under new cells
   [INFO FLW-1120] ECO: 1246 nets to route again

* Each of the 112 input bits reads its net through a BUFx2 placed beside the
  net's driver, so a release 1.0 net gains one short load. The 40 changed
  response bits take an AND-OR in front of their register.
* Every register is a scan flop on the nearest leaf of the ``clk`` tree (at
  most four new sinks a leaf) and goes into the nearest ``clk`` chain,
  ahead of its neighbour's successor and behind a BUFx2 of its own, while
  that chain stays within 300 flops. Ten chains changed (integration notes,
  section 6.2).
* Setup, slew and hold were repaired with every start cell and net held
  (``dont_touch``), on placement-estimated wires (section "Repair
  margins"): 41 buffers for slew, fanout and long wires, 2 cells resized, 4
  hold buffers.
* The new cells were placed in the nearest free sites, fill counting as
  free and a one-site gap kept to every start cell, and the legaliser,
  with every start cell locked, moved none of them. The fill cells under
  them were taken away and the gaps filled again with filler cells
  (``ECO_FILL_*``). Sign-off's frozen comparison does not count fill as a
  start cell, so no exception is listed for it.

Routing
=======

The incremental global route gave new guides to the nets of the new cells
(1,239 in the first build, 1,246 in the final one). The detailed router's incremental mode did not finish on them. With
the start nets' wires kept as they were, it reached 592 violations after
its second iteration and stopped in the third:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 592.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin g_store\[0\].u_state_store.read_check_q\[2\]$_DFF_P_/SI does not have access point

That pin belongs to a start net that the ECO did not touch. In its third
iteration the router tiles the block with a new offset, and it rips up nets
beside each violation; the tile then holds the pin but none of its access
points. Marking every start wire FIXED did not help (333 violations, then
the same stop), because the router also rips up fixed nets beside a
violation, and rounds of two iterations (``-droute_end_iter 1``) did not
converge (354, then 687). ``eco/ecc_log/eco_route.tcl`` therefore routes
every signal net again from its guides, as the original route did:

.. code-block:: text

   [INFO FLW-1130] ECO: 1246 changed nets of 50000 signal nets; every signal net routed again
   [INFO DRT-0199]   Number of violations = 11879.
   [INFO DRT-0199]   Number of violations = 1421.
   [INFO DRT-0199]   Number of violations = 684.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 0.

So the placement of release 1.0 is kept, but its routing is not, and
``nets_rerouted`` misses its goal (below).

Repair margins
==============

The ECO's repair works on wires estimated from placement. In the first
build, with the flow's margins (5 ps of setup, 20% of slew), the first
sign-off run found setup at SS short by 77.5 ps on 22 endpoints, all of them
entries of the log reached from the far stores' flags, and 92 pins over the
slew limit at SS (0.418 ns against 0.32), all on new nets. A repair on the
routed database (extraction, ``dont_touch`` on release 1.0, sizing) met
setup at +11.3 ps in the flow's own timing, but the incremental router then
stopped on the 36 nets that it changed (a segmentation fault after
``checkConnectivity break`` on start nets). The stage therefore repairs the
ECO's cells before routing with 110 ps of setup margin, 40% of slew margin
and a buffer on every new wire longer than 60 um:

.. code-block:: text

   [WARNING RSZ-0065] max wire length less than 175u increases wire delays.
   [INFO RSZ-0038] Inserted 41 buffers in 12 nets.
   [INFO RSZ-0094] Found 18 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.

The 18 endpoints under the 110 ps margin are start paths
(``g_slice[1].u_response.misr_clear_q`` first, +76.2 ps in the estimate),
which the repair may not touch, so the margin did not size the ECO's cells
any further; the long new wires were buffered.

Goals of the ECO
================

The bounds follow from the size of the change: a cell for each of the 679
mapped cells, each of the 112 input bits that the change reads (tap
buffers), each of the 136 registers (scan buffers), and a repair allowance
of a tenth of the mapped cells (68), so ``cells_added`` at most 995; fill
is not counted. ``nets_rerouted`` is bounded by the 1,246 nets of the new
cells. ``cells_moved`` must be 0.

Results
=======

The final database was judged with every check but ``equiv`` and ``rtl``
(``signoff run signoff/sisteron_lbist_ecc_log.toml --only ... -j 11``).
``equiv`` had run before on the first routed build, whose netlist has the
same logic, for 2,516 s:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 2516 s
           error registers: 569 of 8476 registers' next states are undecided: g_store[0].u_state_store.codeword_q[136], ...
   PASS  frozen       4 of 4 items passed, 98 s
   FAIL  electrical   9 of 13 items passed, 78 s
           fail slew/func/SS: 70 pins over; worst u_config_port.u_ecc_log.uncorrectable_valid$_SDFF_PP0_/SE 0.4403 ns (at most 0.32), g_slice[3].u_response.signature[18]$_SDFFE_PP0P_/SE 0.4166 ns (at most 0.32)
   FAIL  slack        44 of 45 items passed, 80 s
           fail setup/func/SS: -0.021828 ns (at least 0), g_store[3].u_state_store.ecc_corrected[0]$_SDFF_PP0_/QN to u_config_port.u_ecc_log.corrected_syndrome[6]$_DFFE_PP_/D; 3 of 17688 endpoints miss, by 0.05964 ns in all
   OPEN  goals        8 of 9 items passed, 0 s
           fail nets_rerouted: 21176 (at most 1239) [open: ...]
   SIGNOFF FAIL sisteron_lbist_ecc_log (not signed off): 24 passed; failed: slack, electrical; open: goals; not run: equiv, rtl, antenna, rebuilt, levels, faults, record

The goal of that run was 1,239 nets; it is 1,246 now, the nets of the final
build's new cells. Lock, design, bench (16 of 16), coverage, mutants,
gatesim (24 of 24 on the resynthesis and on the ECO's netlist), size,
structure, crossings, frozen, placement, macros, grid, routing, power, IR,
DRC, LVS, corners, parasitics, clocks, SDC, constraints and exceptions
passed.

=====================================  ==============  ==============
Figure                                 Run 12          Run 13
=====================================  ==============  ==============
Setup slack, func, SS                  +65.9 ps        -21.8 ps
Setup slack, shift, SS                 +4,614.1 ps     +4,611.5 ps
Hold slack, SS / TT / FF               +26.3 / +13.9   +24.7 / +14.4
                                       / +5.0 ps       / +4.2 ps
Slew at SS, pins over 0.32 ns          0               70
Cells, registers                       48,158, 8,337   49,130, 8,473
Cells added, moved                     --              972, 0
Nets routed differently                --              21,176
Wire length                            387,265 um      405,481 um
Power on the workload (estimate)       50.5 mW         50.8 mW
IR drop (estimate)                     0.69%           0.69%
DRC, router markers, LVS               0, 0, clean     0, 0, clean
=====================================  ==============  ==============

The misses have one cause each. The setup miss and the slew miss come from
the repair before routing: it could not see the routed delay of the far
stores' flags, and it held release 1.0's scan-enable nets, on which the new
registers' SE pins now hang. A buffer of its own on each new register's SE
pin, as on its SI pin, and a repair on global-route parasitics would answer
both. The undecided registers are the stores' XOR trees, which the
resynthesis of the patched RTL mapped differently from release 1.0's
netlist, so the proof cannot pair them; they were not touched by the ECO.

What was not checked
====================

* The slack correlation stays the base build's (run 12, 29.1 ps): the ECO
  does not pass through global route of the whole block. The RC correlation
  was measured on the ECO's routed wires.
* A ``make signoff`` of both configurations from a clean clone with an empty
  ``build/`` was not run, nor the ``--release`` run; run 13 started from a
  copy of run 12's build.
* The ``rtl`` and ``record`` checks, and the own scripts (four-state reset,
  scan shift, SLVT share, RC correlation, port clock report, floorplan) were
  not run on the final ECO database. The hand-off views of release 1.1 were
  built from it (``make views``) and ``make check-views`` passed against the
  sign-off run above (4,544 port slacks equal sign-off's within 0.5 ps, arcs
  within 3.8 ps once the outside drivers are added); the bad cases were not
  run on them.
* The capture of two slices in one row is checked by the unit bench alone
  (verification plan, section 11), since the ports cannot produce it.
