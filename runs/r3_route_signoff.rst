=====================================================
R3: the posterior banks' own grid, swap-only hold ECO
=====================================================

What was run
============

``make final`` from the grid stage on, at commit 0b1988c (8 threads), with the
posterior banks' M5 grid of 2.7 um that R2's drop failure called for. The
placement, tree and global route stages ran again but read the same netlist
and gave the same figures as R2, since the new straps lie over the macros.
The ECO stage ran again after its fix at commit 4d299b1 (see below), and
``make signoff SIGNOFF_ARGS=--record`` then built fill, final database, GDS and
views and ran every check in one run, followed by the project's own checks.

Flow
====

The stages and the flow's own timing are listed below. Slacks are in ps, setup
at SS and hold at FF, on the stage's own parasitic estimate.

=====================  ========  ==========  =========  ===========================
Stage                  Time, s   Setup       Hold, FF   Note
=====================  ========  ==========  =========  ===========================
pdn, scan              104       n/a         n/a        3 M5 straps a net a bank
gplace, repair, place  408       -26.3       -14.2      as in R2
cts                    630       +14.1       +7.7       as in R2
grt                    275       +13.2       +3.1       0 overflow, 54%
route                  4,004     n/a         n/a        0 violations after 7 passes
eco                    121       +47.9       +2.0       19 swaps, no buffers
fill, final, gds       253       +47.9       +2.0       extracted
=====================  ========  ==========  =========  ===========================

The router needed two more passes than in R2 to clear its last four markers:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 23222.
   [INFO DRT-0199]   Number of violations = 2887.
   [INFO DRT-0199]   Number of violations = 1912.
   [INFO DRT-0199]   Number of violations = 47.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

The hold ECO swapped 12 logic cells and 7 launching scan flops to their
regular-Vt twins in three rounds, and no endpoint was left below zero, so no
buffer and no rerouting was needed:

.. code-block:: text

   route    ff   setup WNS    301.2 ps  TNS        0.0 ps  hold WNS     -1.6 ps
   eco swap round 1: 16 endpoints under 3 ps, 16 cells swapped
   eco swap round 2: 4 endpoints under 3 ps, 3 cells swapped
   eco swap round 3: 1 endpoints under 3 ps, 0 cells swapped
   swap     ss   setup WNS     47.9 ps  TNS        0.0 ps  hold WNS     25.7 ps
   swap     ff   setup WNS    301.2 ps  TNS        0.0 ps  hold WNS      2.0 ps

In its first run on this database (commit 1504562) the ECO session reported
a setup slack of -815 ps at SS and -646.7 ps at FF after the same 19 swaps,
each on one endpoint. A fresh session on the written database, with the
same parasitics, found no path below 0 ps, and the final stage's own
extraction gave +47.9 ps. The ECO now reads the parasitics again after each
round of swaps, and it then reports the final stage's figures.

Sign-off
========

Every check ran in one run. Twenty-eight passed, five had nothing to judge,
and the drop check failed only on the pending row that R2's failure had left,
since nothing failed under it any more:

.. code-block:: text

   PASS  slack        54 of 54 items passed
   FAIL  ir           2 of 3 items passed
     fail pending/drop/VSS: nothing fails under the pending row rdec:ir:drop/VSS: remove the row
     pass drop/VSS: 1.4454 % (at most 3), 10.1 mV at g_post_mem[2].u_post_mem.u_macro
     pass drop/VDD: 1.5724 % (at most 3), 11 mV at g_post_mem[2].u_post_mem.u_macro
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  faults       6 of 6 items passed
   SIGNOFF FAIL rdec (not signed off): 28 passed; failed: ir

The row was removed, and the drop check was run again alone on the same
database (see below). The figures of the run are listed below.

=============================  ======================================
Figure                         Value
=============================  ======================================
setup slack, SS / TT / FF      +47.9 / +244.4 / +302.3 ps (func)
hold slack, SS / TT / FF       +25.7 / +11.7 / +3.1 ps (every mode)
core area                      34,128 um2 (227.34 x 150.12 um)
cell area                      10,264 um2
wire length                    474,346 um, 709,625 vias
power (workload, TT)           118.0 mW, 72.5 mW of it the macros'
static IR drop                 VDD 1.57% (11.0 mV), VSS 1.45% (10.1 mV)
DRC                            0 violations
=============================  ======================================

The worst hold, +3.1 ps at FF, is on an LLR memory data input.

.. image:: r3_routed.png

Drop check alone
================

With the stale row removed, ``signoff run signoff/rdec.toml --only ir`` on the
same database passed:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 975 s
   SIGNOFF PARTIAL rdec (not signed off): 1 passed

No whole run has yet been made without the stale row, so R3 has no SIGNOFF
PASS verdict.

Own checks
==========

``make own-checks`` on R3's databases passed:

.. code-block:: text

   scan_shift_sim: PASS 16 chains, 13588 flops, lengths 441 to 877, 973 shifts
   four_state_sim: PASS 29 control outputs, cycles 9 to 200 after reset release known
   clock_check: PASS SS rdec_eco.odb (routed): core_clk insertion 294.0 ps skew 62.4 ps,
                cfg_clk insertion 293.1 ps skew 12.3 ps (limits 350 ps, 80 ps)
   clock_check: PASS TT rdec_eco.odb (routed): core_clk insertion 231.2 ps skew 52.9 ps,
                cfg_clk insertion 217.3 ps skew 11.2 ps (limits 350 ps, 80 ps)
   clock_check: PASS FF rdec_eco.odb (routed): core_clk insertion 195.7 ps skew 47.4 ps,
                cfg_clk insertion 176.6 ps skew 13.0 ps (limits 350 ps, 80 ps)
   area_check: PASS utilization 54.40 % (target 54 %), aspect 1.5000 (judged by signoff)
   vt_share: PASS SLVT 0.00 % of 69149 standard cells (limit 32 %)
   fanout_check: PASS worst register reaches 9 flops through buffers

After the tree stage, before routing, the same clock check read 76.5 ps of
core_clk skew at SS, close to the 80 ps limit.

Not run
=======

The run was not made from a clean checkout. The library preparation stage was
reused, and placement, tree and global route repeated R2's.
