=================================================
R7: release run from a clean clone, release 1.2
=================================================

What was run
============

A clean clone with ``build/`` linked to a new, empty folder under /var/cache
and an empty HOME ran ``make base`` at ed7b835 at 8 threads. That checked
out release 1.1's commit 1fdbf51 into ``build/base/rdec-1.1`` and ran its own
``make final`` there, every stage from synthesis to the final database and
GDS, in 5,482 s. The base's DEF is R6's byte for byte, and its digest of
instances, masters, places, orientations and fill equals R6's
(``eco/base_1_1.sha256``)::

   base_digest: 13d3c74c4ccc0ccc80020ad6f6cac9c75c074e1e11f403b35b338b4be8ea899f  559272 instances, 0 fill shapes
   base_digest: PASS equal to eco/base_1_1.sha256

The clone then took the later commits by ``git pull``, which left the base
as built (its stamps are those of release 1.1's own Makefile), and ran
``make signoff SIGNOFF_ARGS=--record`` at 2ae987d: release 1.2's synthesis,
the ECO stage, the final database, GDS and views. Three faults of the
Makefile were found on the way and fixed:

* ``make signoff`` did not build the synthesized netlist that sign-off
  compares against (2a2e7e9), and the release's final stage did not wait for
  the FF libraries (f9badc3). Both were made in the same clone, from those
  commits' rules, while the ECO route ran.
* The frozen layers named V4 to M6 as held, which the change does not keep
  (2610f88, below).
* The release database failed its own digest check, ``make
  release-digest``, which stopped the build before the sign-off, and its LEF
  differed from release 1.1's in the order of its pins (389a3f7, below).

At 389a3f7 the same clone rebuilt the final stage and the views. A first
``make signoff SIGNOFF_ARGS="--record --release"`` was refused by the
sign-off tool (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``). The two runs were then made side
by side on the same build, each with its own output folder:
``make signoff SIGNOFF_ARGS=--record`` in the clone, which renewed
``runs/signoff.csv`` and ran the own checks, and ``signoff run
signoff/rdec.toml -j 6 --release`` in a second clean clone of 389a3f7 whose
``build/`` links to the same folder. The release run compared its figures
with the rows of R6 in ``runs/signoff.csv``, since the record run had not
ended.
The release run printed SIGNOFF PASS with ``signoff/pending`` empty, and the
record run printed SIGNOFF PASS as well (31 passed, record not applicable
since it wrote the figures). Its renewed ``runs/signoff.csv`` and the
Liberty models that the build wrote were committed after the release
commit.

Flow
====

The stages of the release build are listed below. Slacks are the flow's, in
ps, setup at SS and hold at FF, on its own extraction.

=========================  ========  ==========  =========  ====================================
Stage                      Time, s   Setup       Hold, FF   Note
=========================  ========  ==========  =========  ====================================
base (release 1.1)         5,482     +44.4       +6.8       R6's database, digest equal
synth (release 1.2 RTL)    97        n/a         n/a        68,269 cells, the reference netlist
release_edit               22        n/a         n/a        28 pins moved, 8 nets created
release route, 5 passes    about     n/a         n/a        18 nets routed, 3 trimmed,
                           1,520                            69,266 held
release_restore            11        n/a         n/a        4,833 LOCKED cells, supply pins
release_final, gds         205       +44.4       +6.8       extracted
views                      about     n/a         n/a        one corner a session
                           1,100
=========================  ========  ==========  =========  ====================================

The first build of the final stage, before ``flow/eco_restore.py`` existed,
failed the base digest (``make release-digest``) and wrote an abstract whose
pins came in another order than release 1.1's: the database read from the
spliced DEF had its 4,833 LOCKED cells as FIRM and its supply pins first.
The restore stage sets both back from the base, after which the digest and
the LEF equal R6's.

Change
======

The equivalence check of ``signoff/rdec_base_diff.toml`` on release 1.1's
final database against release 1.2's synthesized netlist failed on exactly
three registers, the ones that the change list rebuilds::

   fail registers: 3 of 13592 registers' next states differ from the synthesised netlist:
        u_cfg.s_cfg_rdata[1], u_cfg.s_cfg_rdata[8], u_output.error_toggle

With the change list applied to that database, before any routing, the same
check passed on all 13,592 registers. The review of the change (design
review, DR-21) proved the three patched next states against the 1.2 netlist
and a model written from the RTL, and found one gap in the Interface
specification's text, since fixed.

The new bench cases ran once against release 1.1's RTL (run B2): five of the
twelve runs failed, among them these lines::

   backpressure: line 346: read 0x020 = 0x00000000, expected 0x00000102 under mask 0xffffffff
   cfg_reset: line 761: read 0x020 = 0x00000000 in the first cycle after the cfg reset, expected 0x00000102 under mask 0xffffffff
   core_reset: line 779: read 0x020 = 0x00000000 in the first cycle after the core reset, expected 0x00000102 under mask 0xffffffff
   core_reset: line 1208: read 0x014 = 0x00000006, expected 0x00000000 under mask 0xffffffff
   core_reset: line 1352: read 0x014 = 0x00000007 in the first cycle after the core reset, expected 0x00000001 under mask 0xffffffff
   errors: line 1396: read 0x014 = 0x0000000b, expected 0x0000000a under mask 0xffffffff
   event_parity: line 386: read 0x014 = 0x00000013, expected 0x0000000e under mask 0xffffffff
   BENCH FAIL line 779: read 0x020 = 0x00000000 in the first cycle after the core reset, expected 0x00000102 under mask 0xffffffff

On release 1.2's RTL all twelve runs pass.

ECO route
=========

The change list moved 28 pins and created 8 nets. The stage touched 21 nets:
18 that it routed whole (the 8 new nets and the 10 existing nets that gained
or lost a pin) and the tie nets of groups 19, 21 and 57, which only lost pins
and were trimmed of the branches to them. The other 69,266 nets were held as
fixed special wiring. The router saw no corner spacing against the held
wires, so each pass was checked again with ordinary wires, and its markers
became keep-outs for the next:

=====  ===========================  ==========
Pass   Markers on touched nets      Keep-outs
=====  ===========================  ==========
1      12 (corner spacing, M2, M3)  0
2      4                            12
3      4                            16
4      2                            20
5      0                            22
=====  ===========================  ==========

Every marker lay between a touched net and a held one, most in the dense
read decode of the configuration unit beside group 19.

Trials on the same base in the development build decided the method. Keep-outs
grown by one M2 track blocked a spare's pin access (a short with the
keep-out). A non-default rule of twice the spacing on the touched nets left
208 router markers after 64 iterations. Routing again the held nets that a
marker names gave 72 markers in place of 12. Keep-outs of the markers' own
boxes were clean at pass 5.

Four of the nets that gain a spare input (_026149_, _026905_, _026906_ and
_026910_) had M5 and M6 wiring in release 1.1, which goes when they are
routed again on M2 to M4. The frozen check therefore holds the masks V0 and
V6 to Pad, and the change alters M1 to M6 and V1 to V5.
The frozen check's run with every layer listed, on the development build of
the same change, counted the changes below; the release run holds the nine
unchanged layers.

==============  ==================================================
Layers          Changes (nets)
==============  ==================================================
M1, V1, M2      21 (new VIA12 at the touched pins)
V2, M3          20
V3, M4          17
V4, M5          4 (VIA45 gone from _026149_, _026905_, _026906_,
                _026910_)
V5, M6          1 (VIA56 gone from _026905_)
V0, V6 to Pad   0
==============  ==================================================

Sign-off
========

The release run at 389a3f7 checked every item and printed the verdict below.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  frozen       14 of 14 items passed, 512 s
   PASS  equiv        6 of 6 items passed, 702 s
   PASS  slack        54 of 54 items passed, 761 s
   PASS  power        4 of 4 items passed, 928 s
   PASS  ir           2 of 2 items passed, 1273 s
   PASS  clocks       24 of 24 items passed, 1930 s
   PASS  drc          3 of 3 items passed, 2416 s
   PASS  rtl          7 of 7 items passed, 2461 s
   PASS  faults       10 of 10 items passed, 254 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rdec: 32 passed; not applicable: antenna, levels

The other checks (lock, size, design, structure, grid, placement, crossings,
coverage, parasitics, electrical, corners, lvs, bench, macros, routing,
gatesim, exceptions, constrained, sdc, mutants and goals) passed too. The
frozen check's items and figures were these:

.. code-block:: text

   pass base_layers 0 changes        pass layer/V0 0 changes
   pass clock_tree 0 changes         pass layer/V6 to layer/Pad 0 changes each
   pass pins 0 changes
   pass pin_order 0 changes          cells_added 0, cells_removed 0,
   pass outline 0 changes            cells_resized 0, cells_moved 0,
                                     nets_rerouted 21

``equiv`` proved all 13,592 registers' next states, 109 outputs and 1,393
macro inputs of the release database equal to release 1.2's synthesized
netlist, and ``rtl`` compared the netlist with release 1.2's RTL (17 of
42,635 points on 20,000 random cycles, as in R6). The ten planted faults,
the four new ones among them, each failed their check; the record check
found R7's figures within 2% of R6's recorded ones.

The worst slacks of the func mode are those of R6: setup +44.4 ps at SS from
u_sequencer.last_iter_q[2] to u_llr_window.fill_q[1], and hold +8.0 ps at FF
from u_llr_window.g_slot[1].word_q[0] to g_slot[0].word_q[0] (a scan path).
No changed path is among the worst.

Before and after
================

The figures of release 1.1 (run R6) and release 1.2 (run R7) are listed
below, from the sign-off's report of each. Only the wires of the 21 touched
nets differ, so the figures hardly move.

=====================================  ==================  ==================
Figure                                 R6 (1fdbf51)        R7 (389a3f7)
=====================================  ==================  ==================
verdict                                PASS, --release     PASS, --release
setup, SS / TT / FF (func)             +44.4 / +229.6 /    +44.4 / +229.5 /
                                       +297.3 ps           +297.4 ps
hold, FF / TT / SS (every mode)        +8.0 / +15.3 /      +8.0 / +15.3 /
                                       +27.6 ps            +27.6 ps
clock insertion / skew (sign-off)      285.2 / 43.2 ps     285.3 / 43.2 ps
port skew                              14.2 ps             14.2 ps
utilization                            54.47%              54.47%
standard-cell area                     10,286.8 um2        10,286.8 um2
placed cells                           69,051              69,051
cells added, removed, resized, moved   n/a                 0, 0, 0, 0
nets rerouted                          n/a                 21
power (workload, TT)                   118.05 mW           118.05 mW
clock power, leakage                   8.35, 1.1065 mW     8.35, 1.1065 mW
static IR drop, VDD / VSS              1.57 / 1.45%        1.57 / 1.45%
wire length                            474,518 um          474,652 um
vias                                   708,226             708,487
DRC, router violations                 0, 0                0, 0
DRC markers in stock-block rules       27,701              27,698
synthesized cells (files.synth)        68,218              68,247
=====================================  ==================  ==================

The sign-off clock figures are over the registers. The skew over registers
and macro clock pins is the project's clock check's (below).

Changed paths
=============

``make release-paths`` times the three registers and the three inputs of
existing cells that the change list moves, on each database's own
extraction.

The worst slacks are listed below, setup at SS and hold at FF, in ps, with
the flow's extraction of each database. The registers' worst paths come from
the reset synchronizers and other logic, which the change does not touch.
The paths through the three moved inputs are the changed terms.

===================================  ===============  ===============
Path                                 R6 setup / hold  R7 setup / hold
===================================  ===============  ===============
to u_output.error_toggle             +412.6 / +29.9   +412.2 / +29.9
to u_cfg.s_cfg_rdata[1]              +337.3 / +40.8   +337.5 / +40.8
to u_cfg.s_cfg_rdata[8]              +1192.1 / +28.3  +1144.2 / +28.4
through place3099/A (ERRORS term)    +550.7 / +91.6   +473.6 / +100.6
through _084150_/A1 (read bit 1)     +1185.3 / +64.1  +1150.6 / +78.5
through _083982_/B (read bit 8)      +1192.1 / +51.8  +1144.2 / +69.8
===================================  ===============  ===============

The ERRORS term lost 77 ps of setup to its inverter, its NAND2 and the
detour to group 57, on a core_clk path with more than 470 ps left. The read
terms run on cfg_clk with more than a nanosecond left.

Clock skew
==========

Posterior bank 0's clock stays on the level-5 net, so the core_clk skew over
registers and macro clock pins is that of release 1.1. R6's record gave the
cause as a leaf buffer driven from level 5; the tree builder's load
inverters (``clkload*``, output open) on twelve level-6 nets are the true
cause, since the tree stage takes a net with such an input for a leaf net
(Specification, section 11.4). A trial on R6's database moved both of the
bank's buffer inputs onto the level-6 net beside them and was routed and
extracted: skew 43.2 / 32.7 / 32.7 ps at SS, TT and FF, but hold at FF
failed by 7.1 ps on 50 of the bank's write data and address pins. Putting
both pins on one buffer gave 43.5 ps and failed hold by 3.0 ps on 17 pins,
and a leaf net for the pins failed by 31.8 ps. Delaying the write pins needs
cells, so no clock change is in release 1.2.

Own checks
==========

``make own-checks`` ran after the record run on the same build and passed.
The clock check reads the tree stage of the base and the routed release
database:

.. code-block:: text

   scan_shift_sim: PASS 16 chains, 13588 flops, lengths 441 to 877, 973 shifts
   four_state_sim: PASS 29 control outputs, cycles 9 to 200 after reset release known
   clock_check: PASS SS rdec_final.odb (routed): core_clk insertion 289.8 ps skew 58.2 ps,
                cfg_clk insertion 292.1 ps skew 11.6 ps (limits 350 ps, 80 ps)
   clock_check: PASS TT rdec_final.odb (routed): core_clk insertion 224.6 ps skew 46.7 ps,
                cfg_clk insertion 217.4 ps skew 11.5 ps (limits 350 ps, 80 ps)
   clock_check: PASS FF rdec_final.odb (routed): core_clk insertion 191.9 ps skew 44.1 ps,
                cfg_clk insertion 176.7 ps skew 13.3 ps (limits 350 ps, 80 ps)
   area_check: PASS utilization 54.47 % (target 54 %), aspect 1.5000 (judged by signoff)
   vt_share: PASS SLVT 0.00 % of 69051 standard cells (limit 32 %)
   fanout_check: PASS worst register reaches 9 flops through buffers
                 (u_sequencer.dp_sub[1]$_DFF_P_), 0 of 13648 registers over 64
   spare_check: PASS 60 groups, 712 spares free and 8 used, radius 4.32 of 8 um, reach
                inverter 32.9 of 36 um, gate2 30.5 of 36 um, complex 31.2 of 36 um,
                flop 30.4 of 36 um (after the change lists, not judged)
   base_digest: PASS equal to eco/base_1_1.sha256
   timing_model: PASS ss, ff within 5 ps of flat timing

``make own-checks-fail`` then ran every own check on its bad inputs on the
same build, and each failed with its own line, the base digest's two new ones
among them:

.. code-block:: text

   base-moved-cell: base_digest: FAIL expected 13d3c74c...899f from eco/base_1_1.sha256
   base-missing: base_digest: FAIL no database build/checks/absent/rdec_missing.odb
   own-checks-fail: PASS every check failed on its bad inputs

The spare check's bad inputs are now made from the release database, whose
used spares are not on its free list, so each also reports those spares as
further faults.

The layout of R7 is below, and then its spare groups with the eight used
spares in cyan (logic grey, macros blue, free spares red, each group framed
in yellow).

.. image:: r7_routed.png

.. image:: r7_spares.png

Not closed
==========

The core_clk skew target of 50 ps stays missed by 8.2 ps (above). Two
mutants of rdec_check_unit still survive, and the SRAM macros' typical view
makes every figure through their pins, their power and the drop an estimate.
No ATPG has been run.
