.. ============================================================================
.. integration.rst  Chip integration notes for Sisteron-LBIST
.. ============================================================================

======================================
Sisteron-LBIST integration notes
======================================

1 Placement
===========

One copy of ``sisteron_lbist`` is placed in each core, beside the long edge
of the core partition whose scan chains it drives. The block's south edge,
which carries every chain pin and enable, faces that edge. Where the core
lies north of the block, the block is placed mirrored about its horizontal
axis (MX), which keeps the ring input on the west. The die is 235.44 x
117.72 um (specification, section 6.1).

Core chain c connects to ``chain_so[c]`` and ``chain_si[c]``, and its clock
gate domain d takes ``cg_en[d]``. The chain pins are ordered from chain 0 at
the west end, so the core's chain ends should be ordered the same way along
its edge to keep the 1,024 chain nets short and uncrossed (padding of short
chains: section 6.1). The block's save path takes exactly four cycles from the ``chain_so`` pin to the
SRAM, and its restore path exactly five from the SRAM to the ``chain_si``
pin. The core's resume counts its shifts on that basis, as the interface
specification, section 3.2, gives.

2 Pins and layers
=================

Each interface has one edge. The signal pins are listed below, and the
supply pins in section 8.

============================================  ======================  =======  ==============================
Ports                                         Edge                    Layer    Order
============================================  ======================  =======  ==============================
``chain_so``                                  south                   M3       interleaved by chain index
                                                                               with ``chain_si``, chain 0 at
                                                                               the west end
``chain_si``                                  south                   M5       as above
``chain_se``, ``cg_en``                       south, centre           M5
``clk``, ``rst_n``, ``hs_*``                  north, near the centre  M5       in the free span between
                                                                               macros nearest the centre
``scan_mode``, ``scan_en``                    north, near the centre  M5       as above
``scan_in``, ``scan_out``                     north                   M5       ``ring_clk`` chains at the
                                                                               west, then the ``clk`` chains
``ring_clk``, ``ring_rst_n``, ``ring_in_*``   west, mid height        M4
``ring_out_*``                                east, mid height        M4
============================================  ======================  =======  ==============================

3 Clocks
========

The block has two clock ports and divides neither, so each clock reaches its
registers undivided from its port. They are listed below.

============  ===================  ==========  ==========  ================================
Clock port    Source in the chip   ``func``    ``shift``   Relation
============  ===================  ==========  ==========  ================================
``clk``       the core's clock     1.1 GHz     100 MHz     asynchronous to ``ring_clk``
``ring_clk``  the register ring    200 MHz     100 MHz     asynchronous to ``clk``
============  ===================  ==========  ==========  ================================

Every crossing between the two clocks is synchronised inside the block
(specification, section 5), so the chip needs no timing between them. The
block's timing assumes a driver no stronger than BUFx8 on each clock port
and BUFx2 on every other input, and a load of 5 fF on every output. The
insertion delay from each clock port to the block's register clock pins
(rising edge, from the Liberty model of the release run, without the outside
driver) is listed below, for balancing the chip's clock tree.

============  ==================  ==================  ==================
Clock port    SS, min to max      TT, min to max      FF, min to max
============  ==================  ==================  ==================
``clk``       176.3 to 258.8 ps   137.8 to 204.8 ps   115.8 to 174.5 ps
``ring_clk``  91.2 to 139.3 ps    71.4 to 114.8 ps    60.2 to 101.1 ps
============  ==================  ==================  ==================

4 Resets
========

``rst_n`` and ``ring_rst_n`` are active low and may be asserted and released
at any time, because each is synchronised inside the block on its own clock.
The gated outputs go idle as soon as a reset falls, but the registers are
cleared at a clock edge, the third after the fall, so a reset given while a
clock is stopped takes effect once that clock runs again.
The effect of each reset alone and the outcome of an access in the first
cycles after each release are specified in the interface specification,
section 7. What the chip must do around each reset is listed below.

========================  ========================================================
Event                     What the chip must do
========================  ========================================================
``rst_n`` alone           Reset the core together with the block. A segment that
                          was running is abandoned without a report, and the
                          core's chains then hold test data, not the core's state.
                          After the release no segment is armed, so software must
                          write the control word again. Ring requests in flight
                          are counted in the ring drop count and may or may not
                          have been performed, so software reads those rows back.
``ring_rst_n`` alone      Nothing else needs a reset. Every ring master must leave
                          ``ring_in_valid`` low for a cycle after each packet, so
                          that the stop finds the next packet boundary after the
                          release. Nothing happens at the core, and a running
                          segment goes on. Flits that reach the stop while it is
                          in reset, and after the release up to the next low
                          cycle, are lost, and software must send them again.
Both                      Reset the core too, as for ``rst_n`` alone.
========================  ========================================================

No output of the block offers a transfer, and no input is accepted, while
the logic behind it is in reset, even with the clock stopped.

5 Handshake with the core
=========================

The core offers an idle window on ``hs_req`` and must answer ``hs_quiesce``
once it is quiescent. A 128-pattern segment at a chain length of 256 stays
within its limit of 34,000 cycles if the core answers ``hs_quiesce`` within
543 cycles (specification, section 2.2). Outside a segment ``cg_en`` is 000,
and the core's own clock enables must then apply.

6 Scan chains
=============

6.1 The core's chains
---------------------

The block shifts the core's 512 chains over ``chain_si`` and ``chain_so``
with one programmed length L for all of them (1 to 256, interface
specification, section 3). A core chain shorter than L must be padded at its
scan-in end, between ``chain_si[c]`` and the chain's first flop, with L less
its length of extra scan flops on the core's clock. The pad flops shift with
the chain and are saved and restored with it, so window N still leaves every
chain as window 0 found it, and the first bit of each pattern reaches the
core's flops after the same L shifts on every chain. At L = 256, a chain of
200 flops takes 56 pad flops. Chains may not be longer than L: their last
flops would be neither saved nor tested.

6.2 The block's own chains
--------------------------

The block has 32 scan chains of its own, from ``scan_in[k]`` to
``scan_out[k]``, each on one clock. In release 1.1 the ECO put the 136
registers of ECC_LOG on ten of the ``clk`` chains, next to the nearest
register of each, so that no chain grew past 300 flops. The clocks and
lengths of release 1.1 are listed below.

=====================================  ============  ==============  =================================
Chains                                 Clock         Flops each      Scan output
=====================================  ============  ==============  =================================
0                                      ``clk``       256             as shifted in (even length)
1, 2, 4, 11, 13 to 21, 24 to 29        ``clk``       257             inverted (odd length)
3, 5                                   ``clk``       258             as shifted in
6                                      ``clk``       268             as shifted in
7                                      ``clk``       260             as shifted in
8                                      ``clk``       269             inverted
9                                      ``clk``       292             as shifted in
10                                     ``clk``       266             as shifted in
12                                     ``clk``       289             inverted
22, 23                                 ``clk``       273             inverted
30, 31                                 ``ring_clk``  300             as shifted in (even length)
=====================================  ============  ==============  =================================

In release 1.0 chains 1 to 29 held 257 flops each. The order of every chain
is listed in the ECO's ``scan_chains.txt`` (``build/flow/reports/``, variant
``ecc_log``).

The scan flops have an inverting output, so a chain of odd length gives its
bits out inverted. The chip's test controller drives the chains as follows.

* ``scan_mode`` = 1 for the whole test. It is static: it changes only while
  both clocks are stopped, and it bypasses the reset synchronisers so that
  the tester drives each domain's reset directly.
* ``scan_en`` = 1 while shifting. Both clocks run at 100 MHz together, and
  300 shifts load or unload every chain. A chain shorter than 300 keeps the
  last bits shifted into it, so each chain's load is aligned to the end of
  the shift.
* Each ``scan_in`` changes no earlier than the mean clock arrival of its
  chain's clock, and each ``scan_out`` is sampled within half the shift
  period (``shift`` budgets, section 9).

Only shift is signed off: ``shift`` holds ``scan_mode`` and ``scan_en`` at
1 and times every chain at 100 MHz. A capture cycle (``scan_en`` = 0 with
``scan_mode`` = 1) is not a sign-off mode. Its functional paths are timed
at 1.1 GHz in ``func``, but the reset bypass is timed only in ``shift``.

7 Routing over the block
========================

Chip routing may cross the block only on M7, in the reserved channels. These
are 25 channels 3.2 um wide, the first from x = 0.92 um to 4.12 um and each
further one 9.6 um east of the one before, the last from 231.32 um to
234.52 um. They run over the full die height, hold one third of the die's
M7 tracks, and the LEF leaves them free of obstruction. M1 to M6 and the rest of
M7 are used by the block. M8 and M9 carry the block's power mesh and are not
available for signals.

8 Power
=======

The supplies enter as M9 block pins, which the chip's grid joins from above.

========  =====  ===================================================================
Supply    Layer  Block pins
========  =====  ===================================================================
``VDD``   M9     12 straps 1.6 um wide, from x = 9.22 um every 19.2 um, y = 0.531 to
                 116.649 um
``VSS``   M9     12 straps 1.6 um wide, from x = 5.62 um every 19.2 um, as above
========  =====  ===================================================================

The static IR drop limit of 3% of the supply per rail (21 mV at 0.7 V) is
shared between the levels. The block's own grid takes 1% (7 mV) from its M9
pins down to its cells, and the chip's bumps and grid must deliver the
supply to those pins within 2% (14 mV). The release run measured 0.69% on
``VDD`` and 0.53% on ``VSS`` for the block (estimates, section 11).
Sign-off of the block adds 3 mW for each 256x128 SRAM and 2 mW for the
256x64, 17 mW in all, to the Liberty power of the macros.

9 Timing at the ports
=====================

9.1 Budgets
-----------

Every budget counts from the mean clock arrival at the block's registers of
that clock. The chip's paths to and from the block are therefore timed
against that mean, and a difference between the chip's clock arrival and it
comes out of the chip's share. The chip's shares of each period are listed
below.

====================================  ============  ==============  ==============
Ports                                 Clock         Outside, max    Outside, min
====================================  ============  ==============  ==============
``chain_so``                          ``clk``       320 ps          0 ps
``chain_si``, ``chain_se``            ``clk``       320 ps          0 ps
``cg_en``                             ``clk``       410 ps          0 ps
``hs_*``                              ``clk``       450 ps          0 ps
``ring_*``                            ``ring_clk``  2.5 ns          0 ps
``scan_*`` of ``clk`` chains          ``clk``       half period     0 ps
``scan_*`` of ``ring_clk`` chains     ``ring_clk``  half period     0 ps
every port in ``shift``               both          5.0 ns          0 ps
====================================  ============  ==============  ==============

The block keeps the clock arrival of every port register within 45.45 ps of
the mean at every corner in ``func`` (250 ps on ``ring_clk``). ``rst_n`` and
``ring_rst_n`` have no budget: each is asynchronous, and reaches its
synchronisers within one period of its own clock. ``scan_mode`` and
``scan_en`` are held in each mode (0 in ``func``, 1 in ``shift``) and change
only between modes.

9.2 Hold at the inputs and outputs
----------------------------------

The minimum outside delay is 0 in both directions: an input may change
right at the mean clock arrival, and the chip's registers that take an
output must allow it to change at that time. The table below gives, counted
from the clock edge at the block's clock pin, the mean clock arrival and the
hold time that each input needs (release run; largest over the group's bits
and both data edges, in ps), with sign-off's hold slack at those inputs in
brackets. The mean clock arrival is sign-off's, less the delay of the BUFx8
that sign-off assumes on the clock port. An input that changes no earlier
than the mean clock arrival, that is with minimum delay 0, meets its hold
time.

==========================  ============  ================  ================  ================
Inputs                      Clock         SS                TT                FF
==========================  ============  ================  ================  ================
mean clock arrival          ``clk``       213.1             168.6             143.3
mean clock arrival          ``ring_clk``  114.0             91.9              79.6
``chain_so``                ``clk``       179.9 (+26.3)     140.4 (+15.9)     124.5 (+5.3)
``hs_*`` inputs             ``clk``       139.2 (+54.8)     119.1 (+32.3)     108.9 (+18.5)
``scan_in``, chains 0-29    ``clk``       167.9 (+29.0)     136.3 (+17.3)     119.5 (+6.7)
``ring_in_*``               ``ring_clk``  68.8 (+29.9)      56.8 (+21.4)      53.4 (+13.5)
``scan_in``, chains 30-31   ``ring_clk``  73.0 (+26.9)      64.3 (+14.7)      56.9 (+10.7)
==========================  ============  ================  ================  ================

The outputs change no earlier than the clock-to-output times below, in ps
after the clock edge at the block's pin with 5 fF of load (release run,
earliest over the group).

==========================  ============  ================  ================  ================
Outputs                     Clock         SS                TT                FF
==========================  ============  ================  ================  ================
``cg_en``, ``chain_se``     ``clk``       374.9             281.3             227.4
``chain_si``                ``clk``       291.1             221.3             180.3
``hs_*`` outputs            ``clk``       316.5             239.0             194.6
``scan_out``, chains 0-29   ``clk``       276.9             209.6             171.4
``ring_out_*``              ``ring_clk``  273.0             204.7             165.9
``scan_out``, chains 30-31  ``ring_clk``  191.3             143.6             116.8
==========================  ============  ================  ================  ================

Each corner's min model (section 10) carries the earliest clock-to-output of
every output, and its max model the latest. A chip timer that reads the two
with ``read_liberty -min`` and ``read_liberty -max`` (OpenSTA) therefore
checks hold at the registers that take the block's outputs against the
earliest figures and setup against the latest. It takes the hold time at the
block's inputs from the min model as well, and the setup time from the max
model.

10 Hand-off views
=================

``make views`` builds the views below from the signed-off database after the
ECO, each from an OpenROAD session of its own, and ``make check-views``
reads them against the sign-off run of the same database (runs/, release
record).

==========================================  ==================================================================
View                                        Content
==========================================  ==================================================================
``sisteron_lbist.gds``                      the routed block with the kit's cells and the SRAM macros
``sisteron_lbist.lef``                      abstract: SIZE 235.44 BY 117.72, the pins of section 2, the M9
                                            supply pins, M1 to M7 and their cuts obstructed over the whole
                                            die but for the 25 M7 channels and a window of one track pitch
                                            round each pin, M8 and M9 as drawn
``sisteron_lbist_ss_0p63v_100c.lib``        max timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
                                            FF (0.77 V, 0 C): setup and hold at each input, the late
                                            clock-to-output at each output and the clock insertion, all
                                            counted from the block's pins without the outside drivers; area
                                            that of the die
``sisteron_lbist_tt_0p70v_25c.lib``
``sisteron_lbist_ff_0p77v_0c.lib``
``sisteron_lbist_ss_0p63v_100c_min.lib``    min timing model of each corner: the max model with the early
                                            clock-to-output at each output
``sisteron_lbist_tt_0p70v_25c_min.lib``
``sisteron_lbist_ff_0p77v_0c_min.lib``
``sisteron_lbist.v``                        netlist for timing, without taps, fill and decap
``sisteron_lbist_pg.v``                     netlist with every cell and its supply pins, for
                                            layout-versus-schematic at the chip
``sisteron_lbist_SS.spef``                  extracted parasitics; the kit has one set of extraction rules,
                                            so the three files carry the same parasitics
``sisteron_lbist_TT.spef``
``sisteron_lbist_FF.spef``
``sisteron_lbist_func.sdc``                 the constraints of each mode as sign-off reads them, with the
                                            budgets' reference pins of the slow corner
``sisteron_lbist_shift.sdc``
==========================================  ==================================================================

The Liberty arcs are the block's port timing at that corner, taken from the
same paths that sign-off judges. Sign-off counts the BUFx8 and BUFx2
drivers that the budgets assume outside the block; the model leaves them out,
so that the chip's timer adds the chip's own drivers. The asynchronous
resets have no arc, and the models carry no power; the block's power is
given with its sign-off run (runs/, release record).

Each corner has a max and a min model, to be read together with
``read_liberty -max`` and ``read_liberty -min``. They differ only in the
clock-to-output tables, which give the late figure in the max model and the
early figure in the min model. OpenSTA takes the setup time at an input from
the max model and the hold time from the min model, so both models carry the
same setup and hold arcs. The min library is named as the max library with
``_min`` added.

OpenSTA looks a clock-to-output table up at the load on the port plus the
model's own capacitance at the output pin, which is the block's wire to the
port (up to 33.9 fF on ``ring_out_data``). The tables of both models are set
for that sum, so that OpenSTA reads the port's late and early figures with
the budgets' 5 fF. The setup and hold arcs are scalars, so the capacitance
of an input pin enters only the delay of the chip's driver.

``make check-views`` reads each pair with OpenSTA on a wrapper of the block,
with the budgets' loads and without the outside drivers. Every early
clock-to-output and hold time is taken from the min model, and every late
clock-to-output and setup time from the max model. The table below gives
the largest difference between what OpenSTA reads and sign-off's timing of
the port once the outside drivers are added back, and in brackets the
largest before they are added (release build, OpenSTA less sign-off, in ps).

======  ======================  ======================  ===============  ===============
Corner  Late clock-to-output    Early clock-to-output   Setup            Hold
======  ======================  ======================  ===============  ===============
SS      -0.7 (-11.8)            -0.1 (-10.3)            +3.8 (-15.4)     +2.7 (+11.0)
TT      0.0 (-7.0)              -0.1 (-6.2)             +1.1 (-9.9)      +1.0 (+7.3)
FF      +0.2 (-4.6)             0.0 (-4.1)              +0.3 (-6.7)      +0.3 (+5.0)
======  ======================  ======================  ===============  ===============

11 Figures that rest on the typical-only SRAM views
===================================================

The SRAM macros have a typical Liberty view only, which sign-off uses at
every corner with 10% derates (specification, section 5.1). The figures
below rest on it and are estimates.

* Timing of the paths into and out of the SRAMs, in the block's sign-off
  and in the Liberty model's arcs wherever such a path is a port's worst.
* The block's power and its IR drop, which rests on the power.
* The SRAMs' hold at their inputs (50 ps in the view), which set the hold
  buffers in their pin channels.

12 Release 1.1
==============

Release 1.1 adds the register ECC_LOG (interface specification, section
6.1) by an ECO on the database of release 1.0. It also keeps STATUS
[47:32], the slices that failed in the last armed segment, through a
not-armed request, as the interface specification requires (sections 4.3,
5.2 and 6); release 1.0 cleared them there. Software that reads STATUS
after a failing segment therefore finds the failing slices even when a
request made during a reload was answered not armed.

For the chip nothing else changes: the outline, every pin, its layer and
position, the M7 channels, the supply pins, the clocks and resets, the
handshake and the port budgets are those of release 1.0. The new registers
are clocked by ``clk`` from the leaves of the existing tree and cleared by
the ``clk`` domain's reset; none of them drives a port. The ECO changed the
scan chains of section 6.2 and the views of section 10, which are built
from the ECO's database. The ECO's sign-off run (run 16) times every port
against its budget at every corner again, and the views of section 10 carry
that run's port timing. The figures printed in sections 9.2 and 10 are
release 1.0's (run 12), and the chain lengths of section 6.2 are those of
run 16.

