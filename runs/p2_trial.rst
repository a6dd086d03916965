=================================
Run P2: placed trial at 1.1 GHz
=================================

P2 ran the flow of commit 6a2a7f5 from release 1.2's RTL to global route at
8 threads, with core_clk at 909 ps and cfg_clk at 1,818 ps, the scan flops,
clock gates, 5% OCV, 10% on the macros and 30 ps of setup uncertainty in. It
judged the 1.1 GHz grade before any routing. Synthesis took a 640 ps delay
target in place of 700, and timing repair could use SLVT cells. The outline
was held at release 1.2's 556 rows, which the outline rule also gives
(54.5% estimated). The endpoint table was made by ``make endpoints`` at
6e4a459 on the same database.

Slack by stage
==============

Each stage used its own parasitic estimate. Release 1.1's base (run R6, the
base of R7) at 1.0 GHz is listed beside it.

===========================  ===================  ===================
Stage                        R6 at 1,000 ps       P2 at 909 ps
                             setup SS / hold FF   setup SS / hold FF
===========================  ===================  ===================
Placed, ideal clocks         n/a                  -57.1 / -15.2
Tree built, before repair    n/a                  -92.4 / -41.9
Tree stage, after repair     +15.0 / +8.5         +15.5 / +8.2
Global route, before repair  +3.0 / -8.5          -11.7 / -10.2
Global route, after repair   +14.1 / +3.2         +13.3 / +3.0
===========================  ===================  ===================

The repair after the tree took the 51 violating endpoints to +15.5 ps with
17 threshold-voltage swaps, 5 upsized cells and 6 buffers, and added 5,411
RVT hold buffers. At global route it swapped 17 more cells and added 40 hold
buffers. Global routing ended with no overflow (M2 40.7%, M3 31.8%, M4
23.7% of the resources). The design area grew from 17,928 um2 placed (53%)
to 18,584 um2 (54%). The database holds 61 SLVT cells (0.09% of 69,219),
6,616 RVT and 62,542 LVT (``scripts/vt_share.py``).

Endpoints by stage
==================

The table below gives the worst setup slack at SS of each loop stage
(Specification, section 5.2) and of each unit with endpoints within 10% of
the period (90.9 ps), at global route after repair.

.. code-block:: text

   28377 endpoints; 131 within 10% of 909 ps (90.9 ps)

   Kind     Stage or unit             Near  Worst ps  Worst endpoint
   loop     0 read addresses             0     222.1  g_post_mem[0].u_post_mem.u_macro/raddr_in[3]
   loop     1 access, rotate             0     267.2  g_rotate[0].u_rotate.post_lane[0]$_DFF_P_/D
   loop     2 subtract                   0     155.0  u_lane.bank_value[48]$_SDFF_PP1_/D
   loop     3 permute                    0     253.7  g_row[2].u_permute.position_mag[11]$_DFF_P_/D
   loop     4, 5 segmented minimum       0     216.4  g_row[3].u_check_unit.others_min[4]$_SDFF_PP1_/D
   loop     6 offset                     0     295.7  g_row[3].u_check_unit.position_msg[4]$_SDFF_PP0_/D
   loop     7 inverse permute            0     520.3  g_row[7].u_permute.bank_msg[22]$_DFF_P_/D
   loop     8 add                        0     238.4  u_lane.post_update[300]$_SDFF_PP1_/D
   loop     9 inverse rotate             0     277.6  g_rotate[4].u_rotate.rotated_update[19]$_DFF_P_/D
   loop     10 transport                 0     356.1  u_lane.msg_wdata[77]$_SDFF_PN0_/D
   loop     11 write                     0     501.3  g_msg_mem[0].u_msg_mem.u_macro/wd_in[73]
   control  u_cfg                        4      13.3  u_cfg.frames_q[31]$_SDFFE_PN0P_/D
   control  clock gate enables           1      19.9  u_rowgen.u_pipe_gate.u_icg/ENA
   control  u_llr_window                30      23.0  u_llr_window.next_word_q[7]$_SDFF_PN0_/D
   control  u_sequencer                 69      36.3  u_sequencer.rom_entry_q[33]$_DFFE_PP_/D
   control  u_input                     16      39.4  u_input.tready_q$_SDFF_PN1_/D
   control  u_rowgen                     8      64.7  u_rowgen.count[10]$_DFF_P_/D
   ports    s_llr_tready                 1      75.0  s_llr_tready
   control  other flops                  2      85.3  _085468_/D

No loop stage comes near the period, so no RTL re-balancing is needed. The
tight endpoints are the control cones of the design review, DR-23 (the
sequencer's last iteration to the LLR window, and the window's fill count to
the row generator and its clock gate), the cfg_clk counters fed from
core_clk (DR-25) and the input port registers (DR-24). By port group the
worst output paths are s_llr_tready +75.0 ps, m_dec_tvalid +95.4 ps,
scan_out +255.7 ps and s_cfg_rvalid +286.7 ps.

The worst path is the row generator's clock gate enable, from
u_llr_window.fill_q[0] through 16 cells, six of them SLVT:

.. code-block:: text

   325.3  u_llr_window.fill_q[0]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
   632.3  place2918/Y (BUFx6f_ASAP7_75t_SL)
   722.2  _111002_/Y (AND4x1_ASAP7_75t_SL)
   981.1  u_rowgen.u_pipe_gate.u_icg/ENA (ICGx4_ASAP7_75t_L)
   1051.0 u_rowgen.u_pipe_gate.u_icg/CLK, 162.6 ps of clock network
   1001.0 data required time (50 ps gate setup)
   19.9   slack (MET)

Clock trees
===========

After the tree stage the core_clk arrivals at SS run from 270.9 to 314.3 ps
over the flops and from 284.3 to 300.2 ps over the 13 macro clock pins, so
the skew over registers and macro pins is 43.4 ps, against 59.8 ps (248.9 to
308.7 ps) in R6's tree stage. The tree stage no longer takes a net whose only
non-buffer input is one of the tree builder's dummy loads for a leaf net, so
posterior bank 0 hangs on the level-6 net beside it like the other banks. At
global route the span is 47.7 ps (281.7 to 329.4 ps). cfg_clk took four
padding buffers and ends 1.9 ps before core_clk's mean at SS.

Pictures
========

.. image:: p2_placed.png

.. image:: p2_congestion.png

The placement follows the floorplan's channels between the macros, and the
congestion map shows no hot spot at the channel mouths.

Not run
=======

P2 was stopped after global route. Its routed timing, hold after the ECO,
power and drop are those of run R8, which builds the same flow from an empty
folder.
