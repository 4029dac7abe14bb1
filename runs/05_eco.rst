.. ============================================================================
.. 05_eco.rst  ECO on the routed database for hold and slew
.. ============================================================================

=====================================
Run 05: ECO on the routed database
=====================================

The ECO stage (``flow/scripts/eco.tcl``, flow variant ``eco``) read the routed
database of run 03b with sign-off's own parasitics of run 04 for the slow and
the fast corner, repaired it, and routed only the nets whose cells changed.
The design's RTL and flow scripts were left as they were. Before the repair
it saw the same hold miss as sign-off:

.. code-block:: text

   [INFO FLW-0990] ECO parasitics for fast: .../fp_timing/parasitics/FF.spef
   fast   setup WNS    264.0 ps  TNS        0.0 ps   hold WNS     -6.0 ps  TNS      -25.1 ps
   [INFO RSZ-0038] Inserted 8 buffers in 8 nets.
   [INFO RSZ-0046] Found 51 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 58 hold buffers.
   [INFO FLW-0991] ECO: 66 new or resized cells
   [INFO FLW-0993] ECO: 130 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

The repair took 47 minutes, most of it in four iterations of the detailed
router over the whole block. The final report of the ECO database, with the
flow's extraction, gives:

.. code-block:: text

   slow   setup WNS     74.2 ps  TNS        0.0 ps   hold WNS     25.6 ps  TNS        0.0 ps
   fast   setup WNS    263.4 ps  TNS        0.0 ps   hold WNS      5.4 ps  TNS        0.0 ps
   port register spread 22.5 ps
   router DRC markers 0
   signal shapes in reserved M7 channels 0

The table compares the routed database before and after the ECO, both from
the flow's final report.

============================  ==========  ==========
Figure                        run 03b     run 05
============================  ==========  ==========
Setup WNS, SS (ps)            +75.4       +74.2
Hold WNS, FF (ps)             -6.0        +5.4
Cells without fill            53,193      53,259
Router markers                0           0
============================  ==========  ==========

``repair_design`` after the incremental global route works on estimated
parasitics (EST-0027), so it found only eight of the nets that sign-off
reports over the slew limit. The sign-off result on this database is given
in the run table.
