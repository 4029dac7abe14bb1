.. ============================================================================
.. design_review.rst  Review findings on the block plan
.. ============================================================================

===================================
Sisteron-LBIST design review
===================================

1 Method
========

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. Each hunted one kind
of failure: ordinary operation, limits with errors and mode changes, and the
budgets. They worked concrete cases through the plan step by step,
recomputed its budgets against the floorplan, the clock and power plans and
the kit files, and reported only faults that they could show with a failing
case. The plan was then fixed, and each fix now stands in the specification
or the interface specification. Later work that changes the architecture is
reviewed the same way.

A second reading of the plan against the requirements found findings 13 to
16, each with a failing case worked through the plan. Finding 17 was found
while fixing finding 14. Each case was first run on the design as it stood,
where it failed, and then on the fixed design.

2 Findings
==========

The findings are listed below with the fix and the testbench run or flow run
that covers each. A high finding breaks function or a target, and a medium
one breaks a special case or costs margin.

====  ============================================  ===========  ========================================  ========================================
No.   Failing case                                  Severity     Fix, or reason for none                   Covered by
====  ============================================  ===========  ========================================  ========================================
1     A synchronous reset acts one edge late. With  high         Every handshake valid and ready output,   ``+test=reset_core`` asserts ``rst_n``
      ``hs_req_ready`` high and ``rst_n`` falling                ``chain_se``, ``cg_en`` and               in a cycle with valid and ready both
      mid-cycle, the core counts a transfer at the               ``ring_out_valid`` is gated by its        high and checks that no transfer is
      next edge that the block drops in reset.                   domain's in-reset signal, which asserts   counted. The four-state Icarus
      With ``clk`` stopped, ``chain_se`` and                     at once. The effect of each reset alone   simulation stops ``clk`` during reset
      ``cg_en`` keep their mid-test values.                      is stated (interface specification,       and checks idle, known outputs.
                                                                 section 7.1).
2     The ring has no back-pressure. A one-flit     high         A read is split into a fetch, which       ``+test=ring_traffic`` reads this stop
      read request frees one slot but its response               fills a response buffer in the ring       under saturated pass-through traffic,
      needs nine, and saturated pass-through                     stop, and a later poll of eight empty     and its scoreboard checks every
      traffic leaves none, so a forwarded or                     flits that the stop fills in place. The   forwarded flit in order and every
      response flit is lost.                                     stop never inserts a flit (interface      response.
                                                                 specification, sections 8.1 and 8.4).
3     Each half of the ring crossing was reset by   high         Both halves are reset when either reset   ``+test=reset_ring`` and
      its own domain only. ``ring_rst_n`` alone                  asserts. A request in flight is           ``+test=reset_core`` assert their reset
      after an odd number of requests leaves the                 performed once or not at all and is       one cycle after the last flit of a ring
      core side a phantom request that writes                    counted when it cannot be confirmed       write, then read back every
      zeros to configuration row 0, and ``rst_n``                (interface specification, section 8.5).   configuration row. Each later write must
      alone in mid-write replays the write.                                                                land exactly once.
4     With handshake inputs captured only by a      high         A handshake input may pass through a few  ``+test=stalls`` runs an always-ready
      flop, ``hs_done_valid`` cannot drop in the                 gates into the partner output's           core and a core that holds valid for two
      cycle of its transfer, so an always-ready                  register, so a valid or ready output      cycles, and checks exactly one transfer
      core takes every report twice.                             drops right after its transfer            per channel per segment.
      ``hs_quiesce`` and ``hs_req`` fail the same                (interface specification, section 3.3).
      way.
5     An idle core raises ``hs_req_valid`` with no  medium       ``hs_req_ready`` is high whenever the     ``+test=not_armed`` raises
      segment armed, and ``hs_req_ready`` stays                  block is idle and out of reset. A         ``hs_req_valid`` with nothing armed and
      low until software arms one, which may never               request with nothing armed is answered    checks that ``hs_done_valid`` rises with
      happen. The core cannot withdraw.                          at once on ``hs_done`` with the           the not-armed status after edge T0 + 1,
                                                                 not-armed status and no quiesce.          with no ``hs_quiesce_valid``.
6     At 52% and 2:1 the core is about 117 um tall  high         The band height is derived from the       The CI floorplan check asserts that no
      at S = 8, and the 84 um SRAMs with their                   outline, and the floorplan script fails   macro halo reaches the band and prints
      halo leave about 29 um for the south band.                 on an overlap. Utilisation is counted at  the utilisation. The trial floorplan at
      At S = 6 the core is about 104 um and the                  the input of global placement after the   the chosen S is recorded in runs/.
      band under 25 um.                                          scan swap. A slice count below 8 needs a
                                                                 new macro plan first (specification,
                                                                 section 6.2).
7     The macro view gives 1.345 pJ per clock       medium       Every SRAM clock passes through           Sign-off power and IR drop on
      edge, about 3 mW per macro at 1.1 GHz with                 ``lbist_clock_gate``, enabled by the      ``+test=workload``. The SRAM rows of the
      the clock running, and sign-off adds its 3                 macro's chip enable.                      power report and the drop figures are
      mW or 2 mW budget on top, so the IR analysis                                                         recorded in runs/.
      sees about 36 mW of SRAM power (estimate).
8     In a one-pattern segment the restore reads    medium       The sequencer delays the last window      ``+test=short_segment`` runs a
      of rows 0 to 4 start while the save still                  until the last save write is done         one-pattern segment and a segment at
      writes rows 252 to 255 on the same                         (interface specification, section 3.4).   chain length 1 and checks that the state
      single-port SRAM.                                                                                    is restored exactly.
9     A ring write to a seed or signature row       medium       Ring writes are refused and counted       ``+test=reload`` writes the
      during a segment changes the test under way,               while a segment runs (interface           configuration in mid-segment and checks
      and a healthy core reports a failing                       specification, section 8.5).              an unchanged signature and the refusal
      signature.                                                                                           count.
10    About 1,050 port registers along two edges    medium       The clock tree balances the port          Sign-off clock check at every corner,
      must have their clock arrivals within 45 ps                registers as one group (specification,    and the flow's skew report at the port
      of the mean at SS and FF, which a stock                    section 7.2).                             registers, recorded in runs/.
      clock tree does not give.
11    The locked ``cells`` of 100,000 lets          not a fault  No change. ``cells`` is a ceiling on the  The trial synthesis count and the chosen
      synthesis reach 150,000 cells.                             synthesis output, which settings alone    S, recorded in runs/.
                                                                 can move by half. The size target is
                                                                 held by counting at trial synthesis and
                                                                 setting ``NUM_SLICES`` to come nearest
                                                                 50,000 instances.
12    A flit that arrives in the first              medium       The outcome of an access in the first     ``+test=first_access`` makes a handshake
      ``ring_clk`` cycles after ``ring_rst_n`` is                cycles after each reset ends is stated    request and sends a ring flit in the
      released may be lost, and the plan did not                 (interface specification, section 7.2).   first cycle after each reset ends.
      say so.
13    ``ring_rst_n`` resets the ring stop alone     high         Ring masters leave valid low for at       ``+test=reset_ring`` resets the stop
      four flits into a write for a later stop.                  least one cycle after every packet.       inside writes for a later stop whose
      The stop leaves reset in mid-packet, takes a               After its reset the stop handles no flit  data flits read as a register write, a
      data flit as a header and can perform it as                until it has sampled valid low, so it     row write and a fetch to this stop.
      a write to its own configuration, and the                  takes the next header, and a packet cut   ``+test=first_access`` checks both sides
      later stop takes the next packet's flits as                by the reset is ended by the empty        of the first framing edge.
      the rest of its row.                                       cycles it sends (interface
                                                                 specification, sections 7.2 and 8.1).
14    ``rst_n`` falls close to a ``clk`` edge       high         Every synchronous reset takes a copy of   An assertion in ``lbist_reset_sync``
      while a ring write enters the configuration                the reset that is asserted and released   that the synchronous reset changes only
      SRAM's port registers. The in-reset signal                 at an edge of its own clock through a     at a clock edge, checked in every run.
      asserts asynchronously but drives                          two-stage synchroniser, so it is timed.   ``+test=reset_core``, ``reset_ring``,
      synchronous resets, so the write enable                    The asynchronous assertion drives only    ``first_access`` and ``not_armed`` fall
      captures 1 while some address bits are                     the port gates and the crossing's         their resets between edges.
      already cleared, and a wrong retained row is               pointer clears (interface specification,
      written.                                                   section 7.1).
15    A segment is armed and software reloads the   high         The armed flag is cleared by every        ``+test=reload`` makes a request in the
      rows of another. A request in the middle of                performed write of a row that a segment   middle of a load and arms after a partly
      the load runs a segment on a mix of both                   reads. An arm is refused after any        refused load, and expects the not-armed
      sets, and an arm after writes refused by a                 refused configuration write until a load  status for both.
      running segment arms a set with missing                    begins again with armed = 0, which
      rows. A healthy core is reported as failing.               STATUS shows (interface specification,
                                                                 sections 5.2 and 6).
16    Software fetches a row right after writing    medium       A two-entry queue keeps requests in       ``+test=ring_traffic`` sends requests 2
      it, or sends fetches faster than the                       order, and a request that finds it full   to 4 edges apart, a fetch right after a
      crossing takes them. A fetch dropped by a                  is dropped and counted. A dropped or cut  write of the same row, and polls after
      full queue left the buffer marked ready, so                fetch keeps polls not-ready until a       refused and cut fetches.
      the next poll returned an earlier row as                   later fetch completes, and the minimum
      ready.                                                     request spacing is stated (interface
                                                                 specification, sections 8.4 and 8.5).
17    A crossing reset while ``clk`` is stopped,    high         The ``clk`` half offers a head only from  ``+test=reset_ring`` stops ``clk`` 3 to
      after the ``clk`` half has seen a request                  the second edge after its load, so the    12 edges after a write, under each
      but before it loaded it. With synchronous                  timed reset clears a stale head before    reset, in 40 passes.
      resets timed, the ``clk`` half loads a                     it can be taken (specification, section
      refilled entry with its old pointers in the                5.2).
      first edges after ``clk`` restarts, so a
      later request runs early and twice.
18    The LEF abstract that chip integration        medium       The die keeps the core's 2:1 aspect: the  The floorplan check fails a die that is
      places, and the die of every run, is 234.36                south margin is two rows, so the core     not 2:1 (bad case
      x 119.88 um, that is 1.955:1, while the                    top stays on the M4 grid, and each side   ``floorplan_die_aspect``), and the
      block outline that carries the pins must be                margin equals the north and south         sign-off goals ``die_aspect`` and
      2:1.                                                       margins together (specification, section  ``die_area_um2`` hold the die of every
                                                                 6.1). The die is 235.44 x 117.72 um.      sign-off run.
19    The block's own static drop of 1.18% is       medium       The drop lay on the M1 and M2 rails at    The sign-off IR drop of the closing run
      judged against the chip's 3%, while the                    row ends beside SRAM halos, up to 3.7 um  against the 1% share (runs/).
      specification gives the block 1% (7 mV).                   from the last M5 strap. M5 straps stand
                                                                 every 2.7 um and M8 straps every 9.6 um
                                                                 (specification, sections 6.5 and 8).
20    The interface specification states a          low          The hold was measured in the testbench    ``+test=ring_traffic`` sweeps a third
      queue-entry hold of at most 4 ``ring_clk``                 at 16 phases of ``clk``: 2 edges at       request against two held entries at 16
      edges, which no run measured after finding                 every phase. Section 8.5 of the           ``clk`` phases and fails when the hold
      17 added a ``clk`` cycle.                                  interface specification states 2 edges    exceeds the stated figure.
                                                                 and that no request is dropped while
                                                                 ``clk`` runs and no segment runs.
21    The timing model that OpenSTA writes for      medium       The views script times every port from    ``make check-views`` on the release run
      the hand-off differs from the block's own                  the block's pins at each corner, on the   compares every arc with sign-off's
      port timing, by up to 95 ps in                             paths that sign-off judges, and puts      timing of its port, after the session
      clock-to-output and 23 ps in setup and                     those figures into the model              that repeats sign-off has matched every
      hold, and the abstract's obstructions                      (``liberty_patch.py``). The abstract      port slack; it fails on each of 12 bad
      hold only the drawn shapes, so a chip                      obstructs M1 to M7 over the whole die     views (``make check-views-cases``).
      router could pass between them.                            but for the M7 channels and a window
                                                                 round each pin (integration notes,
                                                                 section 10).
====  ============================================  ===========  ========================================  ========================================


Every finding except 11 changed the plan. Findings 1 to 5, 8, 9, 12 to 17
and 20 are covered by named runs of the testbench, and findings 6, 7, 10, 11,
18, 19 and 21 by flow and sign-off runs whose figures are kept in runs/.

All twelve bench runs pass. Of the flow findings, 11 is answered by run 01
(39,315 synthesised cells at S = 8), 6 by run 02 and the CI floorplan check
(south band 30.1 um, no halo in it, 51.98% at the input of global
placement), and 7 and 10 by the sign-off pass of run 04 (SRAM power 18.0 mW
of 50.7 mW, static drop 1.41%, port-register spread 24.6 ps against 45 ps).
Findings 18 and 19 are answered by the closing run 10: the die is 235.44 x
117.72 um (2.000:1, 27,716 um2) in its floorplan check and sign-off goals,
and its static drop is 0.69% on VDD and 0.53% on VSS (estimates) against the
1% share. Finding 20 is answered by ``ring_traffic``, which measured a hold
of 2 edges at all 16 phases.

3 Release 1.1 change
====================

The ECC_LOG change (interface specification, section 6.1) was reviewed
before it was built, from the two specifications and the RTL change alone.
The meeting events of section 6.1, a reset of each domain alone in
mid-restore and an access in the first cycle after each reset were worked
through the change cycle by cycle, and checked with small simulations of the
changed units outside the project. No functional fault was found in the
RTL. The findings below changed the RTL, the specification or the tests
before the ECO was made.

====  ============================================  ===========  ========================================  ========================================
No.   Failing case                                  Severity     Fix, or reason for none                   Covered by
====  ============================================  ===========  ========================================  ========================================
22    The first draft chose the logged slice from   high         The log takes the stores' registered      The ECO's sign-off run (run 16) times
      the stores' unregistered outcome flags. The                flags and a copy of the syndromes         every new register in both modes at
      path ran from each store's syndrome register               registered one cycle later, so every      every corner, and all of them meet
      through the decoder's outcome logic, the                   path into an entry starts at a register   setup and hold; the bench runs check
      lowest-slice choice and the syndrome select                (136 new flops in all). A word is now     every logged row and syndrome.
      into the log, about 180 um across the die.                 logged four edges after the SRAM read
      The first ECO placement showed -189 ps on it               of its row.
      at the slow corner.
23    Two slices with an outcome in one row, and    medium       The unit testbench ``tb_ecc_log.sv``      ``make ecc-unit``: 20,000 random cycles
      a corrected and an uncorrectable word in one               drives the log's inputs directly with     against the specification's rules; it
      row, cannot be made at the ports, because                  several slices, both outcomes and a       fails on a copy that logs the highest
      ECC_INJECT inverts bits of one word a                      clear in one cycle.                       slice and on one whose clear drops the
      segment. A log that took the highest slice                                                           word that comes with it.
      passed every bench run.
24    A clearing write and a logged word in one     medium       Section 6.1 states that the two cannot    ``+test=ecc`` (a clearing write in
      cycle cannot meet at the ports, and the                    meet at the ports and that an entry       window N is refused and the log kept);
      specification said both "takes a word only                 takes a word while its valid bit is 0     ``make ecc-unit`` (clear with a word).
      while valid is 0" and "clear first, then                   or at the edge of a clearing write.
      log".
25    "Chain position i" named the row              medium       The row is defined by the shift edges     ``+test=ecc`` checks the row of every
      ambiguously, since section 9 numbers flops                 of windows 0 and N (section 3.2).         logged word.
      from the scan-in end.
26    The edge at which a word is logged, and the   medium       Section 6.1 gives the edge and the        ``+test=ecc``: a double injection with
      injections that invert one bit or none,                    injection cases: one bit above 71 or      one bit above 71 logs a corrected word;
      were not stated. A double injection with                   ``bit_b`` equal to ``bit_a`` logs a       rows at or above L and slice 11 log
      one bit number above 71 logs a corrected                   corrected word, and nothing is logged     nothing.
      word, which a test could take as                           when no bit is inverted.
      uncorrectable.
27    ECC_LOG was listed as read-only although a    medium       Access RC, defined in section 6 as read-  ``+test=ecc`` clears the log with
      write clears it.                                           only and cleared by any write.            writes of zeros, ones and other data.
====  ============================================  ===========  ========================================  ========================================

The review also asked for the unit table and flop count of the specification
(section 3) to name ``lbist_ecc_log``, which they now do, and for the order
of ECC_COUNT and the log to be stated (ECC_COUNT takes a word two edges
after the log). That the decoder derives its outcome from the registered
syndrome, on which the row alignment rests, was read in
``lbist_secded_dec.sv``.

