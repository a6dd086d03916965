=================================================
R6: release run from a clean clone, release 1.1
=================================================

What was run
============

A clean clone of commit 5138bad, with ``build/`` linked to a new, empty
folder under /var/cache and an empty HOME, ran ``make final views`` at 8
threads: every stage from the library preparation and synthesis, the new
spare stage among them, to the final database, the GDS and the views. The LEF
that it wrote equals the committed ``views/rdec.lef`` of release 1.0 byte for
byte. The four Liberty models moved (area 18,309.8 um2 against 18,231.4, arcs
by up to 2 ps), so they were committed again (f54d11f). The clone then took
the later commits by ``git pull``, which changed no stage (the content stamps
kept every one), and in the same clone and build:

* ``make signoff SIGNOFF_ARGS=--record`` at f54d11f printed SIGNOFF PASS and
  renewed ``runs/signoff.csv``, which was committed (3014a70), and its own
  checks ran after it;
* ``signoff run signoff/rdec.toml -j 6 --release`` at 3014a70 failed the
  faults check (below), and at 1fdbf51, after the fault's command was
  narrowed, printed SIGNOFF PASS: the release run recorded here;
* ``make own-checks-fail`` ran on the same build.

Flow
====

The stages and the flow's own timing are listed below. Slacks are in ps,
setup at SS and hold at FF, on the stage's own parasitic estimate.

=====================  ========  ==========  =========  ========================================
Stage                  Time, s   Setup       Hold, FF   Note
=====================  ========  ==========  =========  ========================================
synth                  107       n/a         n/a        68,218 cells, as in R5
floorplan, pdn, scan   144       n/a         n/a        231.66 x 154.44 um, 16 chains
gplace                 318       n/a         n/a        as in R5
spares                 10        n/a         n/a        60 groups, 720 spares, 60 tie cells
repair, place          143       -26.3       +8.8       ideal clocks, as in R5
cts                    641       +15.0       +8.5       5,242 hold buffers (R5 5,394)
grt                    315       +14.1       +3.2       0 overflow, 16 hold buffers
route                  3,923     +44.4       -0.2       0 violations; slacks extracted
eco                    185       +44.4       +7.9       149 swaps, no reroute
fill, final, gds       182       +44.4       +6.8       extracted
views                  about 15  n/a         n/a        one corner a session
=====================  ========  ==========  =========  ========================================

The hold ECO swapped 125, then 24 LVT cells for their RVT twins and left one
endpoint under its 8 ps aim. Nothing fell below 0 ps and no net broke a slew
or capacitance limit, so no cell was added and no net was rerouted.

Sign-off
========

The first release run, at 3014a70, failed one check::

   ERROR faults       5 of 6 items passed, 164 s
           error fanout_buffers: the command fails without the fault: Error: model.tcl, 8
           cannot read file build/flow/lib/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.
           note: the project is over 3 GB, so its copies lack 48 built files of over 1 MB

The fault plants a fan-out check that stops at the first buffer, and its
command was ``make own-checks-fail``, whose clean run needs the final
database, the views and the libraries. Since the record run, where the fault
had passed, the own checks' bad databases and the ECO rehearsal (run E2) had
taken the build past 3 GB, and the sign-off tool's copies of such a project
hold no built file over 1 MB that the run does not read. The fault now runs
``make fanout-fail``, the fan-out check on its own wide input, which needs no
build (1fdbf51); it passed in a clean clone with an empty build folder and
failed with the fault's patch. The planted fault and the check are the same.

The release run at 1fdbf51 checked every item, compared the committed views
with the rebuilt ones and the figures with ``runs/signoff.csv``, and printed
the verdict below. ``signoff/pending`` was empty.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  slack        54 of 54 items passed, 803 s
   PASS  power        4 of 4 items passed, 1006 s
   PASS  ir           2 of 2 items passed, 1724 s
   PASS  clocks       24 of 24 items passed, 1880 s
   PASS  drc          3 of 3 items passed, 2292 s
   PASS  faults       6 of 6 items passed, 184 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rdec: 31 passed; not applicable: frozen, antenna, levels

The other checks (lock, size, structure, design, placement, crossings,
coverage, bench, equiv, lvs, grid, electrical, parasitics, corners, gatesim,
exceptions, macros, constrained, sdc, routing, mutants, rtl and goals) passed
too.

The record run before it (``--record``, same build) also printed SIGNOFF
PASS, with 30 checks passed. The tool's notes that bear on the figures are as
in run R5: the DRC deck ran on 77 of the die's 384 windows, and 27,701
markers in 15 rules that stock blocks break too were not judged (R5 27,466);
LVS traced metal and vias to the cells' pins; the RTL comparison rests 17 of
42,605 compare points on 20,000 random cycles; power and drop rest on the
macros' stated figures and typical view.

The worst slacks of the func mode are listed below; capture and shift give
the same hold.

======  ==========  =========  =====================================================================
Corner  Setup, ps   Hold, ps   Worst hold path
======  ==========  =========  =====================================================================
SS      +44.4       +27.6      g_row[3].u_permute.perm_delay[0][83] to u_lane.old_msg[82]
TT      +229.6      +15.3      u_rowgen.issued_perm_q[26] to u_lane.value_delay[3][498]
FF      +297.3      +8.0       several, among them u_lane.msg_wdata[101] to the message memory 1
                               (an estimate) and u_llr_window.g_slot[1].word_q[0] to
                               u_llr_window.g_slot[0].word_q[0]
======  ==========  =========  =====================================================================

The worst setup path at SS runs from u_sequencer.last_iter_q[2] to
u_llr_window.fill_q[1], inside the LLR window's fill control, with no spare
on it.

Before and after
================

The figures of release 1.0 (run R5) and release 1.1 (run R6) are listed
below, from the sign-off and the project's own checks. The spares cost the
cell area, the placed cells and the small rise in power and clock power;
the other changes come from a placement and route that moved with them.

=====================================  ==========================  ==========================
Figure                                 R5 (f845765)                R6 (1fdbf51)
=====================================  ==========================  ==========================
verdict                                PASS, --release             PASS, --release
setup, SS (func)                       +51.2 ps                    +44.4 ps
setup, TT / FF                         +231.5 / +296.7 ps          +229.6 / +297.3 ps
hold, FF (every mode)                  +8.0 ps                     +8.0 ps
hold, TT / SS                          +15.5 / +26.0 ps            +15.3 / +27.6 ps
utilization (own check)                54.24%                      54.47%
standard-cell area                     10,208.0 um2                10,286.8 um2
placed cells                           68,372                      69,051
power (workload, TT)                   117.89 mW                   118.05 mW
clock power                            8.21 mW                     8.35 mW
leakage                                1.1063 mW                   1.1065 mW
static IR drop, VDD / VSS              1.57 / 1.45%                1.57 / 1.45%
core_clk insertion / skew, routed, SS  284.8 / 38.2 ps             289.8 / 58.2 ps
(registers and macro clock pins)
core_clk skew of the registers alone   38.2 ps                     43.2 ps
cfg_clk insertion / skew, routed, SS   293.8 / 13.2 ps             291.8 / 11.4 ps
wire length                            475,209 um                  474,518 um
vias                                   706,041                     708,226
DRC, router violations                 0, 0                        0, 0
=====================================  ==========================  ==========================

Setup at SS lost 6.8 ps on the LLR window's fill control (R5's worst path
ran from u_llr_window.fill_q[0] to the pipe clock gate's enable). The global
route had given +14.1 ps against R5's +12.2 ps, so the loss comes from the
detailed route of a changed placement, not from a spare on the path.

The skew of core_clk over registers and macro clock pins rose from 38.2 to
58.2 ps at SS, within the 80 ps limit and past the 50 ps target of the
Specification, section 11.4. Posterior bank 0's two clock pins cause it. The
tree stage hangs each macro clock pin on the net above the leaf buffer
nearest to it. In R5 that buffer, beside bank 0, was driven by a leaf net;
in R6 the tree builder, with the spare flops among its sinks, put a leaf
buffer there that is driven from level 5, so the bank's buffer hangs one
level higher. At the tree stage the earliest macro clock pin then arrives at
248.9 ps at SS, 15.7 ps before the earliest flop (264.6 ps) and 23.4 ps
before the earliest macro clock pin of R5 (272.3 ps). Choosing the attachment by arrival and not by
distance would remove it, a change to the tree stage left for a later
release. Hold at FF, which that early clock could cost, is +8.0 ps as in R5.

Own checks
==========

``make own-checks`` ran after the record run on the same build and passed:

.. code-block:: text

   scan_shift_sim: PASS 16 chains, 13588 flops, lengths 441 to 877, 973 shifts
   four_state_sim: PASS 29 control outputs, cycles 9 to 200 after reset release known
   clock_check: PASS SS rdec_eco.odb (routed): core_clk insertion 289.8 ps skew 58.2 ps,
                cfg_clk insertion 291.8 ps skew 11.4 ps (limits 350 ps, 80 ps)
   clock_check: PASS TT rdec_eco.odb (routed): core_clk insertion 224.6 ps skew 46.7 ps,
                cfg_clk insertion 217.4 ps skew 11.5 ps (limits 350 ps, 80 ps)
   clock_check: PASS FF rdec_eco.odb (routed): core_clk insertion 191.9 ps skew 44.1 ps,
                cfg_clk insertion 176.7 ps skew 13.2 ps (limits 350 ps, 80 ps)
   area_check: PASS utilization 54.47 % (target 54 %), aspect 1.5000 (judged by signoff)
   vt_share: PASS SLVT 0.00 % of 69051 standard cells (limit 32 %)
   fanout_check: PASS worst register reaches 9 flops through buffers
                 (u_sequencer.dp_sub[1]$_DFF_P_), 0 of 13648 registers over 64
   spare_check: PASS 60 groups, 720 spares free and 0 used, radius 4.32 of 8 um, reach
                inverter 32.9 of 36 um, gate2 30.5 of 36 um, complex 31.2 of 36 um,
                flop 30.4 of 36 um
   timing_model: PASS ss, ff within 5 ps of flat timing (2.4 ps at most)

``make own-checks-fail`` then ran every own check on its bad inputs, and each
failed with its own line. The spare check's four bad inputs are new; the
database with a spare moved 30 um failed first on the halo that the move
reached, and also on the group radius:

.. code-block:: text

   scan-enable-tied: scan_shift_sim: FAIL 16 chains, 48 flops, lengths 3 to 3, 99 shifts, 1 faults
   xprop-no-reset: four_state_sim: FAIL 1 of 2 control outputs, cycles 9 to 200 after reset release unknown
   clocks-no-tree: clock_check: FAIL core_clk port drives 18 pins: no clock tree is built
   area-square: area_check: FAIL utilization 0.45 % (target 54 %), aspect 1.0000 (judged by signoff): utilization outside 52 to 56 %
   vt-slvt-heavy: vt_share: FAIL SLVT 66.67 % of 3 standard cells (limit 32 %)
   vt-garbled: vt_share: FAIL build/checks/bad/garbled.v: cannot read 'BUFx2_ASAP7_75t_L (.A( endmodule': no instance name and connection list
   fanout-wide: fanout_check: FAIL worst register reaches 70 flops through buffers (source), 1 of 71 registers over 64
   scan-missing: scan_shift_sim: FAIL no input build/checks/absent/rdec_missing.v
   xprop-missing: four_state_sim: FAIL no netlist build/checks/absent/rdec_missing.v
   clocks-missing: clock_check: FAIL no file build/checks/absent/rdec_missing.odb
   area-missing: area_check: FAIL no database build/checks/absent/rdec_missing.odb
   vt-missing: vt_share: FAIL no input build/checks/absent/rdec_missing.odb
   fanout-missing: fanout_check: FAIL no input build/checks/absent/rdec_missing.odb
   spares-group-deleted: spare_check: FAIL 59 groups against SPARE_GROUPS 60, g00 missing (and 4 more faults)
   spares-output-on-logic: spare_check: FAIL free spare output spare_g00_inv0/Y is on _000001_
   spares-moved: spare_check: FAIL spare_g00_nand2 lies in the halo of g_msg_mem\[0\].u_msg_mem.u_macro (and 1 more faults)
   spares-missing: spare_check: FAIL no database build/checks/absent/rdec_missing.odb
   timing-model-both-corners: timing_model: FAIL ff 12 over 5 ps (s_cfg out setup -278.7 ps at s_cfg_rvalid, m_dec out setup -261.1 ps at m_dec_tvalid, s_llr_tready setup -249.9 ps at s_llr_tready)
   timing-model-missing: timing_model: FAIL ff no file build/checks/absent/rdec_ff.lib
   own-checks-fail: PASS every check failed on its bad inputs


.. image:: r6_routed.png

The spare groups of the final database are marked below (logic grey, macros
blue, spares red, each group framed in yellow), and the Integration notes,
section 9.1, list their places.

.. image:: r6_spares.png

Not closed
==========

Two mutants of rdec_check_unit still survive, as in R5, and the SRAM macros'
typical view makes every figure through their pins, their power and the drop
an estimate. The core_clk skew target of 50 ps is missed by 8.2 ps over the
macro clock pins (above). The flow's own hold at FF is +6.8 ps, under the
ECO's 8 ps aim, on one endpoint that no swap could improve; the sign-off's
is +8.0 ps.
