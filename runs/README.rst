.. ============================================================================
.. README.rst  Run table of sisteron_lbist
.. ============================================================================

==========
Run table
==========

Each run that decided something has a record beside this table. Slack is at
SS (0.63 V, 100 C) with 5% derates and 27 ps of setup uncertainty; before the
clock tree it is taken with ideal clocks. Area is standard-cell area without
fill. A dash means the run did not reach the stage that gives the figure.

====  =======  ===============  ========  =======  ======  ========  =====  ==========
Run   Commit   Stage reached    WNS (ps)  TNS      Hold    Overflow  DRC    Area (um2)
====  =======  ===============  ========  =======  ======  ========  =====  ==========
01    6801d4f  synthesis        --        --       --      --        --     5,536
02a   61b27be  placement, 0.62  +50.5     0        --      --        --     --
02b   91097da  placement, 0.50  +34.4     0        --      --        --     6,365
====  =======  ===============  ========  =======  ======  ========  =====  ==========

``placed.png`` is the layout picture of run 02b, drawn by
``flow/scripts/picture.py`` (``make flow-picture``).
