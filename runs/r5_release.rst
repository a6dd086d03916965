=================================================
R5: release run from a clean clone, release 1.0
=================================================

What was run
============

A clean clone of commit 48ae177, with ``build/`` linked to a new, empty folder
under /var/cache and an empty HOME, ran ``make final`` at 8 threads: every
stage from the library preparation and synthesis to the final database and
GDS. The clone then took the later commits by ``git pull``, which changed no
stage up to ``final`` (make's content stamps kept every stage), and ran ``make
views`` at d094d82. The LEF and the four Liberty files that it wrote were
committed under ``views/`` (98c3b8a). In the same clone:

* ``make signoff SIGNOFF_ARGS=--record`` at 98c3b8a printed SIGNOFF PASS and
  renewed ``runs/signoff.csv``, which was committed (f845765); its own checks
  ran after it;
* ``signoff run signoff/rdec.toml -j 8 --release`` at f845765 is the release
  run recorded here;
* ``make own-checks-fail`` ran on the same build, and ``make handoff RUN=R5``
  wrote the hand-off folder.

Flow
====

The stages and the flow's own timing are listed below. Slacks are in ps,
setup at SS and hold at FF, on the stage's own parasitic estimate. Every stage
up to global route gave the same slacks as run R4, whose scripts it shares.

=====================  ========  ==========  =========  ===================================
Stage                  Time, s   Setup       Hold, FF   Note
=====================  ========  ==========  =========  ===================================
synth                  81        n/a         n/a        68,218 cells
floorplan, pdn, scan   87        n/a         n/a        231.66 x 154.44 um, 16 chains
gplace, repair, place  389       n/a         n/a        as in R4
cts                    578       +15.7       +8.2       as in R4
grt                    350       +12.2       +3.1       0 overflow, as in R4
route                  4,347     +51.3       +1.0       0 violations; slacks extracted
eco                    2,680     +51.3       +5.1       194 swaps, 1 driver upsized
fill, final, gds       286       +51.2       +5.1       extracted
views                  about 15  n/a         n/a        make -j4, one corner a session
=====================  ========  ==========  =========  ===================================

Hold ECO
========

The ECO now swaps toward 8 ps of hold at FF in place of 3 ps (commit
48ae177), because flat timing of a chip can read hold inside a block 4 to
6 ps worse than the block alone. On the extracted route it found 154
endpoints under 8 ps and swapped 154 LVT cells for their RVT twins, then 36
and 4 more in two further rounds. Two endpoints stayed under 8 ps, since no
cell on their paths had both an RVT twin and the setup room that the ECO
asks for at SS (``ECO_SWAP_SETUP_PS``), and no endpoint was below 0 ps, so no hold buffer was added. The flow's hold
slack at FF went from +1.0 to +5.1 ps, setup at SS stayed at +51.3 ps, and
the driver of u_llr_window.part_q[99] was upsized for its slew as in R4.
Five nets were rerouted, with no router violation left.

Sign-off
========

The release run checked every item, compared the committed views with the
rebuilt ones and the figures with ``runs/signoff.csv``, and printed the
verdict below. ``signoff/pending`` was empty.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  slack        54 of 54 items passed, 944 s
   PASS  power        4 of 4 items passed, 1259 s
   PASS  clocks       24 of 24 items passed, 1646 s
   PASS  ir           2 of 2 items passed, 1781 s
   PASS  drc          3 of 3 items passed, 2250 s
   PASS  faults       6 of 6 items passed, 604 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rdec: 31 passed; not applicable: frozen, antenna, levels

The other checks (lock, design, size, structure, bench, coverage, crossings,
equiv, placement, grid, lvs, electrical, parasitics, corners, gatesim, macros,
exceptions, constrained, sdc, routing, mutants, rtl and goals) passed too.
The kit has no antenna rules, nothing is frozen, and no macro is a hardened
block. The record run before it (``--record``, same build) also printed
SIGNOFF PASS, with 30 checks passed.

The sign-off tool's notes that bear on the figures: the DRC deck ran on 77
of the die's 384 windows, and 27,466 markers in 15 rules that stock blocks
break too were not judged; the LVS check traced metal and vias to the cells'
pins, since the kit has no LVS deck; the RTL comparison rests 17 of 42,605
compare points on 20,000 random cycles; power and drop rest on the macros'
stated figures and typical view, and paths that touch a macro are estimates.

The worst slacks of the func mode are listed below; capture and shift give
the same hold.

======  ==========  =========  =====================================================================
Corner  Setup, ps   Hold, ps   Worst hold path
======  ==========  =========  =====================================================================
SS      +51.2       +26.0      u_input.discard_count[0] to u_cfg.discard_seen_q[0]
TT      +231.5      +15.5      u_lane.msg_wdata[42] to u_lane.msg_wdata[43]
FF      +296.7      +8.0       several, among them u_lane.new_msg_c9[182] to
                               g_row[6].u_permute.bank_msg[1] and g_rotate[1].u_rotate.post_wdata[41]
                               to the posterior memory 1 (an estimate)
======  ==========  =========  =====================================================================

The worst setup path at SS runs from u_llr_window.fill_q[0] to the gate
enable of u_rowgen.u_pipe_gate.u_icg, as in R4. The flow's own worst hold,
+5.1 ps at FF, is on scan_in[2] to g_rotate[1].u_rotate.post_wdata[44],
which the flow times with scan_en free; the sign-off modes hold scan_en by
case analysis.

Before and after
================

=============================  ==========================  ==========================
Figure                         R4 (6dab7a2)                R5 (f845765)
=============================  ==========================  ==========================
verdict                        PASS                        PASS, --release
setup, SS (func)               +51.2 ps                    +51.2 ps
hold, FF (every mode)          +3.0 ps                     +8.0 ps
hold, TT / SS                  +13.8 / +26.0 ps            +15.5 / +26.0 ps
hold ECO                       7 swaps, 1 upsized          194 swaps, 1 upsized
core_clk skew routed, SS       38.2 ps                     38.2 ps
power (workload, TT)           117.9 mW                    117.9 mW (117.892)
static IR drop, VDD / VSS      1.57 / 1.45%                1.57 / 1.45%
wire length                    475,209 um                  475,209 um
cell area                      10,208 um2                  10,208 um2
DRC, router violations         0, 0                        0, 0
=============================  ==========================  ==========================

.. image:: r5_routed.png

Own checks
==========

``make own-checks`` ran after the record run on the same build and passed:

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
   timing_model: PASS ss, ff within 5 ps of flat timing

``make handoff RUN=R5`` wrote 18 files and MANIFEST.txt (commit f845765).


Timing models
=============

``make check-timing-model`` on the views of this run passed at SS and FF:
every port group and both clocks' insertion lie within 2.4 ps of flat timing
(Integration notes, section 7.2, lists the groups). In ``make
own-checks-fail`` a fast model written with the slow corner loaded as well
failed it by up to 278.4 ps (s_cfg_rvalid setup), and a missing Liberty
file failed it too:

.. code-block:: text

   timing-model-both-corners: timing_model: FAIL ff 14 over 5 ps (s_cfg out setup
     -278.4 ps at s_cfg_rvalid, m_dec out setup -261.5 ps at m_dec_tvalid,
     s_llr_tready setup -252.5 ps at s_llr_tready)
   timing-model-missing: timing_model: FAIL ff no file .../absent/rdec_ff.lib
   own-checks-fail: PASS every check failed on its bad inputs

The views of run R4 had four faults that this run's views no longer have:
the output arcs counted the SDC's port load twice (output setup 19 to 24 ps
pessimistic at SS), the clock pins had an ideal slew (insertion 6.6 ps
short), only the late clock to output was written (output hold 14 to 31 ps
optimistic, 150 to 190 ps on s_llr_tready, m_dec_tvalid and s_cfg_bvalid),
and the input checks were written without the block's derates (20 to 32 ps
optimistic at SS, 11.5 to 18 ps at FF). The resets cannot be modelled as the
SDC bounds them and are not compared. Only the func mode is modelled. The
models' area (18,231.4 um2) differs by 5.6 um2 from the area that the timing
tool reports for the same database (18,237.0 um2, read on run R4's views);
the cause was not looked into.

Not closed
==========

Two mutants of rdec_check_unit still survive the mutants check, which passes
with 29 of 30 and 19 of 20 caught. Neither can change an output under any
input sequence (Specification, section 13), and the bench may not look inside
the design, so no bench run can catch them. ``make formal`` proves the two
sequencer properties that the argument rests on.

The flow's own hold slack at FF is +5.1 ps, under the ECO's 8 ps aim, on two
endpoints that no swap could improve. The SRAM macros have only a typical
view, so every figure through their pins, their power and the drop are
estimates.
