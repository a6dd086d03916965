=========================================
RDEC Soft-Input Raptor Decoder
=========================================

-----------------------------------------
Integration Notes
-----------------------------------------

1. Clocks
=========

RDEC needs two clocks. core_clk runs at 1.0 GHz. cfg_clk runs at 500 MHz and is
made outside the block by dividing core_clk by two. Every rising edge of
cfg_clk must coincide with a rising edge of core_clk at the block's pins. The
paths between the two clocks are timed as synchronous, with 1 ns in each
direction, and the block contains no synchronizer between them. The block's
analysis assumes that the two clocks arrive at its pins together and carries
10 ps of hold uncertainty. An offset at the pins between a cfg_clk edge and the
core_clk edge it coincides with therefore has to stay well inside 10 ps at every
corner, or the crossing paths must be timed again with the offset as source
latency.

Inside the block each clock has its own tree. Insertion delay is at most 350 ps
and skew at most 80 ps on both clocks at every corner. The cfg_clk tree is
padded at its root to the mean arrival of the core_clk tree, and in run C1 the
two means were within 8.5 ps at SS. The port budgets count from the mean clock
arrival at the port registers, and the port registers are clocked within 30 ps
of that mean. A neighbour that drives or samples these ports from its own flops
without buffers can therefore close against the mean arrival and the 80 ps
figure.

The routed trees of run R4 give the figures below, measured by the project's
clock check on the extracted database. Insertion delay is the latest arrival
at a register or macro clock pin, and skew is the spread of those arrivals.
The Specification, section 11.4, describes the trees.

==========  ==================  ==================  ==================
Clock       SS, ps              TT, ps              FF, ps
            insertion / skew    insertion / skew    insertion / skew
==========  ==================  ==================  ==================
core_clk    284.8 / 38.2        225.0 / 32.9        192.2 / 32.8
cfg_clk     293.8 / 13.2        217.5 / 11.7        176.8 / 13.4
==========  ==================  ==================  ==================

In the capture and shift modes both clocks run at 10 ns (scan shift at
100 MHz).

2. Resets
=========

core_rst_n resets the core_clk domain and cfg_rst_n the cfg_clk domain. Both
are active low and may be asserted and released at any time, independently of
each other. Each is synchronized inside the block on assertion and on release,
so the clocks must run while a reset is asserted, and a reset must stay low for
at least two cycles of its clock. A reset takes effect at the third rising edge
of its clock after the port is sampled low, and the first transfer after release
can complete at the third edge after the port is sampled high. The Interface
specification, section 7, gives the edge-by-edge outcome at every port.

At power-up both resets are asserted with both clocks running, in either order.
After release the block behaves as follows.

* The AXI4-Lite port accepts accesses, and CTRL.enable is 0, so no header is
  accepted.
* The output sends one status beat with error code 5 (abort). The link buffer
  must expect this beat after every core_rst_n reset, power-up included, and
  must drop any unfinished frame that precedes it.
* The input discards beats until a beat with tlast or a header-marked beat.

A core_rst_n reset alone keeps the configuration. A cfg_rst_n reset alone
clears the configuration, the table and the counters, and leaves a frame in
progress to finish. In test_mode the synchronizers are bypassed and each reset
port acts directly on its domain.

3. Port timing
==============

The budgets outside the block are listed below. They count from the mean clock
arrival at the block's port registers, with the minimum delay at 0 ps. Each
port is assumed to be driven by a BUFx2_ASAP7_75t_R and loaded as shown.

=====================  ========  ============  =============  =======
Ports                  Clock     Input, ps     Output, ps     Load
=====================  ========  ============  =============  =======
s_llr_*                core_clk  400           400            4 fF
m_dec_*                core_clk  500           500            10 fF
s_cfg_*                cfg_clk   1,100         1,100          10 fF
every port, capture    10 ns     4,000 (40%)   4,000 (40%)    10 fF
and shift modes
=====================  ========  ============  =============  =======

The demapper sits next to the LLR port, so 400 ps covers its clock to Q and the
wire. The decoded data crosses the modem to the link buffer, which takes 500 ps.
The AXI4-Lite port has 1,100 ps each way of its 2 ns period. Timing is signed off
at SS (0.63 V, 100 C) for setup and at FF for hold, with 30 ps of setup and
10 ps of hold uncertainty.

4. Software
===========

4.1 Configuration after reset
-----------------------------

After cfg_rst_n the registers hold their defaults (iteration limit 20, both
offsets 1, early stop on, default partition table) and CTRL.enable is 0.
Software configures the block in this order:

1. Read ID and check 0x52444543.
2. Write ITER_LIMIT and OFFSET if the defaults do not suit.
3. Write PARTITION[0] to PARTITION[63] if a table other than the default is
   used.
4. Write CTRL with enable = 1 and the wanted early_stop.

The slave takes one write at a time and does each write before it answers, so
the writes take effect in the order of their responses. The first header is
accepted after the write of step 4 is done.

4.2 Rewriting the table
-----------------------

A frame copies the configuration when its header is accepted, so the table can
be rewritten while frames are decoded. The sequence is as follows:

1. Write CTRL with enable = 0 (and early_stop unchanged), and wait for its
   response.
2. Write the PARTITION entries and any other register.
3. Write CTRL with enable = 1.

After the response of step 1 no header is accepted, and every frame accepted
before it holds a complete copy of the old configuration. Frames that arrive
meanwhile wait at the input with s_llr_tready low, or hold their header beat
inside the block, and start with the new configuration after step 3. The same
sequence is used for any change that must take effect at a known frame.

4.3 Monitoring
--------------

Every frame ends with a status beat that gives its iterations, convergence,
tag, error code, n_lt and stall count. The counters FRAMES, ERRORS and
DISCARDED give the totals since the last cfg_rst_n, and STATUS shows whether a
frame is open and whether the core is in reset. A rising DISCARDED count means
that the source sends beats outside frames, or frames whose length does not
match n_lt.

The partition table sets the throughput. An iteration at rate 0.35 stays within
400 cycles for table means from 2.1 checks a row (2.0 for a table of two-way
splits alone) to 4.0, and a mean below about 1.43 cannot reach n_lt = 4,937 in
36 LT block rows and ends in a capacity error. The Specification, section 8,
derives these figures.

5. Power and IR drop
====================

The block has one supply, VDD and VSS, at 0.7 V nominal. Its supply pins are
M7 straps, 0.544 um wide, in VDD and VSS pairs running north to south at a
pitch of 15.36 um, and the chip grid joins them from M8. Signals use M2 to M7
only.

The macro power figures are estimates (8 mW for each 256x256, 5 mW for the
256x128 and 3 mW for each of the five 64x64 macros, 36 mW in all). The power of
the logic comes from the routed design and the workload run: 117.9 mW in all
in run R1.

The static IR drop limit is 3% of the supply on each rail, measured from the
block's M7 pins. The drop of the chip grid from the bumps to the M7 pins adds
to the block's own drop, so the two share the 3%. The estimate for the densest
load, a posterior bank, is about 8.5 mV (1.2%) where two M5 straps of each net
cross the bank, and up to 14.8 mV (2.1%) where one does, as on two banks of the
grid of run P1. The chip grid above the block may therefore use 0.9% (6.2 mV)
on the present estimates, and 1.5% (10.5 mV) once every bank is crossed by two
straps of each net. The IR check on the routed block with the workload power
(run R1) gives 2.82%, so the block takes nearly all of the 3% and the chip grid
above it has only 0.18% left; this share is open. The Specification, section 11.3,
derives the estimates.

6. Hand-off views
=================

The Makefile builds the hand-off views from the routed database with
``make views``. The flow stages before it are make targets of their own,
each of which builds the stages it needs. They are listed below in order, with
the runs that have reached them (RDEC runs, section 1).

=============  ============================================================  =========
Target         Stages                                                        Run
=============  ============================================================  =========
``place``      synthesis, floorplan, power grid, scan flop swap, global      P1
               placement and chain stitching, repair, detailed placement
``cts``        clock trees, cfg_clk padding, setup and hold repair           C1
``grt``        global route, antenna check, repair on route estimates        C1
``route``      detailed route                                                not run
``fill``       filler cells                                                  not run
``final``      final database, DEF, routed netlist, GDS                      not run
``views``      the views below, one corner a session                         not run
``signoff``    ``final``, then the sign-off of the block                     not run
=============  ============================================================  =========

The flow has been run through global route only, so no view exists yet. The
views are written to ``build/flow/views`` and are listed below.

================  ==================================  ===========================================
View              File                                Content
================  ==================================  ===========================================
GDS               ``rdec.gds``                        standard cells and wiring, with the eight
                                                      macros as empty cells, because the kit has
                                                      no layout for them
LEF               ``rdec.lef``                        abstract with pins on M4 (west and east)
                                                      and M5 (north), M7 supply pins,
                                                      obstructions on M1 to M7
Liberty, SS       ``rdec_ss.lib``                     timing model at 0.63 V, 100 C
Liberty, FF       ``rdec_ff.lib``                     timing model at the fast corner, for hold
Netlist           ``rdec.v``                          routed Verilog netlist with scan chains,
                                                      without taps and fillers
SPEF              ``rdec_ss.spef``, ``rdec_ff.spef``  extracted parasitics, one file a corner
SDC               ``rdec_func.sdc``,                  constraints for the func, capture and
                  ``rdec_capture.sdc``,               shift modes
                  ``rdec_shift.sdc``
Reference model   ``model/rdec_model.py``             bit-exact Python model, in the repository
================  ==================================  ===========================================

Each timing model is written in a session with one corner loaded, from a copy
of the functional constraints without a driving cell on the ports, so that the
fast view carries the fast clock to Q and no driving cell delay is counted
twice at the chip level. The SRAM macros have only typical timing views,
derated by 10%, so every figure that rests on them is an estimate.

7. Test
=======

Scan uses 16 chains on scan_in[15:0] and scan_out[15:0]. Chains 0 to 14 hold
the core_clk flops (879 each, 867 in chain 14, in run P1) and chain 15 the 441
cfg_clk flops, so scan_in[15] and scan_out[15] are timed against cfg_clk and
the other scan ports against core_clk. The four reset synchronizer flops are on
no chain. test_mode is 1 in both test modes. It holds every clock gate open and
makes each reset port act directly on its domain. scan_en selects shift. The
chip's test controller drives both clocks at 10 ns in test modes.

Every scan flop has only an inverted output, and each chain runs from that
output to the scan input of the next flop, so the data inverts at every flop.
All 16 chains are of odd length and deliver the shifted data inverted at
scan_out. Patterns must be generated from the routed netlist, which carries
this polarity (Specification, section 11.6).
