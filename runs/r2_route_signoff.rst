============================================================
R2: outline at 54%, hold ECO in the flow, whole sign-off run
============================================================

What was run
============

``make final`` from synthesis to GDS at commit 0736463 (8 threads), with the
frame LT-count register held once (commit dcdb7fd), the outline sized on R1's
routed area, and the hold ECO as a flow stage. Then ``make signoff
SIGNOFF_ARGS=--record``, which built the views and ran ``signoff run
signoff/rdec.toml -j 8 --record``, every check in one run, at commit 37b50d0
(the six design faults added). The library preparation stage was reused from
the earlier build; every other stage ran.

Flow
====

The stages and the flow's own timing are listed below. Slacks are in ps, setup
at SS and hold at FF, on the stage's own parasitic estimate.

=====================  ========  ==========  =========  ===========================
Stage                  Time, s   Setup       Hold, FF   Note
=====================  ========  ==========  =========  ===========================
synth                  94        n/a         n/a        68,240 cells, 13,595 flops
floorplan, pdn, scan   130       n/a         n/a        231.66 x 154.44 um, 556 rows
gplace, repair, place  447       -26.3       -14.2      ideal clocks, 52%
cts                    626       +14.1       +7.7       -130.8 before repair
grt                    305       +12.8       +3.3       0 overflow, 54%
route                  3,842     n/a         n/a        0 violations after 5 passes
eco                    2,108     +54.7       +3.0       13 swaps, 6 buffers
fill, final, gds       221       +54.7       +2.2       extracted
=====================  ========  ==========  =========  ===========================

The placed path at -26.3 ps ran from ``u_rowgen.head_cons`` through a chain of
three buffers that fan the row generator's draw enable out to about 70 flops.
The repair after the tree met it. The router went from 22,781 markers after
its first pass to 0 after its fifth:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22781.
   [INFO DRT-0199]   Number of violations = 2920.
   [INFO DRT-0199]   Number of violations = 1887.
   [INFO DRT-0199]   Number of violations = 33.
   [INFO DRT-0199]   Number of violations = 0.

The ECO's swaps left one endpoint, a data input of the LLR memory, at -0.4 ps,
because every cell on its path was already a regular-Vt hold buffer. Its
second round then added 6 hold buffers, rerouted 12 nets, and its detailed
route took 24 minutes to reach 0 markers:

.. code-block:: text

   eco swap round 1: 16 endpoints under 3 ps, 13 cells swapped
   eco swap round 2: 7 endpoints under 3 ps, 0 cells swapped
   eco: 1 endpoints below 0 ps after the swaps
   eco cells: 6 added, 0 resized
   eco nets: 12 rerouted

The swap round had looked instances up by their printed names, which missed
every instance with brackets in its name, flops among them. With the timer's
own handle instead, and the launching flop allowed as a last swap, the same
routed database reached +2.8 ps at its worst endpoint with 20 swaps in three
rounds and no buffers (a run of the ECO script outside the flow, stopped
after the swap rounds). The next run uses the corrected script.

.. image:: r2_routed.png

Sign-off
========

Every check ran in one run. Twenty-seven passed, five had nothing to judge,
and two failed:

.. code-block:: text

   FAIL  slack        54 of 55 items passed
     fail pending/hold/*/FF: nothing fails under the pending row
          rdec:slack:hold/*/FF: remove the row
   FAIL  ir           1 of 2 items passed
     fail drop/VSS: 3.0216 % (at most 3), 21.2 mV at
          g_post_mem[3].u_post_mem.u_macro (174.118, 138.36)
   PASS  rtl          7 of 7 items passed
   PASS  faults       6 of 6 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rdec (not signed off): 27 passed; failed: ir, slack

The slack check failed only on the pending row of R1's hold miss, which the
ECO had closed, and the row was removed. The worst hold is +2.2 ps at FF in
every mode, on a scan input driven straight from another flop. The figures
of the run are listed below.

=============================  ======================================
Figure                         Value
=============================  ======================================
setup slack, SS / TT / FF      +54.7 / +243.6 / +303.2 ps (func)
hold slack, SS / TT / FF       +25.9 / +11.8 / +2.2 ps (every mode)
core area                      34,128 um2 (227.34 x 150.12 um)
cell area                      10,265 um2
utilization                    54.4% (cells, taps and macros)
wire length                    474,453 um
power (workload, TT)           118.0 mW
static IR drop                 VSS 3.02% (21.2 mV), VDD 2.32% (16.2 mV)
clock slew, TT                 52.8 ps worst (limit 60 ps)
DRC                            0 violations
=============================  ======================================

IR drop
=======

Both worst points lie on posterior banks, the densest load (3 mW in
234 um2). Bank 3 drops the most on VSS and bank 2 on VDD. At the core's
5.4 um M5 pitch, bank 3 was crossed by one VSS strap and bank 2 by one strap
of each net, as counted on the grid database:

.. code-block:: text

   g_post_mem[2]  x 139.21-147.57  VDD 1 [142.99]  VSS 1 [142.8]
   g_post_mem[3]  x 169.94-178.30  VDD 2 [169.99, 175.39]  VSS 1 [175.2]

The estimate of the specification (section 11.3) gave 13.4 to 14.8 mV for a
bank crossed by one strap, and the check found 21.2 mV. The fix gives the
banks a macro grid of their own, with M5 straps at 2.7 um joined to their M4
stripes and to the core's M6 straps, so that three straps of each net cross
every bank. It goes into the next run (R3) from the grid stage on.

Not run
=======

The project's own checks ran on R2's databases after the sign-off run,
because the make target stops at a failed sign-off. All of them passed:

.. code-block:: text

   scan_shift_sim: PASS 16 chains, 13588 flops, lengths 441 to 877, 973 shifts
   four_state_sim: PASS 29 control outputs, cycles 9 to 200 after reset release known
   clock_check: PASS SS rdec_eco.odb (routed): core_clk insertion 297.2 ps skew 65.7 ps,
                cfg_clk insertion 292.0 ps skew 11.8 ps (limits 350 ps, 80 ps)
   clock_check: PASS FF rdec_eco.odb (routed): core_clk insertion 198.2 ps skew 49.9 ps,
                cfg_clk insertion 176.7 ps skew 13.6 ps (limits 350 ps, 80 ps)
   area_check: PASS utilization 54.40 % (target 54 %), aspect 1.5000 (judged by signoff)
   vt_share: PASS SLVT 0.00 % of 69159 standard cells (limit 32 %)
   fanout_check: PASS worst register reaches 9 flops through buffers

The clock tree after the tree stage, before routing, read 76.5 ps of core_clk
skew at SS in the same check, close to the 80 ps limit. The run was not made
from a clean checkout.
