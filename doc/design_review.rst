=========================================
RDEC Soft-Input Raptor Decoder
=========================================

-----------------------------------------
Design Review
-----------------------------------------

1. Findings
===========

The design was reviewed before implementation by working concrete cases through
it (areas and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards), and each fault was accepted only with its failing case. Findings
DR-1 to DR-9 come from the first review, DR-10 to DR-12 from a second
review of the design as revised after the first, and DR-13 to DR-19 from a
review of the spare-cell plan of release 1.1 (Specification, section 11.7)
against a build of its flow to global route. DR-20 comes from a review of the
Interface specification after release 1.1 and is the reason for the RTL change
of release 1.2, and DR-21 on from a review of that change, its specification
and its change list for the metal-only ECO. That review also proved, by SAT
on the D-pin functions, that release 1.1's netlist with the change list
applied gives the three changed registers of release 1.2's synthesized
netlist, and traced the reset and counter cases of the Interface
specification, section 6, on the RTL. The findings are listed below
with the fix now in the design and the testbench run or flow run that covers
each. Testbench runs are named by their ``+test=`` argument, and flow runs by
their name in the run table (RDEC runs, section 1). A finding marked pending
has no run that covers it yet.

.. list-table::
   :header-rows: 1
   :widths: 7 9 30 32 22

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - high
     - With a table of five-way splits at n_lt = 4,937, the 11 LT block rows
       (132 groups) receive at most 2,772 of the 4,937 LLRs from the
       single-port LLR memory at 21 a cycle, so the window runs dry and the
       result differs from the model.
     - The window counter holds LT issue in pairs of cycles until the next
       group's LLRs are present (Specification, section 6.4). The table means
       for which the 400-cycle iteration holds, 2.1 to 4.0, are stated in
       section 8.3.
     - ``window_five`` and ``window_three``, bit-exact against the model, with
       the stall count printed
   * - DR-2
     - high
     - After cfg_rst_n alone, or between two writes of a table rewrite, a
       header is accepted and copies a default or half-written table, so the
       frame decodes against the wrong code. At power-up a header could be
       accepted while the configuration is still in reset.
     - CTRL.enable, cleared by cfg_rst_n, must be 1 before any header is
       accepted, and software clears it to rewrite the table (Integration
       notes, section 4.2).
     - ``cfg_reset``, ``table_rewrite``
   * - DR-3
     - high
     - A reset asserted just before an edge reaches the logic while a
       registered ready is still high, so a handshake completes at the edge at
       which the logic takes its reset values, and the beat or write is lost
       with no response.
     - Both resets are synchronized on assertion and release, and every ready
       and valid output is gated by its domain's synchronized reset
       (Interface specification, section 7.1).
     - ``reset_edge``, ``core_reset``, ``cfg_reset``
   * - DR-4
     - medium
     - A one-cycle core_clk pulse on a core edge between two cfg_clk edges is
       never sampled, so the frame counter counts every frame or none
       depending on the parity of the frame start, while timing and the
       crossing check both pass.
     - Events from core_clk to cfg_clk are toggles held for at least two core
       cycles, or a 2-bit count that moves by at most two between cfg_clk
       edges. Signals from cfg_clk to core_clk are levels.
     - ``event_parity``
   * - DR-5
     - medium
     - With six rows a cycle, group 0 takes rows 0, 16 and 32 and not 0, 12
       and 24, so the check and draw order change and the decoder runs a
       different code from the model, with a capacity of only 26 LT block
       rows.
     - None needed. The code order is defined at eight rows a cycle, and only
       ROWS = 8 is built.
     - none, since six rows a cycle is not built
   * - DR-6
     - medium
     - A weight-2 parity circulant with both shifts of one residue mod 12 makes
       one precode group read and write one posterior word twice, so one row's
       update is lost in every group.
     - Weight-1 circulants only, a block-triangular parity part, and a residue
       step of 1 to 6 on the block columns shared by the precode rows. The
       model proves the exact schedule hazard-free for every N_R, and a
       sequencer assertion checks it in simulation.
     - the model's static schedule check, and every testbench run through the
       posterior latency record and the assertion
   * - DR-7
     - medium
     - An outline of 207 x 138 um is at 53.2% before the hold buffers at the
       1,026 driven macro inputs, the shift hold buffers, the taps, the clock
       tree and routing growth, which bring it to 56 to 60%.
     - The outline is sized by rule for the routed design from the
       synthesized netlist (Specification, section 11.1).
     - P1: the rule on 8,928 um2 of synthesized logic gives 244.62 x
       163.08 um (aspect 1.500), and placement fills 47%. C1: 49% after the
       clock tree and hold repair. R1: 48.7% routed, 68,955 placed cells. The
       rule's growth factor was then measured on R1 (0.97), and R2 routed at
       54.4% in 231.66 x 154.44 um (closed).
   * - DR-8
     - medium
     - The stock clock tree reaches up to 480 ps of insertion at this size,
       over the 350 ps limit, and nothing balances the small cfg_clk tree
       against core_clk, so hold on the 2:1 crossing paths rests on chance.
     - A planned tree with the M5 wire RC given to the builder, a BUFx16f
       root and port buffers, one level of clock gates, clock nets on M4 to
       M6 with double spacing on the trunk nets, and the cfg_clk tree padded
       to the core_clk mean arrival (Specification, section 11.4).
     - C1, the project's clock check on the tree database. Insertion and
       skew of core_clk are 312.7 and 40.7 ps at SS, 243.6 and 36.3 ps at TT,
       and 204.7 and 34.1 ps at FF. Those of cfg_clk are 300.2 and 10.1 ps,
       224.6 and 10.8 ps, and 181.6 and 11.3 ps. The cfg_clk mean arrival is
       within 8.5 ps of that of core_clk. R1, routed and extracted: core_clk
       289.6 and 38.5 ps at SS, 191.8 and 33.9 ps at FF; cfg_clk 294.7 and
       12.4 ps, and 182.8 and 17.4 ps; the sign-off clocks check passes.
       R3 read 76.5 ps of core_clk skew at SS after the tree stage, because
       the builder moved branch points off the macros to their far edges. R4
       builds the tree without those moves: core_clk 284.8 and 38.2 ps at SS,
       225.0 and 32.9 ps at TT, and 192.2 and 32.8 ps at FF, routed.
   * - DR-9
     - medium
     - A 64x64 bank draws 3 mW on 234 um2, and with M7 straps 20 um or more
       apart its static drop reaches 12 to 15 mV of the 21 mV limit, leaving
       nothing for the logic around it.
     - An M7 VDD and VSS pair centred over every bank, pairs at most 20 um
       apart, and M5 straps across every bank (5.4 um until R2, 2.7 um of the
       banks' own since R3), for an estimated
       8.5 mV with two M5 straps of each net and 14.8 mV at most with one
       (Specification, section 11.3).
     - P1: the grid is built with an M7 pair over each bank at a 15.36 um
       pitch. Banks 2 and 3 are crossed by one M5 strap of a net. Static IR
       drop with the workload power (R1): 2.82%, 19.7 mV, within the 3% limit,
       which leaves little of the 3% for the chip grid above the block. R2:
       3.02% on VSS at bank 3, over the limit. The banks then got M5 straps
       of their own at 2.7 um, three of each net a bank, and R3 drops 1.57% on
       VDD and 1.45% on VSS.
   * - DR-10
     - high
     - A frame of all-zero LLRs keeps every posterior at 0, so every sign reads
       0, every precode parity is even and no sign changes, and the frame stops
       after one iteration and is reported as converged.
     - The stop rule also requires that no write-back writes a posterior of 0
       (Specification, section 7).
     - ``zero_llr``
   * - DR-11
     - high
     - After a core_rst_n reset in the middle of an input frame, the source
       goes on sending the rest of that frame, the input takes its next LLR
       beat as a header, and the link buffer receives data beats without a
       status beat.
     - Headers carry the marker 01 in bits 127:126. After an error and after
       every core reset the input discards up to a tlast or a header-marked
       beat, and the output sends an abort status beat (error 5) after every
       core reset (Interface specification, sections 3.3 and 4.2).
     - ``core_reset``, ``errors``
   * - DR-12
     - medium
     - The reset synchronizers were given asynchronous assertion, which no
       ASAP7 scan flop provides, and an assertion that reaches the logic
       between edges drops ready and valid outputs in mid-cycle and resets part
       of the logic ahead of the edge at which a transfer completes.
     - Each synchronizer is two plain flops that sample the port at every
       edge, so assertion and release both take effect on clock edges, and the
       last and first transfers around a reset are specified edge by edge
       (Interface specification, section 7.1).
     - ``reset_edge``, and the four-state simulation in which no control
       output is unknown after reset
   * - DR-13
     - medium
     - A fix that uses the flop of group 59 leaves the north-east corner
       52.7 um from the next free flop, so the spare check failed its 36 um
       bound on a correct change, while a fix that used a group's only XNOR2
       passed unnoticed, because the bound was held by kind.
     - The bound is the plan's for a released database. With a change list
       the check reports what the fix left and does not judge it, and it
       also reports the distance for each cell of the mix.
     - ``check-spares`` on R6, the spare check of the rehearsal E2
   * - DR-14
     - low
     - A fix that ties a logic input low through a group's tie net is
       metal-only, and the ECO stage accepts it, but the spare check failed
       it as a foreign load on the tie net.
     - A pin that the change list puts on a tie net is accepted there.
     - spare check on the global route of run S1 with a tie-off applied:
       PASS with its change list, FAIL without
   * - DR-15
     - low
     - The groups are placed 6 um from every macro, but the legalization
       after the tree brought 18 cells to 5.1 to 5.9 um, two into the soft
       pin strip of message memory 0, and no check held any distance to a
       macro.
     - The plan states the clearance at placement, and the spare check fails
       a spare in a macro halo.
     - ``check-spares`` on R6
   * - DR-16
     - low
     - A fix that needs a flop of cfg_clk moves a spare flop's clock pin from
       the core_clk tree to the cfg_clk tree, which the frozen clock tree of
       the rehearsal's configuration fails.
     - The plan says that such a fix lists the flop as an exception of its
       frozen clock tree, with the reason.
     - pending, no cfg_clk fix has been made
   * - DR-17
     - low
     - The plan did not state what the spares cost the test coverage.
     - The plan gives the spares' share of the signal pins (0.93%) and the
       stuck-at faults that no pattern can detect, and says that no ATPG has
       been run.
     - none, no ATPG tool is run
   * - DR-18
     - low
     - A 2:1 select from the AOI22 needs both inverters of a group, not one:
       one for the inverted select and one to restore the output.
     - The mix table says so.
     - none, text only
   * - DR-19
     - low
     - The plan named the banks' M5 straps as crowding the channels, which
       they do not (they cover the banks and halos only), named the wrong
       farthest logic cells, and gave the scan flops as the reason for the
       spare flop's missing reset.
     - The three sentences are corrected.
     - none, text only
   * - DR-20
     - medium
     - After every core_rst_n reset the block sends the abort beat (error
       code 5), and ERRORS counted it as it counts a failed frame. Firmware
       that takes ERRORS / FRAMES as the frame error rate, or raises an alarm
       when ERRORS moves, reads every core reset as a decode failure and
       cannot tell the two apart.
     - Release 1.2: ERRORS counts status beats with codes 1 to 4 only, and
       the abort beat counts in FRAMES alone. A read-only REVISION register at
       0x020 reads 0x0000_0102, so software can tell the counting rules apart
       (releases 1.0 and 1.1 read 0 there). Made in metal on release 1.1's
       spares (Interface specification, sections 5.2 and 5.3).
     - core_reset, cfg_reset, event_parity, backpressure and errors runs;
       faults abort_errors, abort_next_error, revision_value and
       revision_address; run R7
   * - DR-21
     - low
     - The Interface specification's row for an abort beat during a
       cfg_rst_n reset did not say what happens to a beat that transfers
       after the port has risen but before R2. Traced on the RTL, such a beat
       is not counted, because the toggle changes one core_clk edge after the
       transfer, while the synchronized reset is still low up to R2.
     - The row now gives the outcome by core_clk edge against R2.
     - none, text only. The review's own trace on the RTL shows FRAMES at 0
       for a beat one core_clk cycle before R2 and at 1 for one at R2.
