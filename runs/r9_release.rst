=================================================
R9: release run from a clean clone, release 2.1
=================================================

What was run
============

A clean clone at b5fbe21, with ``build/`` linked to a new, empty folder
under /var/cache and an empty HOME, ran ``make final views`` at 8 threads:
every stage of release 2.1 from the RTL, with core_clk at 909 ps, to the
final database, GDS and views. No fault stopped it, and no file was edited
by hand. The commits after b5fbe21 (the ``cfg_reset_drop`` case, its extra
bench entry and the documents) change no input of a flow stage, and no stage
ran again when the clone moved to them.

The LEF that R9 wrote equals the committed one (release 2.0's) byte for
byte. The Liberty models were committed from R9's build at 1342a87, where
``make signoff SIGNOFF_ARGS=--record`` signed off both grades side by side
(7 cores each) and ran the own checks. Its rows of ``runs/signoff.csv`` were
committed at c323c5d, the release commit, where the same clone on the same
build ran ``signoff run signoff/NAME.toml --release`` for each configuration,
each with its own output folder.

The three repairs of release 2.1 are in b5fbe21 and before: the dropped-beat
count of ``rtl/rdec_input.sv`` (4c91454), the test-mode SDC (c3914a2) and the
utilization window of the own area check (b5fbe21). The hold ECO stage that
repairs to 10 ps in every mode (85668e0) is that of run E4 on the main line.

Verdicts
========

.. code-block:: text

   record run, 1342a87:
   SIGNOFF PASS rdec: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS rdec_1g1: 30 passed; not applicable: frozen, antenna, levels, record
   release run, c323c5d:
   SIGNOFF PASS rdec: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS rdec_1g1: 31 passed; not applicable: frozen, antenna, levels

The release runs' record check found every figure within 2% of the rows
that the record run wrote (18 of 18 items). ``signoff/pending`` is empty.
The record run with its own checks took about 17 minutes, and each release
run about 15 minutes beside the other. Every own check printed PASS:

.. code-block:: text

   scan_shift_sim: PASS 16 chains, 13589 flops, lengths 441 to 877, 973 shifts
   four_state_sim: PASS 29 control outputs, cycles 9 to 200 after reset release known
   clock_check: PASS SS rdec_final.odb (routed): core_clk insertion 281.7 ps skew 33.4 ps, cfg_clk insertion 294.7 ps skew 15.0 ps (limits 350 ps, 80 ps)
   area_check: PASS utilization 54.57 % (target 53 to 55 %), aspect 1.5000 (judged by signoff)
   vt_share: PASS SLVT 0.06 % of 69518 standard cells (limit 32 %)
   fanout_check: PASS worst register reaches 9 flops through buffers (u_sequencer.dp_sub[1]$_DFF_P_), 0 of 13649 registers over 64
   spare_check: PASS 60 groups, 720 spares free and 0 used, radius 4.05 of 8 um, reach inverter 32.9 of 36 um, gate2 31.2 of 36 um, complex 31.7 of 36 um, flop 29.7 of 36 um
   timing_model: PASS ss, ff within 5 ps of flat timing

``make own-checks-fail`` on the same build failed every check on its bad
inputs, the new one among them:

.. code-block:: text

   area-over-target: area_check: FAIL utilization 55.50 % (target 53 to 55 %), aspect 1.0000 (judged by signoff): utilization outside 53 to 55 %

The same input passes the old window of 52 to 56%.

The three repairs
=================

DISCARDED at R2 of cfg_rst_n
----------------------------

The case ``cfg_reset_drop`` (``tests/gen_cases.py``) drops one beat without
the header marker one core_clk edge before R2 of cfg_rst_n, at R2 and one
edge after, each from a 2-bit dropped-beat count of 0 to 3, and reads the
counters two or more cfg_clk cycles later. A waveform of the run showed each
beat at the intended edge. With release 2.0's ``rtl/rdec_input.sv`` put back
in a copy of the tree, the run fails:

.. code-block:: text

   CHECK FAIL cycle 1011: line 242: read 0x018 = 0x00000000, expected 0x00000001 under mask 0xffffffff
   run cfg_reset_drop: 1757 cycles, 131 beats in, 41 beats out, 8 check failures
   BENCH FAIL line 242: read 0x018 = 0x00000000, expected 0x00000001 under mask 0xffffffff

and so does the coverage check, which runs it as an extra bench
(``signoff run signoff/rdec.toml --only coverage``):

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 18 s
           error run: run test=cfg_reset_drop of rdec_tb does not pass: BENCH FAIL line 242: read 0x018 = 0x00000000, expected 0x00000001 under mask 0xffffffff

The eight failures are the four reads after a beat at R2 and the four reads
of the next subcase, whose running count carries the lost beat. With the
mended RTL it passes at 1,000 and 909 ps. The case is a thirteenth bench
run, over the design check's limit of twelve, so it is an extra bench: the
coverage and mutants checks of the record run ran it, and the release runs
leave it out.

Test-mode SDC
-------------

The delivered ``rdec_capture_ff.sdc`` of R9 carries the new setting:

.. code-block:: text

   set_case_analysis 1 [get_ports test_mode]
   set_case_analysis 0 [get_ports scan_en]
   set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]

Read with R9's final database and FF parasitics in OpenSTA, that file times
28,377 endpoints for hold (28,379 for setup); the same file without the last
line times 24,526 (24,528), so 3,851 endpoints behind the clock gates were
untimed before. OpenSTA prints warning STA-1521 for each SE pin (case value
against the propagated constant). The sign-off tool already timed those
registers, and its timed endpoints went from 85,133 (R8) to 85,139; it counts
the two settings as exceptions (12, from 10).

Utilization window
------------------

The routed utilization of R9 is 54.57%, inside 53 to 55%.

Flow
====

The stages are listed below with their times at 8 threads and the flow's
slacks on its own estimate or extraction, in ps, setup at SS and hold at FF,
at 909 ps.

=====================  ========  ====================  ====================
Stage                  Time, s   Before repair         After repair
=====================  ========  ====================  ====================
synthesis              26        n/a                   68,401 cells
floorplan to place     159       n/a                   n/a
clock tree             168       -90.8 / -40.1         +21.6 / +8.4
global route           94        -9.1 / +2.4           +14.4 / +4.1
detailed route         951       +30.8 / -2.7          n/a
hold ECO               440       +30.8 / -2.7          +30.8 / +10.0
fill, final, GDS       72        +30.8 / +8.3          n/a
views                  440       n/a                   one corner a session
=====================  ========  ====================  ====================

The tree stage's repair added 10 buffers, 3 upsized cells and 24 Vt swaps
for setup and 5,634 RVT hold buffers (release 2.0: 5,411); global route
added 3 buffers, 2 swaps and 1 hold buffer. Global routing ended with no
overflow, detailed routing with 0 violations and no antenna violation.

Before the hold ECO, 536 endpoints of the capture and shift modes were under
10 ps at FF (worst -2.7 ps, u_llr_mem.u_macro/wd_in[119]). The ECO swapped
669 LVT cells to RVT in five rounds (536, 103, 29, 1 and 0), and the repair
tool added one hold buffer; 2 nets were rerouted. After it, every mode
printed ``0 hold endpoints under 8.0 ps at FF``; two scan-input endpoints
stayed between 8 and 10 ps.

Sign-off timing
===============

The sign-off tool's worst slacks on its own extraction, func mode, in ps.
Hold is the same at both grades and in every mode.

======  ==================  ==================  ============================
Corner  Setup, 1.0 GHz      Setup, 1.1 GHz      Hold (both)
======  ==================  ==================  ============================
SS      +121.8              +30.8               +27.1
TT      +260.9              +169.9              +15.7
FF      +311.6              +220.6              +8.3
======  ==================  ==================  ============================

* Worst setup at both grades: u_sequencer.iter_q[1] to
  u_llr_window.llrs_left_q[10] (SS), the sequencer's last iteration into the
  LLR window (DR-23). At TT and FF the worst is the input port path
  s_llr_tvalid to u_input.llr_left_q[1]. The worst output path is
  u_core_reset.stage2_n to m_dec_tvalid, +79.8 ps at 1.1 GHz and +170.9 ps
  at 1.0 GHz (SS).
* Worst hold at FF, +8.3 ps in func, capture and shift:
  u_rowgen.dp_segmask[19] to the scan input of u_rowgen.head_mask_q[17]. At
  SS, +27.1 ps, u_rowgen.issued_chkvalid_q[35] to
  u_rowgen.dp_chkvalid[35]. The worst output hold is u_cfg.s_cfg_rdata[15]
  to s_cfg_rdata[15], +47.1 ps at FF.
* The 8 ps hold margin at FF (Specification, section 11.5) is met.

Endpoints by stage
==================

``make endpoints`` on the global-route database at 909 ps:

.. code-block:: text

   28379 endpoints; 75 within 10% of 909 ps (90.9 ps)

   Kind     Stage or unit             Near  Worst ps  Worst endpoint
   loop     2 subtract                   0     163.5  u_lane.bank_value[136]$_SDFF_PP1_/D
   loop     7 inverse permute            0     516.5  g_row[7].u_permute.bank_msg[18]$_DFF_P_/D
   control  u_cfg                       13      14.4  u_cfg.discarded_q[29]$_SDFF_PN0_/D
   control  u_llr_window                31      17.0  u_llr_window.llrs_left_q[10]$_SDFF_PN0_/D
   control  u_input                     25      25.4  u_input.llr_left_q[1]$_DFFE_PP_/D
   control  other flops                  2      32.6  _085619_/D
   ports    m_dec_tvalid                 1      60.0  m_dec_tvalid
   control  u_sequencer                  3      82.2  u_sequencer.rom_entry_q[12]$_DFFE_PP_/D

The whole table is in the Specification, section 15.2. The control paths
near the period at global route are those of release 2.0 (DR-23 to DR-25),
with less slack than in R8 (+53.7 ps at worst there); setup gains about
16 ps from global route to extraction, as the flow table shows.

Threshold voltages and leakage
==============================

``scripts/vt_share.py`` counts 69,518 standard cells: 61,991 LVT (89.17%),
7,483 RVT (10.76%) and 44 SLVT (0.06%). Of the 44, 19 are the clock tree
builder's dummy load inverters and 25 logic cells. ``make leakage`` gives,
in mW:

========  ======  ======  ======  ======  ======
Corner    SLVT    LVT     RVT     macros  total
========  ======  ======  ======  ======  ======
TT        0.0007  0.0709  0.0008  1.0312  1.1036
SS        0.0042  0.6919  0.0110  1.0312  1.7383
========  ======  ======  ======  ======  ======

Clock trees
===========

The own clock check, routed and extracted, over register and macro clock
pins (13,223 on core_clk, 443 on cfg_clk), in ps:

==========  ======  ==================  ==================
Clock       Corner  After the tree      Routed
                    insertion / skew    insertion / skew
==========  ======  ==================  ==================
core_clk    SS      310.4 / 40.6        281.7 / 33.4
core_clk    TT      240.4 / 33.2        218.4 / 28.2
core_clk    FF      200.8 / 29.2        182.8 / 25.5
cfg_clk     SS      303.9 / 14.3        294.7 / 15.0
cfg_clk     TT      223.1 / 10.2        217.4 / 11.2
cfg_clk     FF      177.6 / 8.2         176.8 / 13.1
==========  ======  ==================  ==================

The sign-off clocks check holds the 261 core_clk port registers within
10.7 ps of the mean at SS in the func mode, and the 70 cfg_clk ones within
6.5 ps (FF).

Power and static drop
=====================

The sign-off power on the workload run at TT, with the macros' stated
estimates (36.0 mW), and the static drop on that power:

==========  ==========  ===========================  ===========================
Grade       Power, mW   Drop VDD                     Drop VSS
==========  ==========  ===========================  ===========================
1.0 GHz     118.18      1.57%, 11.0 mV, bank 2       1.44%, 10.1 mV, bank 2
1.1 GHz     126.20      1.67%, 11.7 mV, bank 2       1.54%, 10.8 mV, bank 2
==========  ==========  ===========================  ===========================

Figures against R8
==================

========================================  ===================  ===================
Figure                                    R8 (release 2.0)     R9 (release 2.1)
========================================  ===================  ===================
Setup WNS at SS, 1.0 GHz                  +143.6 ps            +121.8 ps
Setup WNS at SS, 1.1 GHz                  +52.6 ps             +30.8 ps
Hold WNS at FF, every mode                +5.2 ps              +8.3 ps
Hold WNS at TT / SS                       +15.2 / +28.3 ps     +15.7 / +27.1 ps
core_clk insertion / skew, SS, routed     289.3 / 39.1 ps      281.7 / 33.4 ps
core_clk skew, TT / FF                    32.1 / 27.8 ps       28.2 / 25.5 ps
cfg_clk insertion / skew, SS              292.7 / 11.1 ps      294.7 / 15.0 ps
Power, workload, TT, 1.0 / 1.1 GHz        118.13 / 126.15 mW   118.18 / 126.20 mW
Static drop VDD / VSS, 1.0 GHz            1.57 / 1.44%         1.57 / 1.44%
Static drop VDD / VSS, 1.1 GHz            1.67 / 1.54%         1.67 / 1.54%
Leakage, TT / SS                          1.1044 / 1.7441 mW   1.1036 / 1.7383 mW
SLVT share                                0.09% (61 cells)     0.06% (44 cells)
Standard cells, routed                    69,219               69,518
Cell area (sign-off)                      10,282.3 um2         10,320.9 um2
Utilization                               54.45%               54.57%
Wire length                               471,436 um           474,557 um
Synthesized cells                         68,247               68,401
Hold buffers after the tree               5,411                5,634
Bench throughput, rate 0.35               217.2 / 238.7 Mb/s   217.2 / 238.7 Mb/s
Timed endpoints (sign-off)                85,133               85,139
Exceptions (sign-off)                     10                   12
Worst fan-out through buffers             9 flops              9 flops
Spares                                    720 in 60 groups,    720 in 60 groups,
                                          reach 34.0 um        reach 32.9 um
LEF                                       release 1.2's,       release 2.0's,
                                          byte for byte        byte for byte
========================================  ===================  ===================

The synthesized netlist has 154 cells more for one flop of RTL, the placed
design 223 more hold buffers, and setup at SS is 21.8 ps lower, now on the
sequencer to LLR window path. Where the cells went and why that path lost
slack were not analysed.

Pictures
========

.. image:: r9_routed.png

The routed block: the eight macros, the clock pins on the north edge, the
LLR port on the west and the decoded port on the east.

.. image:: r9_spares.png

The 60 spare groups of release 2.1's base layers, none used.

Not run
=======

No flat timing of a chip was run. The ``cfg_reset_drop`` case is not part of
the release runs' bench (extra bench, above). The drop with the macro
estimates scaled by 1.1 is a proportion, not a run. No power breakdown by
load (``make power``) was made for this release; its power figures are the
sign-off tool's.
