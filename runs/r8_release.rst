=================================================
R8: release run from a clean clone, release 2.0
=================================================

What was run
============

A clean clone at 3685255, with ``build/`` linked to a new, empty folder
under /var/cache and an empty HOME, ran ``make views`` at 8 threads: every
stage of release 2.0 from release 1.2's RTL, with core_clk at 909 ps
(``RDEC_CORE_PS = 909``), to the final database, GDS and views. Two faults
were found on the way. Each was fixed in the tree, committed, and the build
went on from the stage that the fix changes, with no hand edit of a file:

* In a first clone at 6a2a7f5 the fill stage stopped (DPL-0050, no fillers
  for SLVTN), since the filler list named no SLVT filler. Fixed at 3685255.
  That clone's machine was then replaced, so the build started again from an
  empty folder at 3685255; every stage up to global route gave the figures
  of run P2 again.
* The view stage stopped at ``rdec_func_ss.sdc``: the delivered SDC writer
  refused the line with the func SDC's new test-port budget variable
  (``$test_ps``) unresolved. Fixed at 1cead3d, which evaluates the speed
  grade's numbers; the views were built again from the delivered SDCs on.

The LEF that R8 wrote equals the committed one (release 1.2's) byte for
byte. The Liberty models were committed from R8's build at 268ebc9. At
268ebc9 ``make signoff SIGNOFF_ARGS=--record`` signed off both grades side
by side (``signoff/rdec.toml`` and ``signoff/rdec_1g1.toml``, 7 cores each)
and ran the own checks. Its rows of ``runs/signoff.csv`` were committed at
411cda3, the release commit, where a second clean clone on the same build
ran ``signoff run signoff/NAME.toml --release`` for each configuration, each
with its own output folder.

Verdicts
========

.. code-block:: text

   record run, 268ebc9:
   SIGNOFF PASS rdec: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS rdec_1g1: 30 passed; not applicable: frozen, antenna, levels, record
   release run, 411cda3:
   SIGNOFF PASS rdec: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS rdec_1g1: 31 passed; not applicable: frozen, antenna, levels

The release runs' record check found every figure within 2% of the rows
that the record run wrote (18 of 18 items). ``signoff/pending`` is empty.
The record run and its own checks took 1,933 s; each release run took about
25 minutes beside the other. Every own check printed PASS (scan shift,
four-state, clocks, area, SLVT share, fan-out, spares, timing models).

Flow
====

The stages are listed below with the flow's slacks on its own estimate or
extraction, in ps, setup at SS and hold at FF, at 909 ps. Stage times are
those of R8's build at 8 threads.

=====================  ========  ====================  ====================
Stage                  Time, s   Before repair         After repair
=====================  ========  ====================  ====================
synthesis              42        n/a                   68,247 cells
floorplan to place     237       -57.1 / -15.2         n/a
                                 (placed, ideal)
clock tree             275       -92.4 / -41.9         +15.5 / +8.2
global route           147       -11.7 / -10.2         +13.3 / +3.0
detailed route         1,457     +53.7 / -0.3          n/a
hold ECO               105       +53.7 / -0.3          +53.7 / +3.4
fill, final, GDS       113       +53.7 / +3.4          n/a
views                  about     n/a                   one corner a session
                       700
=====================  ========  ====================  ====================

The tree stage's repair took 51 violating endpoints to +15.5 ps with 17
threshold-voltage swaps, 5 upsized cells and 6 buffers, and added 5,411 RVT
hold buffers; global route added 40 more. Global routing ended with no
overflow, and detailed routing with 0 violations and no antenna violation.
Setup gained 40 ps from global route to extraction, as the kit's notes lead
one to expect. The hold ECO swapped 243 LVT cells to RVT in three rounds, and
a fourth found 10 endpoints still under the 8 ps margin that no swap could
improve; it adds buffers only below 0 ps, so none were added.

Sign-off timing
===============

The sign-off tool's worst slacks on its own extraction, func mode, in ps.
Hold is the same at both grades, since it does not depend on the period.

======  ==================  ==================  ============================
Corner  Setup, 1.0 GHz      Setup, 1.1 GHz      Hold (both)
======  ==================  ==================  ============================
SS      +143.6              +52.6               +28.3
TT      +273.9              +182.9              +15.2
FF      +345.6              +254.6              +5.2
======  ==================  ==================  ============================

* Worst setup at both grades: s_llr_tvalid to u_input.tready_q (SS), an
  input port path of the s_llr_* budget (424 ps inside at 909 ps). The worst
  output path is u_core_reset.stage2_n to s_llr_tready, +84.2 ps at
  1.1 GHz and +175.2 ps at 1.0 GHz (SS).
* Worst hold: scan_in[5] to u_rowgen.partition_q[58] (the scan input pin
  SI) at FF and TT, +5.2 ps and +15.2 ps, an input port path in the func
  mode; at SS u_input.discard_count[1] to u_cfg.discard_seen_q[1], +28.3 ps,
  a crossing from core_clk to cfg_clk. The worst output hold is
  u_sequencer.line_addr_q[164] to scan_out[12], +47.0 ps at FF.
* The 8 ps hold margin at FF (Specification, section 11.5) is missed by
  2.8 ps on the port path above.

Endpoints by stage
==================

``scripts/endpoint_slacks.tcl`` on the final database with the SS parasitics
of the views, at 909 ps (``scripts/endpoint_stages.py``). The same table on
the global-route database is in ``make endpoints`` and the record of P2.

.. code-block:: text

   28377 endpoints; 63 within 10% of 909 ps (90.9 ps)

   Kind     Stage or unit             Near  Worst ps  Worst endpoint
   loop     0 read addresses             0     256.1  g_post_mem[0].u_post_mem.u_macro/raddr_in[3]
   loop     1 access, rotate             0     293.7  g_rotate[1].u_rotate.post_lane[0]$_DFF_P_/D
   loop     2 subtract                   0     163.5  u_lane.bank_value[48]$_SDFF_PP1_/D
   loop     3 permute                    0     259.6  g_row[2].u_permute.position_mag[11]$_DFF_P_/D
   loop     4, 5 segmented minimum       0     237.9  g_row[3].u_check_unit.others_min[4]$_SDFF_PP1_/D
   loop     6 offset                     0     317.2  g_row[3].u_check_unit.position_msg[4]$_SDFF_PP0_/D
   loop     7 inverse permute            0     529.9  g_row[7].u_permute.bank_msg[19]$_DFF_P_/D
   loop     8 add                        0     241.4  u_lane.post_update[296]$_SDFF_PP1_/D
   loop     9 inverse rotate             0     286.7  g_rotate[1].u_rotate.rotated_update[19]$_DFF_P_/D
   loop     10 transport                 0     377.7  u_lane.msg_wdata[77]$_SDFF_PN0_/D
   loop     11 write                     0     483.4  g_msg_mem[0].u_msg_mem.u_macro/wd_in[113]
   control  u_llr_window                25      53.7  u_llr_window.next_word_q[3]$_SDFF_PN0_/D
   control  clock gate enables           1      53.9  u_rowgen.u_pipe_gate.u_icg/ENA
   control  u_input                      5      56.3  u_input.tready_q$_SDFF_PN1_/D
   control  u_sequencer                 27      61.7  u_sequencer.rom_entry_q[33]$_DFFE_PP_/D
   control  u_rowgen                     2      70.4  u_rowgen.count[10]$_DFF_P_/D
   control  u_cfg                        2      73.3  u_cfg.frames_q[31]$_SDFFE_PN0P_/D
   ports    s_llr_tready                 1      80.6  s_llr_tready

Every loop stage keeps at least 163.5 ps (subtract) at 909 ps, so no RTL
re-balancing was needed. The 63 endpoints within 10% of the period are
control and port paths, all at +53.7 ps or more.

Threshold voltages and leakage
==============================

``scripts/vt_share.py`` counts 69,219 standard cells: 62,299 LVT (90.00%),
6,859 RVT (9.91%) and 61 SLVT (0.09%, against the 32% limit). Of the 61,
26 are the clock tree builder's dummy load inverters (``clkload*``), which
it took from the SLVT library: 15 on the gated slot clocks of the LLR
window, 5 on the row generator's gated clocks, 5 on cfg_clk and 1 on each of
two core_clk nets. 35 are logic: seven OR5x1 and the cells around them
in the 32-bit DISCARDED carry chain into u_cfg (DR-25), the row generator's
restart and clock gate enable (AND4x1, BUFx6f, INVx4) and the LLR window's
ready buffers (DR-23), the sequencer's read-word decode (AO32x1, AND4x1,
OR2x2), and two long-wire buffers. The physical-only SLVT fillers (416) are
not counted.

``make leakage`` (``scripts/leakage.tcl``, the flow's timing tool on the
final database) gives, in mW:

========  ======  ======  ======  ======  ======
Corner    SLVT    LVT     RVT     macros  total
========  ======  ======  ======  ======  ======
TT        0.0009  0.0715  0.0007  1.0312  1.1044
SS        0.0051  0.6983  0.0095  1.0312  1.7441
========  ======  ======  ======  ======  ======

Release 1.2 (R7) leaked 1.107 mW at TT and 1.7245 mW at SS on the same
script; the SLVT cells add 0.0009 mW at TT. The macros' figure is their
typical view's at both corners.

Clock trees
===========

The own clock check, routed and extracted, over register and macro clock
pins (13,222 on core_clk, 443 on cfg_clk), in ps:

==========  ======  ==================  ==================
Clock       Corner  After the tree      Routed
                    insertion / skew    insertion / skew
==========  ======  ==================  ==================
core_clk    SS      314.3 / 43.4        289.3 / 39.1
core_clk    TT      241.8 / 36.2        222.8 / 32.1
core_clk    FF      201.3 / 31.9        185.8 / 27.8
cfg_clk     SS      297.7 / 9.9         292.7 / 11.1
cfg_clk     TT      221.7 / 10.2        221.4 / 14.3
cfg_clk     FF      179.6 / 11.4        181.2 / 16.4
==========  ======  ==================  ==================

core_clk's skew over registers and macro clock pins is 39.1 ps at SS,
within the Specification's 50 ps aim (58.2 ps in R7). The sign-off clocks
check holds the 260 core_clk port registers within 13.7 ps of the mean at
SS (10.7 and 9.0 ps at TT and FF; limit 45.5 ps at 1.1 GHz) and the 70
cfg_clk ones within 9.9 ps (FF).

Power and static drop
=====================

The sign-off power on the workload run at TT, with the macros' stated
estimates of the locked limits (36.0 mW, given for the 1.0 GHz block), and
the static drop on that power:

==========  ==========  ===========================  ===========================
Grade       Power, mW   Drop VDD                     Drop VSS
==========  ==========  ===========================  ===========================
1.0 GHz     118.13      1.57%, 11.0 mV, bank 2       1.44%, 10.1 mV, bank 3
1.1 GHz     126.15      1.67%, 11.7 mV, bank 2       1.54%, 10.8 mV, bank 3
==========  ==========  ===========================  ===========================

With the macros' stated estimates scaled by 1.1 (39.6 mW), the 1.1 GHz
power would be about 129.8 mW, and the drop, taken in proportion to the
power, about 12.0 mV (1.72%) on VDD and 11.1 mV (1.58%) on VSS. This is an
estimate by proportion, not a run.

Figures against R7
==================

========================================  ===================  ===================
Figure                                    R7 (release 1.2)     R8 (release 2.0)
========================================  ===================  ===================
Setup WNS at SS, 1.0 GHz                  +44.4 ps             +143.6 ps
Setup WNS at SS, 1.1 GHz                  not signed off       +52.6 ps
Hold WNS at FF                            +8.0 ps              +5.2 ps
Hold WNS at TT / SS                       +15.3 / +27.6 ps     +15.2 / +28.3 ps
core_clk insertion / skew, SS, routed     289.8 / 58.2 ps      289.3 / 39.1 ps
core_clk skew, TT / FF                    46.7 / 44.1 ps       32.1 / 27.8 ps
cfg_clk insertion / skew, SS              291.8 / 11.4 ps      292.7 / 11.1 ps
Power, workload, TT                       118.05 mW            118.13 (1.0 GHz),
                                                               126.15 (1.1 GHz)
Static drop VDD / VSS                     1.57 / 1.45%         1.57 / 1.44%
                                                               (1.0 GHz),
                                                               1.67 / 1.54%
                                                               (1.1 GHz)
Leakage, TT / SS                          1.107 / 1.7245 mW    1.1044 / 1.7441 mW
SLVT share                                0%                   0.09% (61 cells)
Standard cells, routed                    69,051               69,219
Cell area (sign-off)                      10,286.8 um2         10,282.3 um2
Utilization                               54.5%                54.45%
Wire length                               474,652 um           471,436 um
Synthesized cells                         68,247               68,247
Bench throughput, rate 0.35               217.2 Mb/s           217.2 Mb/s (1.0),
                                                               238.7 Mb/s (1.1)
Worst fan-out through buffers             9 flops              9 flops
Spares                                    720 in 60 groups,    720 in 60 groups,
                                          reach 32.9 um        reach 34.0 um
LEF                                       release 1.0's        release 1.2's,
                                                               byte for byte
========================================  ===================  ===================

Timing repair at 909 ps added 17 swaps, 5 upsized cells and 6 buffers after
the tree and 17 swaps at global route; the design area after the tree and
repair was 18,584 um2 at global route (54%), as in P2.

Pictures
========

.. image:: r8_routed.png

The routed block: the eight macros, the core_clk and cfg_clk pins on the
north edge, the LLR port on the west and the decoded port on the east.

.. image:: r8_spares.png

The 60 spare groups of release 2.0's base layers, none used.

Not run
=======

No flat timing of a chip was run, so the 8 ps hold margin's purpose (a
chip's flat analysis reading hold inside the block worse) is not tested.
The drop with the macro estimates scaled by 1.1 is the proportion above,
not a run.
