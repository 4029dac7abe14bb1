.. ============================================================================
.. interface.rst  Ports, registers, packets and port timing
.. ============================================================================

==========================================
Sisteron-LBIST interface specification
==========================================

1 Overview
==========

Sisteron-LBIST is reached from three sides. The core partition sees the scan
chain pins, the clock-gate enables and the valid/ready handshake. The chip's
register ring sees one ring stop with a 16-bit flit interface. The tester sees
the block's own scan ports. This document gives everything that can be
observed at those ports, with exact cycle timing, so that the block can be
verified from it alone.

The block is built with ``NUM_SLICES`` = S slices of 64 chains. The figures
below are for S = 8 (512 chains) unless a formula is given. Chain ``c``
belongs to slice ``c / 64`` and is bit ``c % 64`` of that slice's word.

Clock edges are rising edges. "Edge n" of a clock is counted from a stated
origin. A value "after edge n" is the value that a register drives from edge n
until edge n + 1. A transfer "at edge n" means that valid and ready were both
high before edge n and the transfer is counted at edge n.

2 Ports
=======

2.1 Port list
-------------

The ports are grouped by interface. Every output is driven by a register at
the port, and the valid, ready and enable outputs named in section 7 are also
gated by their domain's reset.

=====================  =====  =====  ============  ==============================================
Port                   Dir    Width  Clock         Function
=====================  =====  =====  ============  ==============================================
``clk``                in     1      --            core clock, 1.1 GHz
``rst_n``              in     1      async         reset of the ``clk`` domain, active low
``chain_so``           in     64·S   ``clk``       scan-out of each core chain
``chain_si``           out    64·S   ``clk``       scan-in of each core chain
``chain_se``           out    1      ``clk``       scan enable of the core chains
``cg_en``              out    3      ``clk``       clock enable of core clock-gate domains 0 to 2
``hs_req_valid``       in     1      ``clk``       core offers an idle window
``hs_req_ready``       out    1      ``clk``       block accepts the offer
``hs_quiesce_valid``   out    1      ``clk``       block asks the core to quiesce
``hs_quiesce_ready``   in     1      ``clk``       core is quiescent
``hs_done_valid``      out    1      ``clk``       block reports the end of the window
``hs_done_ready``      in     1      ``clk``       core takes the report
``hs_done_status``     out    4      ``clk``       outcome, valid with ``hs_done_valid``
``ring_clk``           in     1      --            register ring clock, 200 MHz
``ring_rst_n``         in     1      async         reset of the ``ring_clk`` domain, active low
``ring_in_valid``      in     1      ``ring_clk``  flit present on ``ring_in_data``
``ring_in_data``       in     16     ``ring_clk``  incoming flit
``ring_out_valid``     out    1      ``ring_clk``  flit present on ``ring_out_data``
``ring_out_data``      out    16     ``ring_clk``  outgoing flit, zero when not valid
``scan_mode``          in     1      static        block test mode
``scan_en``            in     1      --            block scan shift enable
``scan_in``            in     32     --            block scan chain inputs
``scan_out``           out    32     --            block scan chain outputs
=====================  =====  =====  ============  ==============================================

``clk`` and ``ring_clk`` are asynchronous to each other. In functional use
``scan_mode`` and ``scan_en`` are held low. The block's own scan chains are
described in the specification and are not used in functional operation.

2.2 Idle values
---------------

With both domains out of reset and no segment running, the outputs hold the
values below.

=====================  ==========
Output                 Idle value
=====================  ==========
``chain_si``           all zero
``chain_se``           0
``cg_en``              000
``hs_req_ready``       1
``hs_quiesce_valid``   0
``hs_done_valid``      0
``hs_done_status``     0000
``ring_out_valid``     follows ring traffic
=====================  ==========

3 Segment operation
===================

3.1 Sequence
------------

A segment is one self-test window. The core offers an idle window on
``hs_req``. If a segment is armed, the block reads its configuration, asks for
quiescence, saves the core state while it loads pattern 0, applies the
patterns with launch-on-capture, restores the state while it unloads the last
response, compares the signatures and reports on ``hs_done``.

Let N be the pattern count and L the chain length of the control word (section
5.2). The segment is made of shift windows and pulse cycles in this order.

============================  =========================================  ====================
Phase                         Ports                                      Cycles
============================  =========================================  ====================
Save window                   ``chain_se`` = 1, ``cg_en`` = 111          L
Pattern p (p = 0 .. N-1):
  dead cycle                  ``chain_se`` = 0, ``cg_en`` = 000          1
  launch cycle                ``chain_se`` = 0, ``cg_en`` = launch mask  1
  capture cycle               ``chain_se`` = 0, ``cg_en`` = launch mask  1
  restore gap (p = N-1 only)  ``chain_se`` = 0, ``cg_en`` = 000          0 or more, see 3.4
  window p + 1                ``chain_se`` = 1, ``cg_en`` = 111          L
============================  =========================================  ====================

Window 0 is the save window. Windows 1 to N unload the responses of patterns
0 to N-1. Windows 0 to N-1 load patterns 0 to N-1 on ``chain_si``. Window N
loads the saved state back. The phases follow each other with no other cycle
between them, and ``chain_se`` and ``cg_en`` are 0 and 000 before the save
window and after window N.

A shift edge is a ``clk`` edge before which ``chain_se`` was 1. Every window
has exactly L shift edges. At the i-th shift edge of a window (i = 0 .. L-1)
the block samples ``chain_so`` and the core takes ``chain_si``.

3.2 What the block drives and samples
-------------------------------------

At the i-th shift edge of window w:

* For w < N, ``chain_si[c]`` carries bit i of pattern w for chain c
  (section 4.2).
* For w = N, ``chain_si[c]`` carries bit c of the word that window 0 sampled at
  its i-th shift edge (after error correction, section 4.4).
* For w = 0, the sampled ``chain_so`` word is saved as row i of the state
  store.
* For w >= 1, the sampled ``chain_so`` word, with masked chains forced to 0,
  is compacted into the slice MISRs (section 4.3).

Inside a segment, ``chain_si`` is free at edges that are not shift edges.

Because the core shifts the first bit of a window to the scan-out end after L
shifts, window N leaves every chain exactly as window 0 found it. Chains
shorter than L must be padded at their scan-in end by the integration.

Inside the block the save path has exactly four register stages (capture,
encode, write register and the SRAM array), so the word sampled at shift edge E
is written into the SRAM at edge E + 3. The restore path has exactly five (SRAM
output, read register, decode, transit and output register), so the word read
at edge R is on ``chain_si`` after edge R + 4 and the core takes it at edge
R + 5.

3.3 Handshake
-------------

The three channels are valid/ready pairs on ``clk``. A valid output, once
raised, stays high until its transfer. The block drops a valid or ready output
right after the edge of its transfer, so that no transfer is counted twice even
when the partner holds its signal high. The core may raise ``hs_req_valid`` at
any time and may drop it before a transfer.

==============  ==============================================================
Event           Timing
==============  ==============================================================
hs_req          ``hs_req_ready`` is 1 whenever no segment runs, no report is
                pending and the ``clk`` domain is out of reset. Let T0 be the
                edge of the transfer. ``hs_req_ready`` is 0 after T0.
Not armed       If no segment is armed at T0, ``hs_done_valid`` rises after
                edge T0 + 1 with status ``1000``, and ``hs_quiesce_valid``
                stays 0.
Configuration   If a segment is armed, the block reads the weights, masks and
                first seed. ``hs_quiesce_valid`` rises no later than edge
                T0 + 32.
hs_quiesce      Let Q be the edge of the transfer. ``hs_quiesce_valid`` is 0
                after Q. The first shift edge of the save window is Q + 2 (so
                ``chain_se`` is 1 after edge Q + 1).
hs_done         ``hs_done_valid`` rises no later than 16 edges after the last
                shift edge of window N, with the status of section 3.5. Let D
                be the edge of the transfer. ``hs_done_valid`` and
                ``hs_done_status`` are 0 after D and ``hs_req_ready`` is 1
                after D.
==============  ==============================================================

The segment length is counted from T0 to the edge after which
``hs_done_valid`` is first high. For a 128-pattern segment at L = 256 it is
below 34,000 cycles when the core answers ``hs_quiesce`` within 16 cycles.

Requests do not queue. While a segment runs or a report waits, ``hs_req_ready``
is 0 and no request is taken.

3.4 Restore gap
---------------

The restore reads start five edges before the first shift edge of window N,
and they must not meet the last save writes on the store SRAM port. The first
shift edge of window N is therefore no earlier than 9 edges after the last
shift edge of window 0. The gap after the last capture cycle, with
``chain_se`` = 0 and ``cg_en`` = 000, is therefore max(0, L + 8 - N · (L + 3))
cycles. It is 5 cycles in every one-pattern segment, 1 at L = 1 and N = 2, and
empty in all other cases.

3.5 Status
----------

``hs_done_status`` is a set of flags. Status 0000 is a pass.

=====  ======================  ================================================
Bit    Name                    Set when
=====  ======================  ================================================
0      signature_fail          some slice's MISR differs from its expected
                               signature
1      ecc_uncorrectable       window N met at least one word with an
                               uncorrectable error
2      ecc_corrected           window N corrected at least one word
3      not_armed               the request found no segment armed; no other
                               bit is set with it
=====  ======================  ================================================

3.6 Clock-gate enables
----------------------

``cg_en[d]`` is 1 in a cycle when the core must clock domain d of its
clock-gate domains in that cycle. Outside a segment it is 000 and the core's
own enables apply. The launch mask is a field of the control word.

4 Test data
===========

4.1 Pattern generator
---------------------

The pattern generator is a 128-bit linear feedback shift register with state
``s[127:0]``. One step is

    s' = { s[126:0], s[127] ^ s[125] ^ s[100] ^ s[98] }

(taps 128, 126, 101 and 99, a maximum-length sequence). At the start of
pattern p, when p is a multiple of the seed interval I, the generator is loaded
with seed row p / I. A zero seed holds the generator at zero. Let S_k be the state k steps after that load (S_0 is the
seed). Bit i of pattern p uses S_k with k = (p mod I) · L + i.

Reseeding from stored seeds follows the mixed-mode scheme of "Development of a
Functional Digital Integrated Circuit Testing System Using Mixed-Mode
Technique", chapter 2.

4.2 Phase shifter and weights
-----------------------------

Each chain c has three phase-shifter outputs x0, x1 and x2. Output
j = 3c + n (n = 0, 1, 2) of state s is

    x_n = s[a] ^ s[a + d1] ^ s[a + d2],
    d1 = 1 + (j mod 64),  d2 = d1 + 1 + j / 64,  a = (29 · j) mod (128 - d2)

Every output has its own pair of tap distances (d1, d2), so no output's tap set
is a shifted copy of another's. Such a copy would give the same sequence a few
cycles late, and neighbouring chains would receive nearly equal patterns.

The two-bit weight code of chain c selects the bit shifted in.

====  ================  ===================
Code  One-probability   Bit
====  ================  ===================
00    1/2               x0
01    1/4               x0 & x1
10    3/4               x0 | x1
11    1/8               x0 & x1 & x2
====  ================  ===================

4.3 Response compaction
-----------------------

Each slice has a 64-bit MISR M, cleared at edge T0 + 1 of an armed segment
(a not-armed request leaves it as it was). At every shift edge of windows
1 to N it takes the sampled word x of its 64 chains, with each masked chain's
bit forced to 0:

    M' = { M[62:0], 0 } ^ (M[63] ? 64'h1B : 0) ^ x

(characteristic polynomial x^64 + x^4 + x^3 + x + 1). Bit i of x is chain
64·slice + i. After window N each MISR is compared with the slice's expected
signature.

4.4 State store code
--------------------

Each slice's 64-bit word is saved with 8 check bits of an odd-weight-column
(Hsiao) single-error-correcting, double-error-detecting code. Codeword bits 0
to 63 are data bits (bit i is chain 64·slice + i) and bits 64 to 71 are check
bits 0 to 7. The column of data bit i is the i-th 8-bit value of weight 3 in
increasing numeric order for i < 56, and the (i - 56)-th value of weight 5 in
increasing order for i >= 56. The column of check bit r is the value with only
bit r set. Check bit r is the XOR of the data bits whose column has bit r set.

On restore the syndrome is the XOR of the stored and recomputed check bits.

=========================================  ======================================
Syndrome                                   Outcome
=========================================  ======================================
zero                                       word used as read
equal to a data bit's column               that bit inverted, word counted as
                                           corrected
one bit set                                data used as read, word counted as
                                           corrected
any other value                            data used as read, word counted as
                                           uncorrectable
=========================================  ======================================

5 Configuration memory
======================

5.1 Row map
-----------

The configuration SRAM has 256 rows of 128 bits. Rows are written and read
whole over the ring. The map below holds for S up to 10, with R = ceil(S / 2).

==============  ==========================================================
Rows            Contents
==============  ==========================================================
0 .. 127        seeds: bit b of a row is generator state bit b
128 .. 127+S    weights: row 128 + s holds slice s, bits [2i+1:2i] are the
                code of chain 64·s + i
144 .. 143+R    masks: row 144 + k, bit i masks chain 128·k + i (1 = masked)
152 .. 151+R    expected signatures: row 152 + k, bits [63:0] slice 2k and
                bits [127:64] slice 2k + 1
160             control word
other rows      free for software, no effect
==============  ==========================================================

5.2 Control word and armed flag
-------------------------------

The control word decides how a segment runs, and the armed flag whether a
request runs one. The block keeps a copy of the word's fields in registers,
taken whenever a write of row 160 is performed. A request uses the copy and
the flag as they were before T0, except that a write performed at the edge
T0 that clears the flag leaves that request not armed. Reading row 160
returns the SRAM row as written.

=========  ==================  ===============================================
Bits       Field               Meaning
=========  ==================  ===============================================
0          armed               1: arm a segment, 0: begin a load
15:8       length_minus_1      chain length L = value + 1 (1 to 256)
22:16      patterns_minus_1    pattern count N = value + 1 (1 to 128)
30:24      interval_minus_1    seed interval I = value + 1 (1 to 128)
34:32      launch_mask         ``cg_en`` in launch and capture cycles
others     --                  stored, no effect
=========  ==================  ===============================================

The segment rows are the rows that a segment reads: the seed rows 0 to 127,
and for the built S the weight rows 128 to 127 + S, the mask rows 144 to
143 + R and the signature rows 152 to 151 + R. The armed flag and the
load_refused flag (STATUS, section 6) change only at the ring writes below.
Both are 0 after a reset of the ``clk`` domain.

====================================  ==========================================
Write                                 Effect on the flags
====================================  ==========================================
Segment row, performed                armed cleared
Row 160 with armed = 0, performed     armed and load_refused cleared, a load
                                      begins
Row 160 with armed = 1, performed     armed set if load_refused is 0, else
                                      armed cleared and the arm refused
Segment row or row 160, refused       load_refused set, armed unchanged
                                      (section 8.5)
Any other row or register             none
====================================  ==========================================

Software loads a segment by writing the control word with armed = 0, then
the segment rows in any order, and then the control word with armed = 1. A
request during the load finds no segment armed and is answered with status
1000, so no segment runs on rows of two configurations. A segment stays
armed after it ends, and every later request runs it again until a write
clears the flag.

An arm is refused when a write of a segment row or of row 160 was refused by
a running segment since the load began, because that row may hold old data.
Software sees a refused arm as STATUS armed = 0 with load_refused = 1, and
must load the segment again from the write with armed = 0. Arming again
without that write is refused as well.

6 Registers
===========

Registers are reached over the ring in the register space (section 8.2). Each
reads as a 128-bit row, with unused bits 0. Writes to read-only or unused
registers are ignored, except that a write to ECC_LOG clears it (section 6.1).

======  =================  ======  ==============================================
Index   Name               Access  Fields
======  =================  ======  ==============================================
0x00    STATUS             RO      [3:0] status of the last report, [4]
                                   segment running, [5] armed, [6]
                                   load_refused (section 5.2), [31:16] armed
                                   segments completed (wraps), [47:32]
                                   slices whose signature failed in the last
                                   segment (bit s for slice s). [3:0] and
                                   [47:32] change at the edge at which
                                   ``hs_done_valid`` rises and [31:16] at the
                                   next edge. [4] falls at D.
0x01    ECC_INJECT         RW      [0] enable, [1] double, [15:8] row,
                                   [19:16] slice, [30:24] bit_a, [38:32] bit_b
0x02    ECC_COUNT          RO      [15:0] words corrected, [31:16] words
                                   uncorrectable, both saturating
0x03    REFUSED_COUNT      RO      [15:0] ring writes refused during a
                                   segment, saturating
0x04    XING_DROP_COUNT    RO      [15:0] requests dropped by a reset of the
                                   crossing, counted on the ``clk`` side,
                                   saturating
0x05    ECC_LOG            RC      [0] corrected valid, [7:4] corrected
        (release 1.1)              slice, [15:8] corrected row, [23:16]
                                   corrected syndrome, [32] uncorrectable
                                   valid, [39:36] uncorrectable slice,
                                   [47:40] uncorrectable row, [55:48]
                                   uncorrectable syndrome (section 6.1)
0x08+s  SIGNATURE_s        RO      [63:0] MISR of slice s, its final value
                                   after a segment
======  =================  ======  ==============================================

RC marks a register that reads like RO and that a write of any data clears.
All registers are cleared by a reset of the ``clk`` domain.

While ECC_INJECT is enabled, every save window stores the codeword of slice
``slice`` at row ``row`` with bit ``bit_a`` inverted, and bit ``bit_b`` too
when ``double`` is set. Bit numbers follow section 4.4, and ``bit_b`` equal to
``bit_a`` inverts that bit once. A bit number above 71 inverts nothing. A row
at or above L is never written, so nothing is injected.

6.1 ECC error log
-----------------

ECC_LOG (from release 1.1) locates the first corrected word and the first
uncorrectable word that the restore reads of window N (section 3.4) met since
the log was last cleared. It has two entries of the same form, one for each
outcome of section 4.4:

=========  ====================================================================
Field      Meaning
=========  ====================================================================
valid      set when the entry has taken a word; while it is 0 the other fields
           of the entry read 0
slice      the slice whose word had the outcome (0 to S-1)
row        the store SRAM row of that word (0 to L-1): row i holds the bits
           saved at the i-th shift edge of window 0 and driven again at the
           i-th shift edge of window N (section 3.2)
syndrome   the 8-bit syndrome of section 4.4 of that word: the column of the
           inverted bit for one error, the XOR of two columns for two
=========  ====================================================================

A word is logged at the fourth ``clk`` edge after the SRAM read of its row
(section 3.4), so row 0 is logged at the edge before the first shift edge of
window N. An entry takes a word while its valid bit is 0, or at the edge of a
clearing write. Once set, the entry keeps its word, and later words with the
same outcome leave it unchanged, through the end of the segment and through
later segments, until the log is cleared. ECC_COUNT counts every word as
before, two edges after the log takes it. The log is cleared by a reset of the
``clk`` domain and by a ring write to register 0x05, whatever its data.

Events that meet have the outcomes below.

==========================================  ===================================
Case                                        Outcome
==========================================  ===================================
Words of two or more slices of one row      the entry takes the lowest slice
with the same outcome, entry empty          that had the outcome, with that
                                            word's syndrome
A corrected and an uncorrectable word in    each entry takes its own word: the
one row                                     corrected entry the lowest
                                            corrected slice, the
                                            uncorrectable entry the lowest
                                            uncorrectable slice
A word whose entry is already valid         not logged; the entry keeps the
                                            first word
An error injected with ECC_INJECT           logged like any other: row and
                                            slice of the injection, syndrome
                                            the column of ``bit_a`` (XOR the
                                            column of ``bit_b`` when
                                            ``double``); a check bit r has the
                                            column with only bit r set
ECC_INJECT inverting one bit only           logged as corrected: a double
                                            injection with one bit number
                                            above 71, or with ``bit_b`` equal
                                            to ``bit_a``
ECC_INJECT that inverts nothing             nothing logged: both bit numbers
                                            above 71, a slice at or above S,
                                            or a row at or above L
Clearing write and a logged word in one     cannot meet: words are logged only
cycle                                       while a segment runs, when
                                            register writes are refused
                                            (section 8.5). A
                                            clearing write refused there
                                            leaves the log as it is and adds to
                                            REFUSED_COUNT. Were a write
                                            performed at the edge that logs a
                                            word, the entry would hold that
                                            word (clear first, then log).
Fetch of ECC_LOG while window N runs        performed at once (section 8.5);
                                            each entry reads whole or empty,
                                            valid with all fields of one word
                                            or 0
``rst_n`` alone during window N             the log is cleared at edge 3 with
                                            the other registers (section 7.1);
                                            a word logged at edge 1 or 2 is
                                            cleared too, and the abandoned
                                            segment logs nothing more
``ring_rst_n`` alone during window N        no effect on the log; the segment
                                            goes on and logs as before; a
                                            fetch accepted after the ring
                                            stop's reset returns the entries
First ring request after ``rst_n``          a fetch accepted from ``ring_clk``
                                            edge 4 on (section 7.2) returns
                                            both entries empty; a write
                                            accepted then clears an empty log
First ring request after ``ring_rst_n``     a fetch returns the entries held
                                            through the reset; a write clears
                                            them
==========================================  ===================================

7 Resets
========

7.1 Each reset alone
--------------------

Each reset is asserted asynchronously. The ports listed below are gated at
once, while the registers behind them are cleared by a copy of the reset
that is synchronised to the clock in both directions. Edges are counted on
the clock of the logic concerned. After a reset falls, edge 1 is the first
edge that follows. After a release, edge 1 is the first edge at which the
reset is sampled high. A pulse shorter than a clock period clears the
registers as a long one does.

========================  ==================================================
Reset                     Effect
========================  ==================================================
``rst_n`` alone           Abandons a running segment without a report.
                          ``chain_se``, ``cg_en``, ``hs_req_ready``,
                          ``hs_quiesce_valid`` and ``hs_done_valid`` are 0
                          from the moment ``rst_n`` falls, even with ``clk``
                          stopped, until ``hs_req_ready`` rises (section 7.2).
                          Registers and the control word copy are cleared at
                          edge 3, so no segment is armed, and ``chain_si`` and
                          ``hs_done_status`` are 0 from then on. At edges 1
                          and 2 the logic runs on unseen at the gated ports,
                          so a ring request already taken from the crossing
                          is completed. The SRAM contents stay. The ring stop
                          goes on forwarding. The core's chains hold test
                          data, so the integration resets the core with the
                          block.
``ring_rst_n`` alone      Clears the ring stop at ``ring_clk`` edge 3.
                          ``ring_out_valid`` and ``ring_out_data`` are 0 from
                          the moment ``ring_rst_n`` falls until edge 5 after
                          the release, and flits that arrive are lost. A
                          running segment goes on. The ring need not be reset
                          with the stop. A packet in flight is cut (section
                          8.1), and the stop takes up traffic again at the
                          next packet boundary (section 7.2).
Either                    Resets both halves of the ring crossing (section
                          8.5).
========================  ==================================================

No port accepts a transfer while the logic behind it is in reset.

7.2 First cycles after a reset
------------------------------

The first accesses after a release have the outcomes below.

=================================  ==============================================
Access                             Outcome
=================================  ==============================================
``hs_req`` after ``rst_n``         ``hs_req_ready`` is 1 after edge 5. A request
                                   held through the release transfers at edge 6.
Flit after ``ring_rst_n``          Flits sampled at edges 1 to 4 are lost. From
                                   edge 5 on, valid flits are ignored (empty
                                   cycles on ``ring_out``, nothing decoded or
                                   counted) until ``ring_in_valid`` has been
                                   sampled low at edge 4 or later. The next
                                   valid flit is taken as a header. With
                                   ``ring_in_valid`` low at edge 4, that is
                                   the flit sampled at edge 5.
Ring request after ``rst_n``       With ``ring_rst_n`` high, edges counted on
                                   ``ring_clk``: a write or fetch whose last
                                   flit is sampled at edge 3 or earlier is
                                   dropped and counted in the ring drop count.
                                   From edge 4 on it is accepted.
=================================  ==============================================

8 Register ring
===============

8.1 Flits and forwarding
------------------------

The ring carries one 16-bit flit per ``ring_clk`` cycle and has no
back-pressure. The stop takes a flit on every edge at which ``ring_in_valid``
is high. A flit sampled at edge n is driven on ``ring_out`` after edge n + 1,
changed as below or replaced by an empty cycle (``ring_out_valid`` = 0). The
stop never adds a flit of its own.

The ring has no framing signal, so a stop finds each header by counting
flits from the last low cycle. Every ring master must therefore keep
``ring_in_valid`` high through all the flits of a packet and leave it low for
at least one cycle after every packet. A stop passes these low cycles on, and
a consumed packet leaves only empty cycles, so the rule holds on every
segment of the ring.

A cycle with ``ring_in_valid`` low inside a packet ends that packet. Its
remaining flits are never sent on, and a write or fetch addressed to this
stop (hop = 0) that is cut short is dropped and counted in the ring drop
count. The next flit is then taken as a header.
A flit that directly follows a complete packet is also taken as a header, but
only a low cycle frames the stop again after its reset (section 7.2). A
packet that a reset of this stop cuts reaches the later stops as a packet cut
by a low cycle.

8.2 Header and packets
----------------------

The first flit of a packet is its header.

=======  ============  =========================================================
Bits     Field         Meaning
=======  ============  =========================================================
15:12    hop           stops still to pass; 0 at the addressed stop
11:10    type          00 write, 01 fetch, 10 poll, 11 reserved
9        served        set by the stop that answered a poll
8        not_ready     set with served when the response was not ready
7:0      aux           carried unchanged; on a served poll, the ring drop count
=======  ============  =========================================================

The packet length follows from the type.

========  ======  ==============================================================
Type      Flits   Contents after the header
========  ======  ==============================================================
write     10      address flit, then data flits 0 to 7 (flit k is row bits
                  [16k+15:16k])
fetch     2       address flit
poll      9       data flits 0 to 7
reserved  1       none
========  ======  ==============================================================

The address flit is ``{7'b0, space, index[7:0]}``: space 0 is a
configuration SRAM row, space 1 a register (section 6). Bits 15 to 9 are
ignored.

8.3 Forwarding rules
--------------------

The stop treats each packet by its header.

=================================  ============================================
Header on arrival                  Action
=================================  ============================================
hop != 0                           forwarded, hop decreased by 1, other flits
                                   unchanged
hop = 0, served = 1                forwarded unchanged
hop = 0, served = 0, write         consumed (empty cycles on ``ring_out``),
                                   request performed
hop = 0, served = 0, fetch         consumed, request performed
hop = 0, served = 0, poll          forwarded with served = 1, answered in place
hop = 0, served = 0, reserved      consumed, no effect
=================================  ============================================

8.4 Reads
---------

A read is split in two. A fetch copies the addressed row or register through
the crossing into the stop's response buffer. A later poll is answered in
place. If the last fetch addressed to the stop was accepted and every fetch
accepted so far has completed, the stop sets served, clears not_ready, writes
the ring drop count into aux and replaces the eight data flits with the
buffer, flit k carrying bits [16k+15:16k]. Otherwise it sets served and
not_ready, writes aux, and forwards the data flits unchanged.
The buffer keeps the response of the latest completed fetch, so polls may be
repeated. A fetch that is dropped, because the queue was full, the crossing
was in reset or a low cycle cut it short, leaves polls not-ready until a
later fetch is accepted and completes. The last accepted fetch therefore
owns the buffer, and a ready answer never carries a row that software did
not fetch last. A poll whose header is sampled at ``ring_clk`` edge 3 or
later after a crossing reset falls finds no response, and polls are answered
not-ready until a fetch completes.

While ``clk`` runs and no segment runs, a fetch has completed for a poll
whose header is sampled 8 or more ``ring_clk`` edges after the edge that
sampled the fetch's last flit. During a segment a fetch of an SRAM row
waits for the configuration SRAM's port and may take longer.

8.5 Crossing and conflicts
--------------------------

Writes and fetches addressed to the stop enter a two-entry queue in the
crossing and are performed on the ``clk`` side in arrival order, so a fetch
after a write to the same row returns the written data. A request enters the
queue at the ``ring_clk`` edge after the one that samples its last flit, so
``ring_clk`` must run one more edge after a packet before it stops. Its entry
is then held until the ``clk`` side has performed it and the release has
crossed back. While ``clk`` runs at its functional period (0.909 ns, or up to
1% longer), a request whose last flit is sampled 2 ``ring_clk`` edges after
the edge that sampled the earlier request's last flit still finds the entry
held, and one sampled 3 or more edges after it finds the entry free. This hold
of 2 edges was measured at 16 phases of ``clk`` to ``ring_clk`` over a ``clk``
period in the testbench run ``ring_traffic``, and was the same at every phase.
A request that finds both entries held, or arrives while the crossing is in
reset, is dropped and counted in the ring drop count.

Requests are never dropped while ``clk`` runs at its functional period and no
segment runs. The shortest request, a fetch, takes 2 flits, so last flits are
always 2 or more ``ring_clk`` edges apart, and every third request ends 4 or
more edges after the first and finds that entry released. This holds with or
without the low cycle of section 8.1 between packets. During a segment a
fetch of a row holds its entry until the SRAM port is free, and with ``clk``
stopped no entry is released, so requests can then be dropped at any spacing.

The ring drop count is 8 bits, saturating, held in the ring stop and cleared
only by ``ring_rst_n``. It is returned in the aux field of every served poll.
A poll's aux includes every drop whose last flit, or the low cycle that cut
it, was sampled before the poll's header. Requests counted at an ``rst_n``
reset are included from a header sampled at ``ring_clk`` edge 3 after the
fall.

When either reset asserts, both halves of the crossing are reset. A request in
the queue at that moment is either performed exactly once or not at all, never
twice. The side that stays out of reset counts the requests that it cannot
confirm as performed:

* ``rst_n`` alone: the ring stop adds to the ring drop count every request
  whose release had not come back two ``ring_clk`` edges before the reset acts
  on the ring half. Some of them may have been performed, so software reads
  such rows back.
* ``ring_rst_n`` alone: the ``clk`` side adds to XING_DROP_COUNT every request
  that it had seen and not performed. A request that the ``clk`` side had not
  yet seen is lost with the ring stop's state, like every flit on the ring at
  that moment, and is not counted.

The ``clk`` half of the crossing is released only after the ring half, so a
short ``rst_n`` pulse cannot make the ``clk`` side read stale queue
pointers.

These outcomes hold with ``clk`` stopped through the reset as well. A request
that the ``clk`` side had already loaded can be performed in the first two
``clk`` edges after the restart, and is then not counted. Requests accepted by
the ring half after the reset are performed once each, in arrival order,
once ``clk`` runs.

Requests that meet on one resource have the outcomes below.

=============================================  ================================
Case                                           Outcome
=============================================  ================================
Write (row or register) while a segment runs,  refused, not performed,
from T0 + 1 to the report transfer edge D      REFUSED_COUNT increased, and
                                               load_refused set by a segment
                                               row or row 160 (section 5.2)
Write performed at the edge T0                 performed. A write that clears
                                               armed makes the request not
                                               armed. Of row 160 with armed =
                                               1, the old flag and copy
                                               decide. Other writes are seen
                                               by the segment.
Fetch of a row while a segment runs            performed when the segment
                                               leaves the SRAM port free
Fetch of a register while a segment runs       performed at once, live value
Poll before its fetch completes                answered not-ready
Fetch of a row right after a write of it       performed in arrival order,
                                               returns the written data
Second fetch before the first is polled        buffer holds the later
                                               response; polls are not-ready
                                               until both complete
Fetch dropped (queue full, crossing in reset   not performed, counted in the
or cut short by a low cycle)                   ring drop count; polls are
                                               not-ready until a later fetch
                                               is accepted and completes
Save writes and restore reads on a store SRAM  separated by the restore gap
                                               (section 3.4)
=============================================  ================================

9 Verification core model
=========================

The testbench and the reference model use one core model, so that expected
signatures can be computed ahead of a run. It has 64·S chains of L flops
``q[c][j]``, with j = 0 at the scan-in end and j = L - 1 driving
``chain_so[c]``. Chain c is in clock-gate domain c mod 3. At a ``clk`` edge,
every chain whose domain has ``cg_en`` = 1 before the edge changes:

* with ``chain_se`` = 1 it shifts: ``q[c][0]`` takes ``chain_si[c]`` and
  ``q[c][j]`` takes ``q[c][j-1]``;
* with ``chain_se`` = 0 it captures:
  ``q[c][j]`` takes ``q[c][j] ^ q[c+1][j] ^ (q[c][j+1] & q[c+2][j+3])``,
  indices of c modulo 64·S and of j modulo L, all read before the edge.

Chains of other domains hold. A planted fault holds the capture value of one
flop at 0. An unknown chain drives ``chain_so`` with values unrelated to its
flops during windows 1 to N, and must be masked.
