.. ============================================================================
.. specification.rst  Sisteron-LBIST block specification
.. ============================================================================

=====================================
Sisteron-LBIST block specification
=====================================

1 The block
===========

Sisteron-LBIST is the in-field logic self-test and state-save controller of
one server core. One copy is placed in each of the 128 cores of the
processor, beside the core partition whose scan chains it drives. When
software idles a core, the block quiesces the core, saves its state through
the scan chains into SRAM, runs one segment of an at-speed logic self-test,
restores the state and reports the outcome. A path that slows with age then
shows as a failing signature before it shows as a crash.

The test follows the usual logic BIST scheme of a pattern generator and a
signature analyser around the scan chains (Introduction to IC Test, section
7 Built-In Self-Test). Patterns come from a linear feedback shift register
that is reseeded from stored seeds, as in the mixed-mode scheme of
"Development of a Functional Digital Integrated Circuit Testing System Using
Mixed-Mode Technique" (section 2.8 Mixed-mode Technique), and each chain can
be weighted towards 0 or 1 as in its section 2.3.5 Weighted Random Approach.
Running the test in the core's idle time, one segment of the whole test set
in each window, follows the DART White Paper (section 2.1 What's DART
Technology and section 3.3 Partitioned Rotating Test).

Everything that can be seen at the ports and registers (port list, segment
timing, pattern and signature formulas, configuration map, registers, reset
behaviour, ring packets and the outcome of requests that meet) is given in
the interface specification (interface.rst). This document gives the
structure, the physical design, the flow and the derivation of the main
sizes and margins.

The main figures of the block are listed below for the planned slice count.

==========================  =========================================
Item                        Value at S = 8
==========================  =========================================
Top module, level           ``sisteron_lbist``
Slice count ``NUM_SLICES``  8 (6 to 10 accepted after trial synthesis)
Core scan chains            512 chains of up to 256 flops
Core clock ``clk``          1.1 GHz (909 ps)
Ring clock ``ring_clk``     200 MHz, asynchronous to ``clk``
Segment                     128 patterns of 259 cycles, save and
                            restore, at most 34,000 cycles
SRAM macros                 six (five 256x128, one 256x64)
Standard cells              about 50,000 instances
Kit                         ASAP7, signals on M1 to M7, power on M8
                            and M9
==========================  =========================================

2 Normal operation
==================

2.1 Segment
-----------

A segment starts when the core offers an idle window on ``hs_req`` and a
segment is armed. Software arms one by writing its rows between a write of
the control word with armed = 0 and one with armed = 1. Every write of a row
that a segment reads clears the armed flag, so a request in the middle of a
load is answered not armed. The block reads the weights, masks and
first seed from the configuration SRAM, asks the core to quiesce on
``hs_quiesce`` and, once the core grants it, shifts the chains for L cycles.
In this save window the state leaving the chains on ``chain_so`` is written
into the store SRAMs while pattern 0 enters on ``chain_si``.

Each pattern then takes a dead cycle, a launch cycle and a capture cycle with
``chain_se`` low and the launch mask on ``cg_en``, followed by a window of L
shifts. In that window the response of the pattern leaves the chains into the
MISRs while the next pattern enters. The last window unloads the last
response and shifts the saved state back in from the SRAMs. The block then
compares the eight MISRs with the expected signatures and raises
``hs_done_valid`` with the status. The exact order of cycles is given in the
interface specification, section 3.

2.2 Cycle budget
----------------

A 128-pattern segment at a chain length of 256 must end within 34,000
``clk`` cycles. The table below counts the edges of such a segment from the
``hs_req`` transfer (edge T0) to the edge after which ``hs_done_valid`` is
first high, with the bounds of the interface specification, section 3.3.

================================================  ========  ================
Phase                                               Cycles  Bound
================================================  ========  ================
Configuration read, up to ``hs_quiesce_valid``          32  at most
Core's answer to ``hs_quiesce``                         16  testbench core
``chain_se`` rise after the quiesce transfer             1  exactly
Save window with load of pattern 0                     256  L
128 x (dead, launch, capture)                          384  3 N
128 x (unload and load), the last with restore      32,768  N L
Restore gap                                              0  none at N = 128
Compare and report                                      16  at most
Total                                               33,473  limit 34,000
================================================  ========  ================

In general the segment takes at most 32 + q + 1 + L + N (L + 3) + g + 16
cycles, where q is the core's quiesce answer and g the restore gap of
section 2.4. The margin at N = 128 and L = 256 is 527 cycles, so the limit
holds for any core that answers ``hs_quiesce`` within 543 cycles. The
testbench prints the measured length in the ``workload`` run as a line
``FIGURE segment_cycles`` followed by the count, and sign-off holds that
figure to the same limit.

2.3 Save and restore latency
----------------------------

The core's resume counts a fixed number of shifts, so both paths have an
exact depth. The save path holds four clocked stages from the ``chain_so``
pin to the SRAM write. The table below follows the word that is sampled at
shift edge E.

=====  ==========================  ========================================
Edge   Stage                       Placement
=====  ==========================  ========================================
E      capture register            beside the ``chain_so`` pin, south band
E + 1  encode register, 72 bits    slice column, south band
       a slice
E + 2  write register              pin channel beside the SRAM
E + 3  SRAM write                  store SRAM and check SRAM
=====  ==========================  ========================================

The restore path holds five clocked stages from the SRAM read to the
``chain_si`` pin. The table below follows the word that is read at edge R.

=====  ==========================  ========================================
Edge   Stage                       Placement
=====  ==========================  ========================================
R      SRAM read                   store SRAM and check SRAM
R + 1  read register               pin channel beside the SRAM
R + 2  decode register             between the SRAMs and the band
R + 3  transit register            slice column, south band
R + 4  output register             beside the ``chain_si`` pin
=====  ==========================  ========================================

The core takes the restored bit at edge R + 5, which is a shift edge of the
last window. The save latency is thus exactly four cycles and the restore
latency exactly five, and the testbench checks both in every run that saves
and restores. Each stage has one full cycle, so the long wires from the
south band to the SRAMs are crossed between the encode and write registers
and between the read and decode registers. The SRAM read stage has
909 - 27 = 882 ps for a clock-to-output of 218 ps (estimate), and the write
stage the same for a setup of 50 ps (estimate).

2.4 Restore gap
---------------

The first restore read is at R = F - 5, where F is the first shift edge of
the last window, and the last save write is at E + 3, where E is the last
shift edge of the save window. The single SRAM port separates them when
F - 5 > E + 3, that is F >= E + 9. Without a gap F = E + 4 + (N - 1)(L + 3),
so the sequencer inserts g = max(0, 5 - (N - 1)(L + 3)) idle cycles before
the last window. A one-pattern segment gets five, N = 2 with L = 1 gets one,
and every other segment none.

3 Units
=======

The block is written as the units below, one module per file. Every SRAM,
clock gate and synchroniser is instantiated only through its wrapper.

====================  =====================================  =================================
Unit                  Modules                                Function
====================  =====================================  =================================
State store           ``lbist_state_store`` (one per store   save pipeline with SEC-DED
                      SRAM), ``lbist_secded_enc``,           encode, restore pipeline with
                      ``lbist_secded_dec``                   decode and correction, error
                                                             counters, error injection
Chain I/O             ``lbist_chain_io`` (one per slice)     register at every chain pin,
                                                             source select (pattern, restore,
                                                             idle zero)
Pattern source        ``lbist_prpg``,                        128-bit PRPG with reseed,
                      ``lbist_phase_shifter`` (one per       registered copies, phase
                      slice)                                 shifter, weight select
Response unit         ``lbist_response_slice`` (one per      chain mask, 64-bit MISR,
                      slice)                                 signature compare
At-speed sequencer    ``lbist_atspeed_seq``                  ``chain_se`` and ``cg_en``
Control sequencer     ``lbist_control``                      segment state machine,
                                                             handshake, status
Configuration         ``lbist_config``, ``lbist_ecc_log``    configuration SRAM port, ring
                      (release 1.1)                          reads and writes, loads,
                                                             write refusal, armed flag,
                                                             ECC error log
Ring stop             ``lbist_ring_stop``,                   flit decode and forwarding,
                      ``lbist_ring_cdc``                     response buffer, crossing
Wrappers              ``lbist_sram_256x128``,                macros, clock gates,
                      ``lbist_sram_256x64``,                 synchronisers
                      ``lbist_clock_gate``, ``lbist_sync``,
                      ``lbist_reset_sync``
====================  =====================================  =================================

The register count of the large units follows from the chain count. The
table below gives it at S = 8.

==================  ===========================================  =======
Unit                Registers                                    Flops
==================  ===========================================  =======
State store         4 x (encode 144, write 144, read 144,          2,816
                    decode 128 and syndrome 16, transit 128)
Chain I/O           512 capture + 512 output                       1,024
Pattern source      PRPG 128, four copies of 128, weights          1,664
                    2 x 512
Response unit       mask 512, MISR 512                             1,024
Ring stop           flit registers, response buffer, crossing        450
ECC error log       row 32, syndromes 64, two entries of 20          136
(release 1.1)
Total                                                              7,114
==================  ===========================================  =======

With the sequencers, the configuration registers and the counters, the block
is planned at about 9,000 flops and 42,000 to 52,000 instances before hold
and clock buffers. Trial synthesis counts it, and S is then set within 6 to
10 to come nearest 50,000 instances.

The PRPG loop and each MISR loop are single-cycle and are kept local. The
phase shifters read the registered PRPG copies, one for each pair of slices,
so the PRPG flops drive only their own feedback and four copy registers.

4 Memories
==========

Six fakeram macros of the ASAP7 platform hold the saved state, the check bits
and the configuration. Each is reached through its wrapper, and its clock
passes through ``lbist_clock_gate`` enabled by its chip enable.

=================  ===================  ==============  ==============================================
Instance           Macro                Size (um)       Contents
=================  ===================  ==============  ==============================================
``u_store_0..3``   ``fakeram_256x128``  16.72 x 84.0    saved state, row = shift index, [63:0] slice
                                                        2k, [127:64] slice 2k + 1
``u_check``        ``fakeram_256x64``   16.72 x 42.0    check bits, [8s+7:8s] slice s
``u_config``       ``fakeram_256x128``  16.72 x 84.0    seeds, weights, masks, expected signatures,
                                                        control word
=================  ===================  ==============  ==============================================

The configuration rows are mapped in the interface specification, section 5.
At other slice counts the store needs ceil(S/2) 256x128 macros and 8 S check
bits, which fit one 256x64 up to S = 8 and need a 256x128 above. The macros
have no bit write mask, so every write is a whole row.

Each macro has its pins (``clk``, ``ce_in``, ``we_in``, ``addr_in``,
``wd_in``, ``rd_out``) on its left edge on M4, and obstructs M1 to M4. Its
Liberty view is typical only, with a clock-to-output of 218 ps and a setup
and hold of 50 ps, so every figure in this document that rests on the
macros is marked as an estimate. The kit's Verilog model ORs a write into
the old row and returns X when ``ce_in`` is low. The testbench therefore
uses its own model of the same module name, kept with the testbench.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The block has two clocks, asynchronous to each other. Their periods in each
mode are listed below.

============  ==========  ==========  ==============  ==============================
Clock         ``func``    ``shift``   Uncertainty     Domain
                                      (hold, setup)
============  ==========  ==========  ==============  ==============================
``clk``       0.909 ns    10 ns       8 ps, 27 ps     all logic except the ring
                                                      stop, every SRAM
``ring_clk``  5.0 ns      10 ns       8 ps, 27 ps     ring stop and its side of the
                                                      crossing
============  ==========  ==========  ==============  ==============================

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV
derates on cells and nets and 10% on the macros, which have only a typical
view.

5.2 Resets
----------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously. Each clock that a
reset reaches has its own ``lbist_reset_sync``, which gives two signals.

* The in-reset signal asserts at once, through flops with an asynchronous
  clear, and is released one edge after the timed reset ends.
* The timed reset is the released state passed through a further two-stage
  ``lbist_sync`` without reset, so both its assertion and its release fall at
  a clock edge and are timed.

Every flop with a synchronous reset takes the timed reset, because no ASAP7
scan flop has an asynchronous one. A reset that asserts between edges would
reach the flops of one unit in different cycles, for example the write
enable and the address registers of the configuration SRAM, and a ring write
in progress would land in a wrong row. The timed reset acts at edge 3 after
the fall. A pulse shorter than a period still holds it over two edges,
because the released state stays low until edge 2 after the release.

The in-reset signal serves only the port gates and the asynchronous clears.
Every valid, ready and enable output is gated by it. It also clears the five
``clk``-side Gray read and response pointers of the ring crossing, because
with ``clk`` stopped a synchronous clear would never act and the ring half
would read stale pointers after a reset and lose writes. No synchronous
logic on the ``clk`` side reads these pointers, so their clear stays off
timed paths. The drop counts on both sides read the other side's pointer as
it was two edges before the timed reset acts. The in-reset signal of the
crossing's ring half also marks that half as running, and is passed to
``clk`` through ``lbist_sync``, so the ``clk`` half is released only after
the ring half. The five pointer flops and the synchroniser flops with an
asynchronous clear stay outside the scan chains. In ``scan_mode`` both
signals follow the raw reset.

A crossing reset that falls while ``clk`` is stopped reaches the ``clk`` half
only at edge 3 after the restart. At edges 1 and 2 that half still works from
its copy of the write pointer of before the reset, while the ring half may
have refilled the queue entries. The ``clk`` half therefore offers a queue
head to the configuration port only from the second edge after loading it,
so a head loaded from stale pointers is cleared untaken. This costs one
``clk`` cycle per ring request.

The effect of each reset alone, and the outcome of an access in the first
cycles after each release, are given in the interface specification,
section 7.

5.3 Modes
---------

The block has two modes. In ``func`` (``scan_mode`` = 0, ``scan_en`` = 0)
it runs segments. In ``shift`` (``scan_mode`` = 1, ``scan_en`` = 1) the chip
drives both clocks at 100 MHz and the block's own scan chains shift.

The block's own scan chains are inserted by the project's scan script, which
swaps flops to SDFH after floorplan and stitches them by placement after
global placement. Their rules are listed below.

=============================  ===============================================
Rule                           Value
=============================  ===============================================
Chains                         32, ``scan_in[k]`` to ``scan_out[k]``
Length                         at most 400 flops
Clock                          chains 30 and 31 (or as many as needed) hold
                               the ``ring_clk`` flops only, and no chain
                               mixes ``clk`` and ``ring_clk``
Chain ends                     no chain ends on a synchroniser's first stage
Polarity                       SDFH has QN only, so a bit inverts at every
                               flop of a chain
=============================  ===============================================

At about 9,000 flops, the ``clk`` flops fill 30 chains at about 285 each and
the 450 ``ring_clk`` flops need two chains, so every chain stays well under
400. In the RTL ``scan_in`` is unread and ``scan_out`` is tied low.

6 Floorplan
===========

6.1 Outline
-----------

The core is a 2:1 rectangle that holds the standard cells, taps and macros at
52% utilisation, counted at the input of global placement after the scan
swap. With cell area A\ :sub:`cell` and macro area A\ :sub:`macro`, the core
height H and width W are

    H = sqrt((A_cell + A_macro) / (0.52 x 2)),  W = 2 H

The first estimate is listed below.

=========================  ===========================================
Quantity                   Estimate at S = 8
=========================  ===========================================
Cell area                  6,500 um2 (cells and taps after scan swap)
Macro area                 5 x 1,404.48 + 702.24 = 7,724.64 um2
Core area                  14,224.64 / 0.52 = 27,355 um2
Core height H              116.95 um
Core width W               233.90 um
=========================  ===========================================

The outline is fixed at RTL freeze from the cell area of trial synthesis
(section 10), with the height rounded to whole pairs of rows. The block
outline, the die edge that carries the pins, is a 2:1 rectangle as well. Its
margins around the core follow from three grids:

* the south margin is a whole number of rows (0.27 um), so that the rows keep
  the die's M2 track pattern, and grows from 0.54 um until the core's top
  edge lies on the 0.048 um M4 track grid (section 6.2);
* the north margin is at least 1.08 um;
* each side margin m equals the north and south margins together, rounded up
  to the 0.108 um grid that the sites and the M1 and M3 tracks share, and the
  north margin takes up the rounding.

With W = 2H the die is then (W + 2m) x (H + m), exactly 2:1. At the outline
of section 10 the south margin is 0.54 um, the north margin 1.08 um and the
side margins 1.62 um, so the die is 235.44 x 117.72 um (27,716 um2), within
the 28,100 um2 of the locked limit.

6.2 Macro arrangement
---------------------

The floorplan follows the data flow from the chain pins on the south edge to
the SRAMs. The six SRAMs stand upright (R0, pins facing west) and flush
against the north core edge, so the south band below them holds the
per-slice logic. Its height is

    band = H - 84.0 - halo

where the halo around each macro is 2 um. At S = 8 the band is
116.95 - 84.0 - 2.0 = 30.95 um. The floorplan script derives the band from
the outline and fails if a macro's halo would reach into it.

The macros are placed from west to east as listed below.

=============  =====================================================
Macro          Position
=============  =====================================================
``u_config``   west end, beside the ring stop
``u_store_0``  above slices 0 and 1
``u_store_1``  above slices 2 and 3
``u_check``    centre
``u_store_2``  above slices 4 and 5
``u_store_3``  above slices 6 and 7
=============  =====================================================

Each macro has a pin channel of at least 10 um on its west edge, which holds
its write and read registers and the hold buffers on its inputs. The 50 ps
hold of the macro view (estimate) costs about five hold buffers on each
input, and the six macros have 5 x 138 + 74 = 764 inputs, so about 3,800
hold buffers are planned in the channels. Each macro with its channel and
halos takes 16.72 + 10 + 2 x 2 = 30.72 um, so the six take 184 um of the
232 um core width. Where two footprints would overlap, the floorplan script
places them side by side, centred on their wanted positions.

The south band holds one column per slice, 29.2 um wide and aligned under
that slice's pins, with its chain I/O registers, phase shifter and weights,
mask and MISR. The PRPG, the at-speed sequencer and the control sequencer
are placed at the centre, and the ring stop with its crossing at the west.

Below S = 8 the band shrinks. At S = 7 the macros stay the same and the band
is about 28 um. At S = 6 one store SRAM goes and the band is 18 to 25 um
(cell area scaled with S, or not at all), while each slice column still
holds the same logic. The macro arrangement must therefore be planned again
before S is lowered below 8.

6.3 Pins
--------

Each interface has one edge, as listed below.

============================================  ==================================  =======
Ports                                         Edge                                Layer
============================================  ==================================  =======
``chain_so``                                  south, interleaved by chain index   M3
                                              with ``chain_si``, chain 0 at the
                                              west end
``chain_si``                                  south, as above                     M5
``chain_se``, ``cg_en``                       south, centre                       M5
``clk``, ``rst_n``, ``hs_*``                  north, free span nearest the        M5
                                              centre
``scan_mode``, ``scan_en``                    as above                            M5
``scan_in``, ``scan_out``                     north, other free spans,            M5
                                              ``ring_clk`` chains at the west
``ring_clk``, ``ring_rst_n``, ``ring_in_*``   west, mid height                    M4
``ring_out_*``                                east, mid height                    M4
============================================  ==================================  =======

The south edge carries 1,028 pins. Within each 29.24 um slice column, less
1 um at each end, the 128 chain pins stand 0.213 um apart, that is 0.426 um
on each of M3 and M5 against track pitches of 0.036 and 0.048 um. On the
north edge the pins stand only in the free spans between the macros' halos,
0.4 um apart.

6.4 Routing layers
------------------

Signals use M1 to M7, and M8 and M9 carry only power. One third of the M7
tracks across the block is left to chip routing that crosses it. The
floorplan script places vertical M7 routing blockages 3.2 um wide every
9.6 um over the full die height, centred on the die, and they are left open
in the LEF abstract. A blockage covers 50 of every 150 tracks at the
0.064 um pitch. Over the die width of 235.44 um, M7 has 3,678 tracks, so a
third is 1,227 tracks and 25 channels are needed (24 give only 1,200). The 25
channels span 24 x 9.6 + 3.2 = 233.6 um, so the first one starts 0.92 um from
the west die edge. The 512-bit buses use M3, M5 and the remaining M7 tracks.

6.5 Power grid
--------------

The power grid is built from the layers below. Widths and pitches are those
of each VDD and VSS pair.

==========  ============================================================
Layers      Use
==========  ============================================================
M1, M2      standard-cell rails, 0.018 um
M5          straps of 0.12 um every 2.7 um, and a macro grid at the same
            pitch joining each SRAM's M4 supply pins to M6
M6          straps of 0.288 um every 5.4 um
M7          strap pairs of 0.544 um every 19.2 um, at the centre of every
            second open span between the reserved channels, joining M6
            to M8
M8          straps of 1.6 um every 9.6 um
M9          straps of 1.6 um every 19.2 um, which are the block's supply
            pins
==========  ============================================================

The M5 pitch and the M8 pitch are set by the block's share of the IR drop
(section 8).

6.6 Clock tree
--------------

The clock tree uses the M5 wire model and the clock gates of the wrapper.
The SRAM clock pins are taken off the macro tree and driven from the register
tree through their gates. The port registers, about 1,050 along the south and
north edges, are balanced as one group against the mean arrival of all
registers of their clock (section 7.2).

7 Timing budgets
================

7.1 Port budgets
----------------

Port budgets count from the mean clock arrival at the registers of the
port's clock. The part left inside the block is the period less the outside
delay and the setup uncertainty. For an input it covers the wire to the
capture register, that register's setup and its arrival before the mean. For
an output it covers the launch register's arrival after the mean, its
clock-to-output and the wire to the pin.

The block scan ports are timed at half the period of their chain's clock in
every mode. The budgets are listed below.

========================================  ========  =========  =========  ==========
Ports                                     Period    Outside    Inside     Direction
========================================  ========  =========  =========  ==========
``chain_so``                              909 ps    320 ps     562 ps     in
``chain_si``, ``chain_se``                909 ps    320 ps     562 ps     out
``cg_en``                                 909 ps    410 ps     472 ps     out
``hs_*``                                  909 ps    450 ps     432 ps     in and out
``ring_*``                                5.0 ns    2.5 ns     2,473 ps   in and out
``scan_*`` of ``clk`` chains (func)       909 ps    454.5 ps   427.5 ps   in and out
``scan_*`` of ``ring_clk`` chains (func)  5.0 ns    2.5 ns     2,473 ps   in and out
every port in ``shift``                   10 ns     5.0 ns     4,973 ps   in and out
========================================  ========  =========  =========  ==========

The handshake inputs pass through a few gates into the partner output's
register, and that logic must fit in the 432 ps. The outside minimum delay
is 0 on every port, so an input register whose clock arrives after the mean
needs that much more hold delay on its input path, in addition to its hold
time and the 8 ps hold uncertainty.

7.2 Clock skew at port registers
--------------------------------

At every corner each port register's clock arrival must lie within
max(5% of the period, 30 ps) of the mean arrival of all the registers of its
clock. The SRAM clock pins, clock gates and dividers are no part of that
mean. The budgets in each mode are listed below.

============  ==========  ==========
Clock         ``func``    ``shift``
============  ==========  ==========
``clk``       45.45 ps    500 ps
``ring_clk``  250 ps      500 ps
============  ==========  ==========

The 45.45 ps of ``clk`` binds. About 1,050 registers along two edges 234 um
apart must meet it, so the tree balances them as one group, and their group
mean must stay near the mean of the remaining registers.

8 Power and IR drop
===================

The static IR drop is held within 3% of the supply on each rail, that is
21 mV at the typical corner (0.7 V). The drops of the chip's grid and of the
block's own grid add, so the 3% is shared out between the levels. The block's
own share is 1% (7 mV), measured from its M9 block pins. The remaining 2%
(14 mV) is left to the chip's bumps and grid down to those pins. The
block's sign-off run feeds the grid at those pins, so the drop that it
reports is the block's own share.

Most of the block's drop lies on the M1 and M2 rails between the M5 straps,
because a rail of two 0.018 um wires has about 28 ohm/um, and it is largest
where a clock buffer sits at the end of a row that a macro halo cuts short.
With M5 straps every 5.4 um such a row end lay up to 3.7 um from the last
strap, and the block dropped 1.18% (run 07). With M5 straps every 2.7 um and
M8 straps every 9.6 um (section 6.5) the drop is within the 1% share on both
rails (runs/).

Sign-off adds a fixed budget to the Liberty power of each macro, as listed
below.

=====================  ======  ==============  ========
Macro                  Count   Budget each     Total
=====================  ======  ==============  ========
``fakeram_256x128``    5       3 mW            15 mW
``fakeram_256x64``     1       2 mW            2 mW
Total                                          17 mW
=====================  ======  ==============  ========

The macro views give 1.345 pJ on each clock edge (estimate), about 3 mW per
macro at 1.1 GHz with its clock running. Every SRAM clock is therefore gated
by its chip enable. The store and check SRAMs are then clocked only in the
save and restore windows, 512 of the 33,473 cycles of a segment, so the
analysis with the fixed budget added is pessimistic by the gated clock
power. The power, and the drop resting on it, are estimates.

9 Flow
======

9.1 Set-up
----------

The flow is OpenROAD-flow-scripts on the installed ASAP7 platform, with the
project's own floorplan, scan, power-grid, clock and repair hooks. Later core
blocks move to this flow, so the set-up is generated at build time from the
installed kit by the set-up script and may only tighten the kit. It covers
the items below.

============================  ===============================================
Item                          Content
============================  ===============================================
Layer stack                   signals M2 to M7 above the M1 cell pins, clock
                              M4 to M7, power M8 and M9
Don't-use list                the kit's list, flops without a scan twin, and
                              SLVT flops, latches and clock gates
Synthesis don't-use list      the same and every SLVT cell
Clock-tree cells              LVT buffers
Hold-fix cells                LVT buffers up to x4
Tie, tap and filler cells     the kit's, LVT
SLVT cap                      at most 28% of cells
RC table                      unit R and C of each metal layer, taken from
                              the kit's extraction rules and scaled by the
                              correlation
Stage margins                 one setup margin per stage, synthesis to global
                              route
============================  ===============================================

Flops and clock buffers are LVT, logic is LVT by default, and SLVT is used
for repair only. The SLVT share is counted over the standard-cell instances
of the routed design, fill, taps and decaps left out, and must stay at or
below 28% (about 14,000 cells at 50,000).

The RC table takes each layer's capacitance at minimum width, with
neighbours at 1.5 pitches and wires on the layers below and above, and then
scales each layer's unit R and C by its extracted-to-estimated ratio from
the correlation runs (section 9.2). Before global route, signal wires use
the mean of M2 to M5 and clock wires the M5 values, because the kit's own
clock wire estimate (51 ohm/um) is far above the M5 wire (about 19 ohm/um)
on which the tree is built. After global route, the estimate leaves out the
wire that the router draws from each pin to the centre of its routing cell,
which the routed design does not have (section 9.2). The timing repair of
that stage, its report and the slack correlation all use this estimate.

9.2 Correlation
---------------

The RC table and the stage margins are set from correlation reports on the
full block, and are not tuned per run. The table is measured again only when
the layout of the wires changes, as it did when the M5 straps were set twice
as dense. The report holds the two figures below, and both must hold on the
final run.

========================================================  ========================
Figure                                                    Limit
========================================================  ========================
Unit R and C of each layer M2 to M7, against extraction   within 5%
Post-global-route slack against signed-off slack          within 30 ps at the 95th
                                                          percentile of the 2,000
                                                          worst setup endpoints
========================================================  ========================

Each stage's setup margin covers the slack expected to be lost between that
stage and sign-off. The margins are listed below.

=============  ========  ===================================================
Stage          Margin    Covers
=============  ========  ===================================================
Synthesis      180 ps    flop overhead at SS, uncertainty, wires, scan mux
Floorplan       80 ps    wires and scan mux still to come
Placement       50 ps    clock-tree skew and routing detours
Clock tree      30 ps    global-route detours and coupling
Global route    30 ps    optimism of the global-route estimate against
                         sign-off, 28.8 ps at the 95th percentile (run 10)
=============  ========  ===================================================

The first correlation run (run 04 in runs/) measured unit R within 4.1% of
extraction on M2 to M7, but unit C up to 12.2% above it, and a 95th
percentile of 33.8 ps between global-route and signed-off slack. The ratios
of run 06 (unit C up to 12.6% above extraction on M5) brought every layer
within 2.04% in run 07, while the slack figure stayed at 35.5 ps. In run 07
global-route slack was 13.2 ps pessimistic on average. Split into its parts,
the launch clock gave -17.4 ps, the capture clock +11.6 ps and the data path
-8.2 ps, and 1,823 of the 2,000 endpoints had the same path in both
databases. The cause was the estimate's wire from every pin to the centre of
its routing cell (section 9.1), 0.067 fF a pin against 0.002 fF extracted,
which the table cannot remove. Without it, run 07's databases give 23.3 ps.

Run 08 set the M5 straps twice as dense, and unit C on M5 came out 4.9%
above the table (5.2% in run 09), so the table was scaled again from run
08's ratios. Run 10, the closing run, measured the figures below.

=============================================  =====================
Figure                                         Run 10
=============================================  =====================
Unit R and C, worst layer                      within 1.32%
Slack, 95th percentile of the difference       29.1 ps
Mean difference (global route - sign-off)      +11.4 ps
Spread                                         -72.2 to +49.6 ps
One-sided 95th percentile of optimism          28.8 ps
=============================================  =====================

Global-route slack is now optimistic on average, so the global-route margin
was raised from 20 ps to 30 ps to cover the 95th percentile of that
optimism. Run 10 was built with 20 ps, and its global-route repair found no
endpoint below either margin (worst slack +56.5 ps after repair). Run 11,
built with 30 ps, took the same steps and gave the same figures. The other margins stand, because every
stage met them in run 10 (clock tree +80.2 ps, global route +56.5 ps,
sign-off +65.9 ps at the worst endpoint).

10 RTL freeze
=============

RTL freeze is declared at ``NUM_SLICES`` = 8 on the RTL of commit 4a3fa2a.
The core below was derived by the floorplan script from the synthesised
cell area with the scan swap and taps at 52% (run 02 and the main build of
run 03). The die around it follows section 6.1, and its area and aspect are
locked limits.

=====================  ==========================================
Quantity               Value
=====================  ==========================================
Die width              235.440 um
Die height             117.720 um
``die_area_um2``       27,715.99 (locked limit 28,100)
``die_aspect``         2.000 (locked limit 1.99 to 2.01)
Core                   232.200 x 116.100 um at (1.620, 0.540) um
Utilisation            52.03% at the input of global placement
=====================  ==========================================

Both the core and the die are exactly 2:1. The core's top edge at
116.640 um lies on the M4 track grid, so that the SRAMs stand flush against
it with their pins on track. Later RTL changes need a reason from a report, a review
or a failing test, and coverage is part of continuous integration from
freeze on.

11 Verification
===============

The specification and the reference model come before the RTL. The model
(``model/``) computes, from the interface specification, the patterns,
signatures and restored state of a segment on the core model of section 9
of that document, and writes the expected values into ``tests/cases/``.

The self-checking top-level testbench is written from the specification,
independently of the RTL. Its runs are listed below, and all
together stay under 40 s.

==========================  ====================================================
Run                         What it checks
==========================  ====================================================
``+test=workload``          full 128-pattern segment, signatures and restored
                            state, segment length, activity for power
``+test=reset_core``        ``rst_n`` alone in mid-segment, while a report
                            waits for its transfer and mid-ring-write, with
                            valid and ready both high
``+test=reset_ring``        ``ring_rst_n`` alone mid-write, and in a packet
                            for a later stop that keeps arriving after the
                            release, then every configuration row read back
``+test=first_access``      a handshake request and a ring flit in the first
                            cycle after each reset ends
``+test=ring_traffic``      reads to this stop under saturated pass-through
                            traffic, every flit checked in order, dropped
                            fetches and requests at the closest spacing
``+test=mask_fault``        masked unknown chains, and a planted core fault
                            that must fail the signature
``+test=ecc``               single and double errors through ECC_INJECT
``+test=weights``           every weight code, pattern bits against the model
``+test=stalls``            always-ready core and a core that holds valid,
                            one transfer per channel
``+test=short_segment``     one pattern, and chain length 1, with the restore
                            gap
``+test=reload``            ring writes during a segment refused and counted,
                            a request during a reload, an arm after a
                            partly refused reload
``+test=not_armed``         request with nothing armed, immediate not-armed
                            status
==========================  ====================================================

The project's own scripts cover what sign-off does not measure. They are
listed below, and each fails when it cannot run.

================================  ======================================================
Script                            Check
================================  ======================================================
``scripts/scan_shift_sim.py``     scan shift through every block chain, length and
                                  parity
``scripts/four_state_reset.sh``   four-state reset simulation in Icarus, clocks stopped
                                  in reset, no control output unknown
``scripts/slvt_share.py``         SLVT share at most 28%
``scripts/rc_correlation.tcl``    unit R and C against extraction, M2 to M7
``scripts/slack_correlation.py``  global-route slack against signed-off slack
``eco/ecc_log/equiv_standin.py``  release 1.1: next state of every state-store register
                                  in the ECO netlist against the resynthesis, by
                                  global BDDs, where sign-off's equivalence check
                                  leaves the SEC-DED cones undecided
CI floorplan check                placed design against the floorplan and scan rules
                                  (outline, utilisation, pin sides, macro orientation,
                                  keep-outs, chains, routing layers)
================================  ======================================================

The block is one flat level, so no flat timing across levels is needed.

12 Sign-off
===========

Sign-off is the installed ``signoff`` command, configured in
``signoff/sisteron_lbist.toml`` on top of the locked limits. It checks the
testbench on RTL and netlists, coverage and mutants, equivalence, clock-domain
crossings, setup and hold in both modes at the slow and fast corners,
port budgets and skew at port registers, electrical limits, placement,
routing, the power grid and static IR drop, DRC and LVS. The block is signed
off only when one ``make signoff`` run from a clean checkout gives SIGNOFF
PASS and the project's own scripts pass. Until then every miss stands in
``signoff/pending`` with its figure.

On every landing, CI runs ``signoff run --only lock,design,bench``, the
four-state reset run on the RTL, the flow through global placement,
``signoff run --early`` on the placed database and the floorplan and scan
check of section 11.
