=========================================================
P5: the main line's clock-gated RTL through sign-off
=========================================================

What was run
============

``make signoff`` of the main line (a1ffbd8: release 2.1 with the clock-gated
RTL of Specification, section 16), in a checkout with ``build/`` linked to a
new, empty folder under /var/cache, at 8 threads. The first pass stopped in
the hold ECO stage::

   eco: 8 endpoints under 10 ps after the swaps, 29 slew and 0 capacitance violations
   Error: eco.tcl, 431 no stronger twin of BUFx16f_ASAP7_75t_R for load_slew5002

The ECO stage now splits the far loads of a driver that is already the
widest cell of its family (54dbb17). The pass went on from the ECO stage,
which the change of ``flow/eco.tcl`` alone made run again, to the final
database, the views and the sign-off of both grades. The sign-off failed
rebuilt (the committed Liberty was release 2.1's), faults (one entry named a
bench run that does not catch its fault), record (the rows were release
2.1's) and clocks. The Liberty views were committed from this build
(bc2cd15), the fault entry and ``signoff/pending`` mended (37e4675), and
``make signoff-grades SIGNOFF_ARGS=--record`` (4 cores each) ran on the same
build; its rows of ``runs/signoff.csv`` are cbcc3b7. ``make own-checks`` ran
on the same build.

A clean clone at 54dbb17, with ``build/`` linked to a new, empty folder
under /var/cache and an empty HOME, ran ``make signoff`` at 8 threads in one
pass, moved to the later commits (none of them an input of a flow stage)
before its sign-off step, and so signed off at 80174a6. It wrote the same
tree stage (2,962 pad buffers, arrival 381.4 to 439.9 ps at SS), global
route (setup +24.6 ps, hold -1.0 ps at FF) and ECO (the same 955 swaps, the
same split, 8 hold buffers, 18 nets) as P5, and the same sign-off figures.

Verdicts
========

.. code-block:: text

   record run, 37e4675:
   SIGNOFF OPEN rdec (not signed off): 29 passed; open: clocks; not applicable: frozen, antenna, levels, record
   SIGNOFF OPEN rdec_1g1 (not signed off): 29 passed; open: clocks; not applicable: frozen, antenna, levels, record

   OPEN  clocks       21 of 24 items passed
           fail slew/func/TT: 92.174 ps (at most 60), g_row[1].u_check_unit.linked[2]$_DFF_P_/CLK; 27 of 13681 pins over
           fail slew/capture/TT: (the same)
           fail slew/shift/TT: (the same)

   clean clone, make signoff at 80174a6 (sign-off and own checks):
   SIGNOFF OPEN rdec (not signed off): 30 passed; open: clocks; not applicable: frozen, antenna, levels
   SIGNOFF OPEN rdec_1g1 (not signed off): 30 passed; open: clocks; not applicable: frozen, antenna, levels

   own checks (both builds print the same lines):
   scan_shift_sim: PASS 16 chains, 13617 flops, lengths 441 to 879, 975 shifts
   four_state_sim: PASS 29 control outputs, cycles 9 to 200 after reset release known
   clock_check: FAIL SS rdec_final.odb (routed): core_clk insertion 418.0 ps skew 98.8 ps, cfg_clk insertion 389.4 ps skew 12.4 ps: core_clk insertion over 350 ps; core_clk skew over 80 ps; cfg_clk insertion over 350 ps
   clock_check: PASS TT rdec_final.odb (routed): core_clk insertion 311.1 ps skew 70.5 ps, cfg_clk insertion 292.2 ps skew 13.6 ps (limits 350 ps, 80 ps)
   clock_check: PASS FF rdec_final.odb (routed): core_clk insertion 251.6 ps skew 54.8 ps, cfg_clk insertion 236.4 ps skew 15.8 ps (limits 350 ps, 80 ps)
   area_check: FAIL utilization 56.85 % (target 53 to 55 %), aspect 1.5000 (judged by signoff): utilization outside 53 to 55 %
   vt_share: PASS SLVT 0.17 % of 79540 standard cells (limit 32 %)
   fanout_check: PASS worst register reaches 9 flops through buffers (u_sequencer.dp_sub[1]$_DFF_P_), 0 of 13677 registers over 64
   spare_check: PASS 60 groups, 720 spares free and 0 used, radius 4.00 of 8 um, reach inverter 30.8 of 36 um, gate2 31.5 of 36 um, complex 31.1 of 36 um, flop 33.4 of 36 um
   timing_model: PASS ss, ff within 5 ps of flat timing

The placed tree's clock check (the tree stage's database) fails at SS too:
core_clk insertion 440.0 ps, skew 102.1 ps. ``make signoff`` therefore ends
with SIGNOFF OPEN at both grades and a failed own-check step (exit 2): the
clock and area checks fail, every other check passes. In the clean clone
the record check found all 18 figures within 2% of the rows of cbcc3b7; the
sign-off of each grade took about 23 minutes beside the other, at 7 cores
each. Each miss is a row of
``signoff/pending`` with its figure; no limit was changed.

ECO stage
=========

=================================  =======================================
Step                               P5
=================================  =======================================
Endpoints under 10 ps before       786 (test modes' lists and func)
Vt swaps, low to regular           955 cells in 4 rounds; 8 endpoints left
Slew violations after the swaps    29 (SS), all on net4984
Split                              eco_split_0 (BUFx16f_ASAP7_75t_R) takes
                                   33 of the 66 loads of load_slew5002
Hold buffers (repair_timing)       8
Cells added / resized              9 / 0
Nets rerouted                      18
ECO extraction, every mode         hold +10.0 ps at FF, 0 slew and 0
                                   capacitance violations
Stage time                         1,655 s (most of it the router's repair
                                   passes on the 18 nets)
=================================  =======================================

net4984 is driven by load_slew5002, a BUFx16f at (72, 140) um, a repair
buffer on the test_mode net. It feeds the SE pins of the 64
configuration clock gates (u_cfg.g_partition[*].u_gate.u_icg) between x =
2.5 and 56 um and two logic cells at (19, 151) um. The placement estimate of
its slew met the limit; routed, 29 pins read up to 367.9 ps at SS against
320 ps. With the far half on eco_split_0, inserted at the far half's centre,
(15.6, 137.6) um, before legalization, the ECO's own extraction reads no
slew violation.

Figures
=======

Slacks are the sign-off tool's; hold is the worst of every mode and corner.

==============================  ==================  ==================
Figure                          1.0 GHz grade       1.1 GHz grade
==============================  ==================  ==================
Setup WNS at SS                 +145.2 ps           +54.2 ps
Hold WNS (FF)                   +9.0 ps             +9.0 ps
Power, workload at TT           120.15 mW           128.36 mW
Throughput, rate 0.35           217.2 Mb/s          238.7 Mb/s
==============================  ==================  ==================

Synthesized cells 67,677; standard cells 79,540 with 12,732 hold buffers
inserted after the tree and 2,962 leaf pad buffers; cell area 11,099.5 um2;
utilization 56.85%; wire 495,100 um; 0 router violations; LEF equal to the
committed one byte for byte. Stage times: tree 587 s, global route 152 s,
detailed route 3,037 s, ECO 1,655 s.

The clock tree
==============

The tree stage's leaf padding (Specification, section 16.6) ran three
passes on this placement::

   core_clk leaves 731, arrival 285.6 to 369.1 ps at SS
   late leaf drivers upsized: 6
   pass 1: arrival 285.7 to 366.4 ps, 498 leaves padded
   pass 2: arrival 321.8 to 404.3 ps, 722 leaves padded
   pass 3: arrival 357.3 to 422.1 ps, 705 leaves padded
   core_clk arrival 381.4 to 439.9 ps at SS after 2962 pad buffers

Each pass padded the leaves more than 40 ps before that pass's latest
arrival, and the latest arrival rose by 38, 18 and 18 ps from pass to pass.
727 of the 731 leaf drivers have pads ahead of them, about four each
(2,962 in all). Why padding the early leaves moved the latest one was not analysed.

The 27 clock pins over the TT slew limit are on one leaf net,
clknet_leaf_0 of g_row[1].u_check_unit's gated clock: a BUFx8 at (129, 50)
um drives 24 flops from x = 98 to 200 um (25.9 fF of wire). At SS the far
flops read 105.6 ps.

Not checked
===========

No ATPG, no flat chip timing. Power by load (``make power``)
was not run on this layout.

Layout picture: ``p5_routed.png``.
