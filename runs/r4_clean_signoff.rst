=======================================================
R4: whole run from a clean clone, tree margin restored
=======================================================

What was run
============

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit a3ca48b,
with ``build/`` linked to a new, empty folder under /var/cache and an empty
HOME, at 8 threads. Every stage ran, from the library preparation and
synthesis to GDS and views, and then every check in the modes func, capture
and shift at SS, TT and FF on the tool's own extraction.

That first sign-off failed one slew limit by 0.16 ps (below). The ECO stage
was changed twice in the same clone (``git pull``), and ``make signoff
SIGNOFF_ARGS=--record`` ran again each time. Make redid only the stages whose
inputs had changed, from the ECO on, because every earlier stage's inputs
were the same. The second attempt (commit d8d9973) was stopped during the
views stage, once its own extraction showed a hold miss. The third, at
commit 6dab7a2, is the one recorded here.

Flow
====

The stages and the flow's own timing are listed below. Slacks are in ps,
setup at SS and hold at FF, on the stage's own parasitic estimate.

=====================  ========  ==========  =========  ===================================
Stage                  Time, s   Setup       Hold, FF   Note
=====================  ========  ==========  =========  ===================================
synth                  141       n/a         n/a        68,218 cells
floorplan, pdn, scan   156       n/a         n/a        231.66 x 154.44 um, 16 chains
gplace, repair, place  573       -26.3       -14.2      as in R3
cts                    647       +15.7       +8.2       no obstruction moves
grt                    380       +12.2       +3.1       0 overflow
route                  4,671     n/a         n/a        0 violations after 7 passes
eco                    2,182     +51.3       +3.0       7 swaps, 1 driver upsized
fill, final, gds       273       +51.2       +3.0       extracted
=====================  ========  ==========  =========  ===================================

Clock tree
==========

R3's clock check read 76.5 ps of core_clk skew at SS after the tree stage,
3.5 ps under the 80 ps limit. The sink arrivals of R3's tree database were
traced back to the root, one leaf at a time (SS, placement parasitics with
the M5 clock wire RC). The flops spread from 265.1 to 326.4 ps, and the macro
clock pins started at 249.8 ps. Leaf buffers far from their branch buffer
were late, as the table below shows.

=====================================  ======  ====================
Leaf buffer to its branch buffer, um   Leaves  Mean latest sink, ps
=====================================  ======  ====================
0 to 20                                339     283.4
20 to 40                               80      291.2
40 to 60                               42      296.4
over 60                                26      303.5
=====================================  ======  ====================

The latest flop (u_lane.bank_value[20], 326.4 ps) hangs on leaf 437, placed
at (129, 41) on the left of message memory 1, while its flops lie at x = 170
on the right of it. The branch buffer above it stands at (167, 68), and the
wire from it to the leaf took 43.5 ps against 23.5 ps on a leaf beside its
branch. The tree builder had moved the branch points that fell on a macro to
an edge of that macro, often the far one, so the leaves in the channels
beside the message memories hung on long wires.

With -no_obstruction_aware the branch points stay where the builder computes
them, and the 22 buffers that land on a macro are legalized right after the
tree is built (commit 71a97f7). The project's clock check gave the figures
below for core_clk, insertion and skew in ps over every register and macro
clock pin.

==========  =================  =================  =================  =================
Corner      R3, tree stage     R4, tree stage     R3, routed         R4, routed
==========  =================  =================  =================  =================
SS          326.4 / 76.5       308.7 / 44.1       294.0 / 62.4       284.8 / 38.2
TT          257.0 / 64.9       239.5 / 33.7       231.2 / 52.9       225.0 / 32.9
FF          218.1 / 58.4       200.4 / 28.6       195.7 / 47.4       192.2 / 32.8
==========  =================  =================  =================  =================

The macro clock pins now lie inside the flops' range at every corner. The
change was judged at the tree stage and at global route before anything was
routed: setup +15.7 ps at SS and hold +8.2 ps at FF after the tree (R3: +14.1
and +7.7), and +12.2 ps and +3.1 ps with no overflow at global route (R3:
+13.2 and +3.1). Routed, cfg_clk reads 293.8 ps and 13.2 ps at SS (R3: 293.1
and 12.3).

Hold ECO
========

R3's first ECO session, at commit 1504562, reported a setup slack of
-815.0 ps at SS and -646.7 ps at FF after its 19 swaps. That session was
repeated on R3's routed database with the same script, and the timer's worst
slack vertex was then read out:

.. code-block:: text

   swap     ss   setup WNS   -815.0 ps  TNS     -815.0 ps  hold WNS     25.7 ps
   worst_slack_vertex max: u_rowgen.partition_q[194]$_DFF_P_/SI
     its worst slack path: slack -815.0 arrival 815.0 required 0.0
   (report_checks to the same pin)                392.6   slack (MET)

The pin's path starts at scan_in[5] and passes input4969, one of the swapped
cells. After the swap the timer's incremental update left the pin with a
required time of 0 ps, so the worst slack that it keeps was wrong, while a
path search gave the true figure. The parasitics played no part: the routed
SPEF stayed annotated on every net, and report_parasitic_annotation listed
the same 186 unannotated drivers (ports and the tree's dummy loads) before
and after the swaps. Reading the SPEF again only hid the fault, because it
invalidates every delay.

The ECO now invalidates every delay after each round of swaps, and before it
reports it compares the kept worst slack with a path search at each corner,
for setup and hold, and stops when they differ by more than 0.5 ps (commit
0510500). On the stale state of the old session that comparison read -815.0
against +47.9 ps at SS.

Electrical miss
===============

The first sign-off of R4 (commit a3ca48b) passed 28 checks and failed one:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 1036 s
     fail slew/func/SS: 1 pins over; worst place4089/A 0.3202 ns (at most 0.32)
   SIGNOFF FAIL rdec (not signed off): 28 passed; failed: electrical

The net is the QN output of u_llr_window.part_q[99] (SDFHx1), with ten loads,
25.4 fF, and one load 51 um away. The placement estimate had met the limit,
and the routed wire did not. The ECO's own electrical report showed the miss
too, but the ECO did not act on it.

A first fix (commit d8d9973) ran repair_design with a 2% margin in the ECO.
It buffered seven nets, and the final stage's extraction then showed a hold
miss of -15.4 ps at FF from that flop to the scan input next to it
(u_llr_window.g_slot[1].word_q[117]/SI), whose load no longer slowed it. The
ECO session had reported +3.0 ps, because the split net still carried its
old parasitics. That attempt was stopped before sign-off.

The ECO now swaps the driver of each violating net for the next wider cell of
its family and threshold voltage, which keeps every load on the net (commit
6dab7a2). On the routed database, SDFHx1 to SDFHx2 took the pin from
320.16 ps to 174.9 ps at SS, and left +16.3 ps of hold at the scan input at
FF. In the recorded run the ECO swapped 7 cells for hold, upsized that one
driver, rerouted its 5 nets with no router violation left, and reported
+51.3 ps of setup at SS and +3.0 ps of hold at FF. The final stage's
extraction gave +51.2 ps and +3.0 ps, with no slew or capacitance miss.

Sign-off
========

Every check ran in one run, and the verdict was printed as below:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 881 s
   PASS  slack        54 of 54 items passed, 894 s
   PASS  ir           2 of 2 items passed, 1662 s
   PASS  clocks       24 of 24 items passed, 1810 s
   PASS  drc          3 of 3 items passed, 2244 s
   PASS  mutants      2 of 2 items passed, 2247 s
   PASS  faults       6 of 6 items passed, 170 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The other checks (lock, design, size, structure, bench, coverage, crossings,
equiv, placement, lvs, grid, gatesim, parasitics, corners, power, macros,
exceptions, constrained, sdc, routing, rtl and goals) passed too. The kit has
no antenna rules, and nothing is frozen, rebuilt or hardened below the block.

The worst paths, from the sign-off reports, are listed below.

=============  ==========  ======================================  ==========================================
Check          Slack, ps   Start point                             End point
=============  ==========  ======================================  ==========================================
setup, SS      +51.2       u_llr_window.fill_q[0]                  u_rowgen.u_pipe_gate.u_icg (gate enable)
hold, FF       +3.0        u_llr_window.part_q[229]                u_llr_window.g_slot[0].word_q[84]
hold, TT       +13.8       u_rowgen.head_base[43]                  u_rowgen.count_perm_q[3]
hold, SS       +26.0       u_input.discard_count[0]                u_cfg.discard_seen_q[0]
=============  ==========  ======================================  ==========================================

The worst hold is the same path in the func, capture and shift modes. The
clocks check's port skew is 17.3 ps for core_clk (limit 50 ps) and 4.3 ps for
cfg_clk at SS. The drop is 1.57% on VDD and 1.45% on VSS, at posterior
bank 2.

Before and after
================

=============================  ==========================  ==========================
Figure                         R3 (4d299b1)                R4 (6dab7a2)
=============================  ==========================  ==========================
verdict                        FAIL (stale pending row)    PASS
setup, SS (func)               +47.9 ps                    +51.2 ps
hold, FF (every mode)          +3.1 ps                     +3.0 ps
hold, TT / SS                  +11.7 / +25.7 ps            +13.8 / +26.0 ps
core_clk skew routed, SS       62.4 ps                     38.2 ps
core_clk skew routed, FF       47.4 ps                     32.8 ps
power (workload, TT)           118.0 mW                    117.9 mW
static IR drop, VDD / VSS      1.57 / 1.45%                1.57 / 1.45%
wire length                    474,346 um                  475,209 um
cell area                      10,264 um2                  10,208 um2
utilization                    54.4%                       54.2%
DRC, router violations         0, 0                        0, 0
=============================  ==========================  ==========================

.. image:: r4_routed.png

Own checks
==========

``make own-checks`` on R4's databases passed. It ran beside the sign-off, in
a folder of its own, on the same files:

.. code-block:: text

   scan_shift_sim: PASS 16 chains, 13588 flops, lengths 441 to 877, 973 shifts
   four_state_sim: PASS 29 control outputs, cycles 9 to 200 after reset release known
   clock_check: PASS SS rdec_eco.odb (routed): core_clk insertion 284.8 ps skew 38.2 ps,
                cfg_clk insertion 293.8 ps skew 13.2 ps (limits 350 ps, 80 ps)
   clock_check: PASS TT rdec_eco.odb (routed): core_clk insertion 225.0 ps skew 32.9 ps,
                cfg_clk insertion 217.5 ps skew 11.7 ps (limits 350 ps, 80 ps)
   clock_check: PASS FF rdec_eco.odb (routed): core_clk insertion 192.2 ps skew 32.8 ps,
                cfg_clk insertion 176.8 ps skew 13.4 ps (limits 350 ps, 80 ps)
   area_check: PASS utilization 54.24 % (target 54 %), aspect 1.5000 (judged by signoff)
   vt_share: PASS SLVT 0.00 % of 68372 standard cells (limit 32 %)
   fanout_check: PASS worst register reaches 9 flops through buffers
                 (u_sequencer.dp_sub[1]$_DFF_P_), 0 of 13588 registers over 64

Not closed
==========

Two mutants of rdec_check_unit still survive the mutants check, which passes
with 29 of 30 and 19 of 20 caught. Neither can change an output under any
input sequence (Specification, section 13), and the bench may not look inside
the design, so no bench run can catch them. ``make formal`` proves the two
sequencer properties that the argument rests on.
