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
03a   00981dc  global route     -78.5     -77,895  +21.8   0         --     --
03b   2a728c8  final, GDS       +75.4     0        +19.2   0         0      7,015
04    2a728c8  sign-off pass    +75.4     0        -6.0    0         0      7,015
05    9d17c6c  ECO, sign-off    +74.2     0        +5.4    0         0      7,021
06    23ea980  final            +11.6     0        +1.5    0         0      6,971
07    28984ba  make signoff     +26.2     0        +5.5    0         0      7,071
08    466b9c8  sign-off pass    +28.9     0        +4.7    0         0      7,053
09    422d436  final            +31.1     0        -1.4    0         0      --
10    cf84fb3  make signoff     +65.9     0        +5.0    0         0      7,012
11    109e9d3  make signoff     +65.9     0        +5.0    0         0      7,012
12    2dea65c  release          +65.9     0        +5.0    0         0      7,012
13    8d183c8  ECO, sign-off    -21.8     -59.6    +4.2    0         0      7,133
14    f15c580  make signoff     +15.1     0        +4.5    0         0      7,142
15    35b4938  make signoff     +48.5     0        +5.3    0         0      7,143
16    bd90e93  make signoff     +12.5     0        +4.6    0         0      7,144
17    9aeb3fa  make signoff     +12.5     0        +4.6    0         0      7,144
====  =======  ===============  ========  =======  ======  ========  =====  ==========

Run 06 rebuilt the frozen RTL on the current flow to measure the RC table
against extraction; its figures are the flow's own, and it was not signed
off. Run 07 is a whole ``make signoff`` from a clean checkout, and its
database gave SIGNOFF PASS; its slack and hold are sign-off's. Run 08 is
the 2:1 die and the denser grid, signed off apart from the record of the new
die aspect. Run 09 is the global-route estimate without pin wires, built
from run 08's clock tree to the final stage; its ECO was stopped for lack of
memory, so its figures are the flow's at SS and FF before the ECO. Run 10 is
the closing ``make signoff`` from a clean checkout, signed off with every own
script passing. Run 11 repeated it at commit 109e9d3, with the global-route
margin raised to 30 ps, and gave the same figures. Run 12 is the release
run of 1.0: ``make signoff`` from a clean checkout of commit 2dea65c, which
builds and checks the hand-off views too, and the ``--release`` run on its
build; both give SIGNOFF PASS, with the same figures and routed database as
run 10. Run 13 is the ECC_LOG ECO of release 1.1 on a copy of run 12's build, and
the sign-off of its database against the patched RTL
(``signoff/sisteron_lbist_ecc_log.toml``); its area is the cell area that
sign-off gives. Run 14 is ``make signoff`` of both configurations in a
clean clone, with the ECO repaired on global-route parasitics; its row gives
the ECO's figures, and its release 1.0 figures equal run 12's. Run 15 is ``make signoff`` of both configurations again, from an
empty ``build/`` on a new machine, with the patched top fixed for Icarus
and a 100 ps repair margin; a route of the changed nets alone was tried in
it and stopped. Run 16 is ``make signoff`` of both configurations from an
empty ``build/``, with the failing slices of STATUS kept through a
not-armed report, a 20 ps hold margin and the VT stage after the route; it
measures the slack correlation on the ECO's own global route. Run 17 is ``make signoff`` of both configurations from an empty
``build/`` at commit 9aeb3fa, whose only change is the bench's reset of a
waiting report in ``reset_core``. Release 1.0's routed DEF equals run 12's
(SHA-256 5cfbe526...8358), its run gives SIGNOFF PASS with the gate-level
runs 24 of 24, and the ECO's sign-off run gives SIGNOFF OPEN on the same two
pending items and figures as run 16, with its gate-level runs 24 of 24; the
own RC and slack correlations on the ECO fail as in run 16 (5.25%, 34.9 ps).
Run 03a was the scratch build of the back-end scripts on the placement of
run 02b, before the scan enable bound; run 03b is the main build on the
frozen RTL. Hold in run 03b is the flow's figure at SS and in run 04 sign-off's
worst over all corners (FF).

``placed.png`` (run 02b), ``routed.png`` (run 10 after the ECO, and the
same file again from run 12) and ``routed_ecc_log.png`` (run 16) are drawn by
``flow/scripts/picture.py`` (``make flow-picture``, with ``PICTURE_ODB`` set
to the database).
