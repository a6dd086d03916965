=========================================
RDEC Soft-Input Raptor Decoder
=========================================

-----------------------------------------
Interface Specification
-----------------------------------------

1. Ports
========

RDEC has an AXI4-Stream slave for channel LLRs, an AXI4-Stream master for the
decoded bits and an AXI4-Lite slave for configuration. Each interface has its
own prefix, clock and die edge. The two AXI4-Stream ports run on core_clk and
the AXI4-Lite port on cfg_clk. All signals are active high except the resets.

The clock, reset and test ports are listed below.

==========  =====  =====  ===========================================
Port        Dir    Width  Description
==========  =====  =====  ===========================================
core_clk    in     1      decoder clock, 1.0 or 1.1 GHz (grade)
cfg_clk     in     1      configuration clock, core_clk / 2
core_rst_n  in     1      core_clk domain reset, active low
cfg_rst_n   in     1      cfg_clk domain reset, active low
test_mode   in     1      1 in the capture and shift modes
scan_en     in     1      scan shift enable
scan_in     in     16     scan chain inputs, chains 0 to 14 on
                          core_clk and chain 15 on cfg_clk
scan_out    out    16     scan chain outputs (0 in the RTL, driven by
                          the chains stitched after placement)
==========  =====  =====  ===========================================

The LLR input ports (core_clk, west edge) are listed below.

=============  =====  =====  ============================================
Port           Dir    Width  Description
=============  =====  =====  ============================================
s_llr_tdata    in     128    header or 21 LLRs (section 2)
s_llr_tvalid   in     1      beat valid
s_llr_tlast    in     1      last beat of the frame
s_llr_tready   out    1      beat accepted when tvalid and tready are high
=============  =====  =====  ============================================

The decoded output ports (core_clk, east edge) are listed below.

=============  =====  =====  ============================================
Port           Dir    Width  Description
=============  =====  =====  ============================================
m_dec_tdata    out    64     64 decoded bits or the status word
m_dec_tvalid   out    1      beat valid
m_dec_tlast    out    1      1 on the status beat, which ends every frame
m_dec_tuser    out    1      1 on the status beat
m_dec_tready   in     1      sink ready
=============  =====  =====  ============================================

The AXI4-Lite ports (cfg_clk, north edge) are listed below. There are no prot
signals.

==============  =====  =====  ======================================
Port            Dir    Width  Description
==============  =====  =====  ======================================
s_cfg_awaddr    in     12     write byte address
s_cfg_awvalid   in     1      write address valid
s_cfg_awready   out    1      write address ready
s_cfg_wdata     in     32     write data
s_cfg_wstrb     in     4      write byte strobes
s_cfg_wvalid    in     1      write data valid
s_cfg_wready    out    1      write data ready
s_cfg_bresp     out    2      write response, always OKAY (00)
s_cfg_bvalid    out    1      write response valid
s_cfg_bready    in     1      write response ready
s_cfg_araddr    in     12     read byte address
s_cfg_arvalid   in     1      read address valid
s_cfg_arready   out    1      read address ready
s_cfg_rdata     out    32     read data
s_cfg_rresp     out    2      read response, always OKAY (00)
s_cfg_rvalid    out    1      read data valid
s_cfg_rready    in     1      read data ready
==============  =====  =====  ======================================

2. LLR input stream
===================

2.1 Frame
---------

An input frame is one header beat followed by ceil(n_lt / 21) LLR beats, with
s_llr_tlast set on the last LLR beat and on no other beat. A frame at rate 0.35
(n_lt = 4,937) has 236 LLR beats, and one at rate 0.8 (n_lt = 2,160) has 103.

2.2 Header beat
---------------

The header beat carries the fields below. Bits not listed are ignored.

===========  ======  ==========================================================
Bits         Field   Description
===========  ======  ==========================================================
127:126      marker  01 marks a header. Any other value is not a header.
12:0         n_lt    LT checks in the frame, 2,160 to 4,937
47:16        seed    LFSR seed of the frame, nonzero
55:48        tag     frame tag, returned in the status beat
===========  ======  ==========================================================

2.3 LLR beats
-------------

LLR beat j carries LLRs 21j to 21j + 20, LLR 21j + p in bits 6p + 5 to 6p, as
6-bit two's complement (-32 is taken as -31). Bits 127:126 should be 00. While
a frame loads they are not examined and are stored as 0, so an LLR beat with
the header marker is loaded as an LLR beat. LLRs of the last beat beyond
check n_lt - 1 are ignored.

2.4 Acceptance
--------------

The input unit is in one of four states, and s_llr_tready follows it as listed
below. The value holds from the cycle after the edge at which the state is
entered.

=========  =====================================  =================================
State      s_llr_tready                           Beats
=========  =====================================  =================================
IDLE       1 while CTRL.enable is 1 and the core  a header-marked beat is taken as
           is idle, else 0                        a header, any other is dropped
HEADER     0                                      none
LOAD       1                                      LLR beats, written to the LLR
                                                  memory
DISCARD    1, whatever CTRL.enable is             a header-marked beat is taken as
                                                  a header, any other is dropped
=========  =====================================  =================================

In IDLE, s_llr_tready follows a write of CTRL.enable from the second core_clk
edge after the write is done, so a header beat taken at the first edge waits
in HEADER. After a status beat, the next header can transfer at the fourth
edge.

A header beat taken in IDLE or DISCARD moves the unit to HEADER. The header is
checked and accepted once CTRL.enable is 1 and the core is idle. Acceptance
takes the configuration copy (section 5.4) and starts LOAD, or ends the frame
with an error (section 4). A header beat received while discarding with
CTRL.enable at 0 waits in HEADER until the enable bit is set, and no header is
ever accepted while the bit is 0. With the enable bit set and the core idle,
s_llr_tready is low for the two cycles after the header beat, and the first
LLR beat can transfer at the third edge after it.

A dropped beat is counted in DISCARDED. Header beats and LLR beats of a frame
are never counted there.

3. Decoded output stream
========================

3.1 Data beats
--------------

A decoded frame is 27 data beats and one status beat. Data beat j carries
decoded bits 64j to 64j + 63, bit k in m_dec_tdata[k mod 64] of beat k div 64.
A decoded bit is 1 when its posterior is negative. Data beats have
m_dec_tuser and m_dec_tlast at 0.

3.2 Status beat
---------------

The status beat has m_dec_tuser and m_dec_tlast at 1 and ends every frame. Its
fields are listed below. Bits not listed are 0.

=======  ===============  =====================================================
Bits     Field            Description
=======  ===============  =====================================================
5:0      iterations       iterations run, 1 to 63. 0 for a frame with an error.
8        converged        the last iteration held the stop rule. 0 for a frame
                          with an error.
23:16    tag              tag of the header. 0 in the abort beat.
27:24    error            error code (section 3.3)
44:32    n_lt             n_lt of the header as received. 0 in the abort beat.
63:48    stalls           cycles held by the LLR window over all iterations,
                          saturating at 65,535. 0 for a frame with an error.
=======  ===============  =====================================================

3.3 Error codes
---------------

The error codes are listed below. A frame that ends in an error sends its
status beat only, without data beats.

=====  ==============  ========================================================
Code   Name            Case and outcome
=====  ==============  ========================================================
0      none            decoded frame, 27 data beats and the status beat
1      header          n_lt below 2,160 or above 4,937, or a seed of 0. The
                       rest of the frame is discarded.
2      tlast early     s_llr_tlast on a valid header or on an LLR beat before
                       the expected last. The frame ends at that beat.
3      tlast late      the expected last LLR beat without s_llr_tlast. The rest
                       of the frame is discarded.
4      capacity        n_lt needs more than 36 LT block rows with this table
                       and seed. Found during the first iteration, after the
                       load, and decoding is abandoned.
5      abort           sent once after every core_rst_n reset, before any
                       other beat, with every other field 0. An abort beat
                       that has not transferred by A2 of another core reset
                       is dropped, so one abort beat follows the last reset.
=====  ==============  ========================================================

Codes 1 to 4 come only in the status beat of a frame, and code 5 only in the
abort beat.

An invalid header that carries s_llr_tlast is reported as error 1, and nothing
is discarded after it.

3.4 Beat rate
-------------

m_dec_tvalid is low in the cycle after every transfer, so the port carries at
most one beat every two cycles. The output phase of a decoded frame takes about
230 cycles with the sink always ready. tdata, tuser and tlast hold while tvalid
is high and the beat has not transferred.

4. Frame handling
=================

4.1 Sequence
------------

The core handles one frame at a time. After a header is accepted it loads the
LLR beats, decodes, and sends the output frame. s_llr_tready stays low from the
end of the load until the status beat of the frame has transferred and the core
is idle again, so frames never overlap. Every frame that reaches header
acceptance or a header error produces exactly one status beat, unless a
core_rst_n reset cuts it short, and the status beats leave in the order of the
frames.

4.2 Discard rule
----------------

After an error 1 or 3, and after every core_rst_n reset, the input unit
discards. It accepts and drops every beat up to and including the next beat
with s_llr_tlast. A beat with the header marker ends discarding and is taken as
a header, with or without s_llr_tlast. While no frame is open (IDLE), a beat
without the header marker is dropped as well. Every dropped beat is counted in
DISCARDED.

After an error 2 the frame has already ended at its tlast beat, so nothing is
discarded. The LLR beats that a frame with error 2 or 3 has loaded are never
used.

5. Configuration interface
==========================

5.1 Protocol
------------

The slave takes one write and one read at a time. s_cfg_awready and
s_cfg_wready are high while that channel holds no beat and no write response is
waiting, so an address or data beat can transfer in the cycle its valid rises.
AW and W may come in either order or together. The write is done at the cfg_clk
edge after both are held, and s_cfg_bvalid rises from that edge. No new AW or W
beat is taken until the response has transferred. s_cfg_arready is high while
no read is held or waiting. The register is read at the edge after the AR
transfer, and s_cfg_rvalid rises from that edge with the data. No new AR beat is
taken until the R beat has transferred. Writes and reads proceed independently
of each other.

Every response is OKAY. Address bits 1:0 are ignored. A byte lane with its
strobe at 0 is not written, and the fields below sit in byte lanes 0 and 1
only. Reads of unmapped addresses return 0, and writes to unmapped addresses or
read-only registers are ignored.

5.2 Register map
----------------

The registers are listed below. Unlisted bits read as 0 and ignore writes.

================  =====================  ======  ==========================================
Address           Register               Access  Fields (reset value)
================  =====================  ======  ==========================================
0x000             CTRL                   RW      [0] enable (0), [1] early_stop (1)
0x004             ITER_LIMIT             RW      [5:0] limit (20)
0x008             OFFSET                 RW      [3:0] beta_lt (1), [11:8] beta_pre (1)
0x00C             STATUS                 RO      [0] busy, [1] core_in_reset
0x010             FRAMES                 RO      [31:0] status beats sent (0)
0x014             ERRORS                 RO      [31:0] status beats with codes 1 to 4 (0)
0x018             DISCARDED              RO      [31:0] input beats dropped (0)
0x01C             ID                     RO      [31:0] 0x52444543
0x020             REVISION               RO      [15:8] major (1), [7:0] minor (2)
0x100 + 4e        PARTITION[e],          RW      [3:0] boundary mask
                  e = 0 to 63                    (DEFAULT_PARTITION[e])
================  =====================  ======  ==========================================

5.3 Fields
----------

CTRL.enable allows the core to accept headers. The core reads it in every
cycle, and it is cleared by cfg_rst_n. CTRL.early_stop stops decoding after
the first iteration that holds the stop rule.

ITER_LIMIT.limit is the largest number of iterations a frame runs. A value of 0
is taken as 1.

OFFSET.beta_lt and OFFSET.beta_pre are the offsets subtracted in LT and precode
check updates.

STATUS.busy is 1 from the acceptance of a header, or from a header error, until
the frame's status beat has transferred. STATUS.core_in_reset is 1 while the
core_clk domain is in reset.

FRAMES counts status beats transferred on the output stream, the abort beats
included. ERRORS counts those among them with error codes 1 to 4, so the abort
beat that follows a core_rst_n reset is not counted as an error. DISCARDED
counts dropped input beats. The three counters wrap at 2^32, are cleared only
by cfg_rst_n, and keep their values through a core_rst_n reset. An event is
counted within two cfg_clk cycles of its transfer, and events during a
cfg_rst_n reset are not counted. STATUS follows its events within the same
window.

REVISION reads 0x0000_0102 from release 1.2 on. The value names the
revision of the function (register map and counting rules), not the layout
or the speed grade, so releases 2.0 and 2.1 read 0x0000_0102 as well, at
either grade. Releases 1.0 and 1.1 have no register
at 0x020 and read 0 there, and they count the abort beat in ERRORS as well.
Software that needs to tell the two counting rules apart reads REVISION
once, and takes a nonzero value as the rule above.

PARTITION[e].mask is entry e of the partition table, with the boundary mask
defined in the Specification, section 2.6. The reset values are the default
table.

5.4 Configuration copy
----------------------

When the core accepts a header it copies CTRL.early_stop, ITER_LIMIT, OFFSET
and the whole partition table. A frame decodes with its copy only, so a write
during a frame takes effect from the next accepted header. The copy is taken
one core_clk cycle after the decision to accept, and the decision needs
CTRL.enable at 1 in that cycle. With the enable set and the core idle, the
decision falls at the second core_clk edge after the header beat (later while
the header waits), and a write done at or before that edge is in the copy.

6. Requests that meet
=====================

Where two requests can meet on one register, port or resource, the outcome is
fixed as listed below, or the order is stated to be free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - AXI4-Lite write during decoding
     - The register changes at once and the frame in progress keeps its copy.
       CTRL.enable acts on the next acceptance only.
   * - Read and write of one register, with the AR transfer at the same edge
       as the later of the AW and W transfers
     - The read returns the value before the write. A read whose AR transfers
       one edge later returns the new value.
   * - AW and W order
     - Free. Either may come first or both together, and the write is done at
       the edge after the later one.
   * - Write and read on their own channels at the same time
     - Independent. Neither waits for the other.
   * - Table rewrite
     - Software writes CTRL.enable = 0 and waits for the write response. A
       header can still be accepted up to the edge at which that write is done,
       and it copies the table before any later write. After the response no
       header is accepted, so PARTITION and the other registers can be
       rewritten. Setting CTRL.enable = 1 lets the next header copy the new
       table. A frame in progress is never affected.
   * - Header beat while CTRL.enable is 0
     - In IDLE the beat is not taken (s_llr_tready is 0). While discarding the
       beat is taken and waits in HEADER until the bit is set, and it is then
       accepted with the configuration of that moment.
   * - Header during a frame
     - Not possible. s_llr_tready is 0 from the end of the load until the core
       is idle again.
   * - cfg_rst_n during decoding
     - The frame in progress finishes with its copy and sends its status beat.
       CTRL.enable is 0 after the reset, so no further header is accepted until
       software sets it.
   * - core_rst_n during a load, decode or output
     - The frame is abandoned without its status beat. Data beats already sent
       are followed by the abort beat (error 5) when the reset ends, and the
       sink must drop the unfinished frame. Beats of the cut input frame that
       arrive after the reset are discarded up to their tlast.
   * - Counter read and a counted event in the same few cycles
     - Order free. The read returns the count with or without that event, and
       a read two cfg_clk cycles later includes it.
   * - Error frames
     - The status beat of an error frame takes the place of the whole output
       frame, in frame order, and counts in FRAMES and ERRORS.
   * - Abort beat and a frame with an error in the next few cycles
     - The abort beat counts in FRAMES only. The status beat of the next
       frame counts in FRAMES, and in ERRORS when its code is 1 to 4, however
       soon it follows the abort beat.
   * - Abort beat transferring while cfg_rst_n is asserted, or as it ends
     - Not counted when it transfers at a core_clk edge before R2 of
       cfg_rst_n, also after the port has risen again, as no event during a
       cfg_rst_n reset is counted (section 5.3). One that transfers at the
       core_clk edge that coincides with R2, or later, counts in FRAMES.
   * - Read of REVISION, ERRORS or FRAMES just after a reset
     - After cfg_rst_n the first AR can transfer at R3. That read returns
       0x0000_0102 from REVISION, and 0 from ERRORS and FRAMES unless an
       event has been counted from R2 on. A core_rst_n reset alone leaves the
       s_cfg_* port open, so a read at any cfg_clk edge during or after it
       returns the counters as they were kept. The abort beat then counts in
       FRAMES as any event does (order free for two cfg_clk cycles, as in the
       row above), never in ERRORS, and REVISION is unchanged.

7. Resets
=========

7.1 Assertion and release
-------------------------

Both resets act through two-flop synchronizers on assertion and on release.
For a reset port and the rising edges of its own clock, let A1 be the first edge
at which the port is sampled low and R1 the first edge at which it is sampled
high again. The outcome at the ports of that domain is as follows.

* Transfers at A1 and A2 complete as in normal operation. Whatever they would
  cause after A2 falls under the reset (a write whose commit or response would
  come after A2 is dropped, for example).
* From just after A2 every ready and valid output of the domain is low, so no
  transfer completes at A3, the first edge at which the logic takes its reset
  values, or at any edge while the reset lasts.
* Outputs may rise just after R2. The first transfer that can complete is at
  R3.

A reset must be held low for at least two cycles of its clock. In test_mode the
synchronizers are bypassed and the ports act directly.

7.2 Each reset alone
--------------------

The outcome of each reset alone is listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - core_rst_n alone
     - cfg_rst_n alone
   * - Frame in progress
     - abandoned, without data or status beats after A2
     - finishes with its own configuration copy
   * - s_llr_* ports
     - tready low until R2. The unit then discards (section 4.2) with tready
       high, and the first beat can transfer at R3.
     - unaffected, except that no header is accepted while CTRL.enable is 0,
       which the core sees from just after A2
   * - m_dec_* ports
     - tvalid low until R2. The abort beat is valid from just after R3 and can
       transfer at R4, ahead of any other beat.
     - unaffected
   * - s_cfg_* ports
     - unaffected. STATUS.core_in_reset reads 1 during the reset.
     - every ready and valid output low until R2. A write or read in progress
       is dropped without a response. The first AW, W or AR can transfer at R3.
   * - Configuration registers and table
     - kept
     - return to their reset values, CTRL.enable = 0
   * - FRAMES, ERRORS, DISCARDED
     - kept. The abort beat is counted in FRAMES when it transfers, and not
       in ERRORS.
     - cleared, and events during the reset are not counted

When both resets are asserted together, each domain acts as in its own
column. The counters are cleared, and the abort beat that follows the core
reset counts in FRAMES only if it transfers at R2 of cfg_rst_n or later.
REVISION and ID are constants and read the same before and after either
reset.

A master on the AXI4-Lite port must treat a write or read left without a
response by cfg_rst_n as lost, since the slave does not remember it.

8. Backpressure
===============

Either side of each port may stall in any phase. The outcome is listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stall
     - Outcome
   * - s_llr_tvalid low during a load
     - The load waits, with no time limit. Decoding starts after the tlast beat.
   * - s_llr_tvalid low in IDLE or while discarding
     - Nothing happens.
   * - Source holding a beat while s_llr_tready is low (header check,
       decoding, output)
     - The beat waits, and the source must hold it.
   * - m_dec_tready low during the output phase
     - The current beat holds. The posterior reads for the next beats stop when
       the beat buffer is full, and the core stays in the output phase. The input
       stays closed.
   * - m_dec_tready low with no beat valid
     - Nothing happens.
   * - m_dec_tready low on the abort beat
     - The abort beat holds. The core may load and decode a new frame
       meanwhile, and its beats follow the abort beat.
   * - s_cfg_bready low
     - s_cfg_bvalid holds, and no new AW or W beat is taken.
   * - s_cfg_rready low
     - s_cfg_rvalid and s_cfg_rdata hold, and no new AR beat is taken.
