=========================================
RDEC Soft-Input Raptor Decoder
=========================================

-----------------------------------------
Integration Notes
-----------------------------------------

RDEC is placed in the chip as one hard macro of 231.66 x 154.44 um on ASAP7,
with one supply, two clocks and 343 signal pins. Every figure below comes from
run R9, the release run of 2.1 (RDEC runs, section 1), unless another run is
named.

1. Clocks
=========

1.1 Clock pins
--------------

RDEC needs two clocks. From release 2.0 the block is signed off at two speed
grades on one database, listed below (Specification, section 15). A chip
picks one grade and supplies both clocks at its frequencies.

=========  ========  =========  ======================================
Grade      core_clk  cfg_clk    Sign-off configuration
=========  ========  =========  ======================================
1.0 GHz    1.0 GHz   500 MHz    ``signoff/rdec.toml``
1.1 GHz    1.1 GHz   550 MHz    ``signoff/rdec_1g1.toml``
=========  ========  =========  ======================================

cfg_clk is made outside the block by dividing core_clk by two in either
grade. It rises with every second rising edge of core_clk, and the two edges
must coincide at the block's pins. The paths between the two clocks are
timed as synchronous, with one core_clk period in each direction (1,000 ps
or 909 ps), and the block contains no synchronizer between them. The block's analysis assumes that the
two clocks arrive at its pins together and carries 10 ps of hold uncertainty.
An offset at the pins between a cfg_clk edge and the core_clk edge it
coincides with therefore has to stay well inside 10 ps at every corner, or the
crossing paths must be timed again with the offset as source latency.

1.2 Trees
---------

Inside the block each clock has its own tree. Insertion delay is at most
350 ps and skew at most 80 ps on both clocks at every corner, and the cfg_clk
tree is padded at its root toward the mean arrival of the core_clk tree
(Specification, section 11.4). The figures below were measured by the
project's clock check on the routed database after the hold ECO, with its own
extraction. Insertion delay is the latest arrival at a register clock pin or
at one of the eight macro clock pins that launch read data, and skew is the
spread of those arrivals. The final database's clock report gives the same
figures at SS and FF.

==========  ==================  ==================  ==================
Clock       SS, ps              TT, ps              FF, ps
            insertion / skew    insertion / skew    insertion / skew
==========  ==================  ==================  ==================
core_clk    281.7 / 33.4        218.4 / 28.2        182.8 / 25.5
cfg_clk     294.7 / 15.0        217.4 / 11.2        176.8 / 13.1
==========  ==================  ==================  ==================

The figures cover the register clock pins and all 13 macro clock pins. The
trees do not depend on the grade. In releases 1.1 and 1.2 posterior bank 0
was clocked one tree level early, which gave 58.2 ps of core_clk skew at
SS; from release 2.0 it hangs on the same level as the other banks
(Specification, section 15.6). The sign-off clocks check passes at both
grades.

1.3 Mean arrival
----------------

The port budgets of section 3 count from the mean clock arrival at the
block's registers. The mean is taken over the clock pins of all 13,653
registers, the 60 spare flops among them, with the macros and the clock gates
left out, and each arrival lies
midway between its early and its late figure. The sign-off timing measures the
mean in this way, and the final database's clock report gives the same values
at SS and FF. The means are listed below.

==========  ========  ========  ========
Clock       SS, ps    TT, ps    FF, ps
==========  ========  ========  ========
core_clk    263.5     202.9     168.8
cfg_clk     285.9     211.8     169.8
==========  ========  ========  ========

The delivered constraints of section 7 carry these values as numbers.

2. Resets, modes and scan
=========================

2.1 Resets
----------

core_rst_n resets the core_clk domain and cfg_rst_n the cfg_clk domain. Both
are active low and may be asserted and released at any time, independently of
each other. Each is synchronized inside the block on assertion and on release,
so the clocks must run while a reset is asserted, and a reset must stay low for
at least two cycles of its clock. The logic takes its reset values at A3 and
the first transfer after release can complete at R3, as the Interface
specification, section 7.1, defines them. Its section 7 gives the edge-by-edge
outcome at every port.

At power-up both resets are asserted with both clocks running, in either order.
After release the block behaves as follows.

* The AXI4-Lite port accepts accesses, and CTRL.enable is 0, so no header is
  accepted.
* The output sends one status beat with error code 5 (abort). The link buffer
  must expect this beat after every core_rst_n reset, power-up included, and
  must drop any unfinished frame that precedes it.
* The input discards beats until a beat with tlast or a header-marked beat.

A core_rst_n reset alone keeps the configuration. A cfg_rst_n reset alone
clears the configuration, the table and the counters, and leaves a frame in
progress to finish. In test_mode the synchronizers are bypassed and each reset
port acts directly on its domain.

2.2 Modes
---------

test_mode and scan_en come from the chip's test controller and are held at 0
in operation. The three modes are listed below.

=========  =========  =======  ========================================
Mode       test_mode  scan_en  Clocks
=========  =========  =======  ========================================
func       0          0        core_clk 1.0 ns, cfg_clk 2.0 ns (1.0 GHz
                               grade) or 0.909 ns and 1.818 ns (1.1 GHz)
capture    1          0        both 10 ns (stuck-at capture)
shift      1          1        both 10 ns (scan shift at 100 MHz)
=========  =========  =======  ========================================

test_mode holds every clock gate open and makes each reset port act directly
on its domain. scan_en selects the scan input of every scan flop.

2.3 Scan chains
---------------

Scan uses 16 chains, and no chain mixes clocks. The chains are listed below.

========  ==============================  ========  ==============
Chain     Ports                           Clock     Flops
========  ==============================  ========  ==============
0 to 13   scan_in[0:13], scan_out[0:13]   core_clk  877 each
14        scan_in[14], scan_out[14]       core_clk  869
15        scan_in[15], scan_out[15]       cfg_clk   441
Total                                               13,588
========  ==============================  ========  ==============

Chain k runs from scan_in[k] to scan_out[k]. The lengths were counted on the
routed netlist by following each chain from its scan_in port through buffers
and inverters to the scan input of a flop, and on from that flop's output to
the next, until scan_out was reached. The project's scan shift simulation
passes on the same netlist, and the shift cycle at which each scan_out first
carries data agrees with these lengths. The four flops of the two reset
synchronizers are on no chain.

3. Port timing and pins
=======================

3.1 Budgets
-----------

The budgets outside the block are listed below. They count from the mean clock
arrival at the block's registers (section 1.3), with the minimum delay at 0 ps.
Each port is assumed to be driven by a BUFx2_ASAP7_75t_R and loaded as shown.

=======================  ========  ============  =============  =======
Ports                    Clock     Input, ps     Output, ps     Load
=======================  ========  ============  =============  =======
s_llr_*                  core_clk  400           400            4 fF
m_dec_*                  core_clk  500           500            10 fF
s_cfg_*                  cfg_clk   1,100         1,100          10 fF
every port, test modes   10 ns     4,000 (40%)   4,000 (40%)    10 fF
=======================  ========  ============  =============  =======

The demapper sits next to the LLR port, so 400 ps covers its clock to Q and the
wire. The decoded data crosses the modem to the link buffer, which takes 500 ps.
The AXI4-Lite port has 1,100 ps each way of its 2 ns period. The budgets stay
the same in ps at the 1.1 GHz grade, so the inside of the block takes the 91
ps (182 ps on cfg_clk) by which the period is shorter (Specification,
section 15.2). Timing is signed off
at SS (0.63 V, 100 C) for setup and at FF (0.77 V, 0 C) for hold, with 30 ps of
setup and 10 ps of hold uncertainty.

3.2 Pin map
-----------

Every signal pin is a rectangle 0.024 um wide and 0.300 um deep at the die
edge. The pins are grouped by interface as listed below. Positions are pin
centres in um from the die's south-west corner, along the edge the pins sit on.

+-------------------------+------+-------+-------+-------------+-------------+---------------------------------------------+
| Ports                   | Pins | Side  | Layer | Span, um    | Pitch, um   | Order                                       |
+=========================+======+=======+=======+=============+=============+=============================================+
| s_llr_*                 | 131  | west  | M4    | y 90.40 to  | 0.432 or    | tdata[0] at the south end, tdata[127] at    |
|                         |      |       |       | 150.06      | 0.480       | y 148.67, then tlast, tready and tvalid to  |
|                         |      |       |       |             |             | the north                                   |
+-------------------------+------+-------+-------+-------------+-------------+---------------------------------------------+
| m_dec_*                 | 68   | east  | M4    | y 40.24 to  | 1.104       | tdata[0] at the south end, tdata[63] at     |
|                         |      |       |       | 114.20      |             | y 109.79, then tlast, tready, tuser and     |
|                         |      |       |       |             |             | tvalid to the north                         |
+-------------------------+------+-------+-------+-------------+-------------+---------------------------------------------+
| cfg_clk, cfg_rst_n      | 2    | north | M5    | x 3.47 and  | 0.576       | at the west end                             |
|                         |      |       |       | 4.04        |             |                                             |
+-------------------------+------+-------+-------+-------------+-------------+---------------------------------------------+
| s_cfg_*                 | 106  | north | M5    | x 4.67 to   | 0.576 or    | from the west: araddr, arready, arvalid,    |
|                         |      |       |       | 68.12       | 0.624       | awaddr, awready, awvalid, bready, bresp,    |
|                         |      |       |       |             |             | bvalid, rdata, rready, rresp, rvalid,       |
|                         |      |       |       |             |             | wdata, wready, wstrb, wvalid, each bus with |
|                         |      |       |       |             |             | bit 0 to the west                           |
+-------------------------+------+-------+-------+-------------+-------------+---------------------------------------------+
| scan_en, scan_in[15],   | 4    | north | M5    | x 68.70 to  | 0.576 or    | in that order from the west                 |
| scan_out[15], test_mode |      |       |       | 70.52       | 0.624       |                                             |
+-------------------------+------+-------+-------+-------------+-------------+---------------------------------------------+
| scan_in[0:14],          | 30   | north | M5    | x 90.20 to  | 1.536 to    | five groups about 30.7 um apart, group g    |
| scan_out[0:14]          |      |       |       | 227.15      | 2.784 in a  | (0 to 4 from the west) holding chains g,    |
|                         |      |       |       |             | group       | g + 5 and g + 10, each as scan_in then      |
|                         |      |       |       |             |             | scan_out                                    |
+-------------------------+------+-------+-------+-------------+-------------+---------------------------------------------+
| core_clk, core_rst_n    | 2    | north | M5    | x 125.29    | 1.536       | inside the second scan group, between       |
|                         |      |       |       | and 126.83  |             | scan_in[6] and scan_out[6]                  |
+-------------------------+------+-------+-------+-------------+-------------+---------------------------------------------+

The south edge has no pins. The LEF and the routed DEF place every pin alike.

3.3 Flop-to-flop ports
----------------------

The neighbours drive and sample these ports from their own flops without
buffers. The block's port registers are clocked close to the mean arrival of
section 1.3. The sign-off clocks check holds each of them within 5% of the
period or 30 ps of that mean (its rule on ASAP7), which it applies as 50 ps on
core_clk and 100 ps on cfg_clk in the func mode at the 1.0 GHz grade (45.5 ps
and 90.9 ps at 1.1 GHz), and 500 ps in the test modes.
The measured spread is listed below.

==========  ===============  ===========  ===========  ===========  ========
Clock       Port registers   SS, ps       TT, ps       FF, ps       Limit
==========  ===============  ===========  ===========  ===========  ========
core_clk    260              13.7         10.7         9.0          50 ps
cfg_clk     70               6.0          8.4          9.9          100 ps
==========  ===============  ===========  ===========  ===========  ========

The limits are those of the 1.0 GHz grade; at 1.1 GHz they are 45.5 ps and
90.9 ps, which the same spreads meet.

A neighbour therefore balances the flops that face these ports to the same
mean arrival, counted from the common clock point of the chip, and then has the
whole budget of section 3.1 for its clock to Q and the wire. Any offset of its
flops from that mean comes out of the budget for setup, or out of the hold
margin where its flops are clocked early. The chip's clock tree must reach the
block's clock pin and the neighbour's so that, with each block's own insertion
delay added, the arrivals at the facing flops agree at every corner. The
insertion delay and skew limits of section 1.2 are the same for the
neighbours.

4. Software
===========

4.1 Configuration after reset
-----------------------------

After cfg_rst_n the registers hold their defaults (iteration limit 20, both
offsets 1, early stop on, default partition table) and CTRL.enable is 0.
Software configures the block in this order:

1. Read ID and check 0x52444543, and read REVISION (section 4.3).
2. Write ITER_LIMIT and OFFSET if the defaults do not suit.
3. Write PARTITION[0] to PARTITION[63] if a table other than the default is
   used.
4. Write CTRL with enable = 1 and the wanted early_stop.

The slave takes one write at a time and does each write before it answers, so
the writes take effect in the order of their responses. The first header is
accepted after the write of step 4 is done.

4.2 Rewriting the table
-----------------------

A frame copies the configuration when its header is accepted, so the table can
be rewritten while frames are decoded. The sequence is as follows:

1. Write CTRL with enable = 0 (and early_stop unchanged), and wait for its
   response.
2. Write the PARTITION entries and any other register.
3. Write CTRL with enable = 1.

After the response of step 1 no header is accepted, and every frame accepted
before it holds a complete copy of the old configuration. Frames that arrive
meanwhile wait at the input with s_llr_tready low, or hold their header beat
inside the block, and start with the new configuration after step 3. The same
sequence is used for any change that must take effect at a known frame.

4.3 Monitoring
--------------

Every frame ends with a status beat that gives its iterations, convergence,
tag, error code, n_lt and stall count. The counters FRAMES, ERRORS and
DISCARDED give the totals since the last cfg_rst_n, and STATUS shows whether a
frame is open and whether the core is in reset.

ERRORS counts differently by release, and REVISION tells the releases apart.
Software reads REVISION once after cfg_rst_n and keeps the rule that it gives,
as listed below.

=========  =============  ======================================================
Release    REVISION       ERRORS counts
=========  =============  ======================================================
1.0, 1.1   0 (unmapped)   status beats with codes 1 to 5, the abort beat after
                          every core_rst_n reset included
1.2, 2.x   0x0000_0102    status beats with codes 1 to 4. The abort beat counts
                          in FRAMES only.
=========  =============  ======================================================

Release 2.0 changes only the layout and adds the 1.1 GHz grade, so software
sees release 1.2's register map, counting rules and REVISION at either grade.
Release 2.1 keeps them too. It counts in DISCARDED a beat dropped at the
core_clk edge of R2 of cfg_rst_n, as the Interface specification, section 6,
states; earlier releases miss that one beat.
With release 1.2, ERRORS / FRAMES is the share of frames lost to input errors
and capacity, apart from the abort beats, whose number is that of the core
resets. On releases 1.0 and 1.1 software subtracts its own count of core
resets from ERRORS to get the same figure. A rising DISCARDED count means
that the source sends beats outside frames, or frames whose length does not
match n_lt.

The partition table sets the throughput. An iteration at rate 0.35 stays within
400 cycles for table means from 2.1 checks a row (2.0 for a table of two-way
splits alone) to 4.0, and a mean below about 1.43 cannot reach n_lt = 4,937 in
36 LT block rows and ends in a capacity error. The Specification, section 8,
derives these figures.

5. Power
========

5.1 Supply pins
---------------

The block has one supply, VDD and VSS, at 0.7 V nominal (0.63 V at SS, 0.77 V
at FF). Its supply pins are M7 straps that run north to south across the core,
in pairs with the VSS strap to the west, as listed below. The chip grid joins
them from M8.

==============================  ==========================================
Item                            Value
==============================  ==========================================
Straps                          15 VDD and 15 VSS
Width                           0.544 um
Pitch between straps of a net   15.36 um
Gap within a pair               1.0 um
Centres, VSS                    x = 4.160 + 15.36 k um, k = 0 to 14
Centres, VDD                    x = 5.704 + 15.36 k um, k = 0 to 14
North-south extent              y = 2.151 to 152.289 um
==============================  ==========================================

5.2 Power at the workload
-------------------------

Power is taken from the sign-off power check on the routed netlist, with its
extracted parasitics and the activity of the testbench's workload run (three
frames at rate 0.35 back to back, 20 iterations, early stop off), at TT
(0.7 V, 25 C) in the func mode, at each grade's clocks. It is listed below.

====================================  ========  ========  ==========
Part                                  1.0 GHz   1.1 GHz   Basis
                                      mW        mW
====================================  ========  ========  ==========
Standard cells, clock tree            8.4       9.2       measured
Standard cells, other                 37.3      41.0      measured
Macros, from their typical view       36.5      40.0      estimate
Macros, stated figures                36.0      36.0      estimate
Total                                 118.2     126.2
====================================  ========  ========  ==========

The clock tree row counts the tree's buffers and load inverters; the other
standard cells include the registers, the clock gates and the logic.

The stated figures are 8 mW for each 256x256 macro, 5 mW for the 256x128 and
3 mW for each 64x64, and the sign-off power check adds them to what the
macros' typical view gives. The macros' 72.5 mW (76.0 mW at 1.1 GHz) are
therefore an estimate. The stated figures are given for the 1.0 GHz block,
and sign-off at 1.1 GHz adds them unscaled; scaled by 1.1 they would add
3.6 mW more (about 129.8 mW in all). Leakage is 1.1 mW of the total at TT,
of which the macros' typical views give 1.03 mW (an estimate) and the
standard cells 0.072 mW, under 0.001 mW of it the 44 SLVT cells.

The block's power at the three loads of the Specification, section 15.7,
measured by ``make power`` on release 2.0's final database (run P3), is listed
below for the chip's power budget. Full is the workload above, typical the
testbench's rate_mix run with early stops, and idle the core waiting in IDLE
with both clocks running and no traffic. Each total includes the macros'
stated figures (36.0 mW).

=======  =========  =========
Load     1.0 GHz    1.1 GHz
         mW         mW
=======  =========  =========
Full     117.9      125.9
Typical  111.4      118.8
Idle     95.0       100.8
=======  =========  =========

The idle figure needs nothing from software: the block is idle whenever no
frame is in progress, with CTRL.enable either 0 or 1.

5.3 Static IR drop
------------------

The static drop limit is 3% of the supply on each rail, 21 mV at 0.7 V, from
the chip's bumps to the cells. The block's own drop, measured from its M7
pins, and the drop of the chip grid above those pins add, so the two share the
3%. The sign-off IR check at the power of section 5.2 gives the figures below.

=======  ======  ======  ======  =======================  ==========================
Grade    Rail    Drop    mV      Worst place              Left for the chip grid
=======  ======  ======  ======  =======================  ==========================
1.0 GHz  VDD     1.57%   11.0    posterior bank 2         1.43% (10.0 mV)
1.0 GHz  VSS     1.44%   10.1    posterior bank 2         1.56% (10.9 mV)
1.1 GHz  VDD     1.67%   11.7    posterior bank 2         1.33% (9.3 mV)
1.1 GHz  VSS     1.54%   10.8    posterior bank 2         1.46% (10.2 mV)
=======  ======  ======  ======  =======================  ==========================

All drops rest on the macros' estimated power and are estimates. With the
macros' stated figures scaled by 1.1, the 1.1 GHz drop would be about
12.0 mV on VDD and 11.1 mV on VSS, in proportion to the power (an estimate,
not a run), which leaves about 9.0 mV and 9.9 mV to the chip grid. A chip
that may run either grade keeps the 1.1 GHz share. The
Specification, section 11.3, derives the grid.

6. Routing
==========

The block uses M1 to M7. Its signals are routed on M2 to M7, with M1 holding
only cell pins and the supply rails, and its supply grid uses M1, M2, M5, M6
and M7, with the macros' own M4 stripes. The signal wire on each layer is
listed below, 474,557 um in all (run R8: 471,436 um).

=======  ===========  ======================================
Layer    Signal, um   Supply
=======  ===========  ======================================
M1       0            standard cell rails
M2       113,464.8    standard cell rails
M3       167,691.6
M4       107,728.5    macro supply stripes
M5       30,065.3     straps at 5.4 um, 2.7 um over the banks
M6       55,073.1     straps at 5.4 um
M7       533.4        supply pins (section 5.1)
M8, M9   0
=======  ===========  ======================================

The LEF obstructs M1 to M7 over the whole die, so the chip routes over the
block on M8 and M9 only. The chip's M8 supply straps reach the block's M7
supply pins through V7 vias. The chip should keep a placement halo of 2 um
around the block, the same halo that the block keeps around its own macros.
Outside the west and east edges the M4 tracks at the pins, and
outside the north edge the M5 tracks, must stay free of blockages, so that each
pin is reached straight on its own layer.

7. Hand-off views
=================

7.1 Hand-off folder
-------------------

``make handoff`` writes the hand-off views of the routed block to
``build/handoff/rdec``, together with the reference model and a manifest. The
files are listed below.

========================  ======  ==============================================
File                      Corner  Content
========================  ======  ==============================================
``rdec.gds``                      layout, with the eight memory macros as empty
                                  cells, because the kit has no layout for them
``rdec.lef``                      abstract with the pins of section 3.2, the M7
                                  supply pins and obstructions on M1 to M7 over
                                  the whole die
``rdec_ss.lib``           SS      timing model at 0.63 V, 100 C, late clock to
                                  output, read with ``-max``
``rdec_ss_min.lib``       SS      the same model with the early clock to
                                  output, read with ``-min``
``rdec_ff.lib``           FF      timing model at 0.77 V, 0 C, late clock to
                                  output, read with ``-max``
``rdec_ff_min.lib``       FF      the same model with the early clock to
                                  output, read with ``-min``
``rdec.v``                        routed netlist with the scan chains, without
                                  physical-only cells
``rdec_phys.v``                   routed netlist with the tap and filler cells
``rdec_ss.spef``          SS      extracted parasitics
``rdec_ff.spef``          FF      extracted parasitics
``rdec_func_ss.sdc``      SS      func mode constraints, 1.0 GHz grade,
                                  standalone
``rdec_func_ff.sdc``      FF      func mode constraints, 1.0 GHz grade,
                                  standalone
``rdec_func_1g1_ss.sdc``  SS      func mode constraints, 1.1 GHz grade,
                                  standalone
``rdec_func_1g1_ff.sdc``  FF      func mode constraints, 1.1 GHz grade,
                                  standalone
``rdec_capture_ss.sdc``   SS      capture mode constraints, standalone
``rdec_capture_ff.sdc``   FF      capture mode constraints, standalone
``rdec_shift_ss.sdc``     SS      shift mode constraints, standalone
``rdec_shift_ff.sdc``     FF      shift mode constraints, standalone
``model/rdec_model.py``           bit-exact reference model
``model/code_table.py``           code tables of the reference model
``MANIFEST.txt``                  every file with its size, SHA-256 and corner,
                                  and the commit and run it came from
========================  ======  ==============================================

Each timing model is written in a session with one corner loaded, from the
delivered func mode SDC of its corner at the 1.0 GHz grade, so the fast model
carries the fast clock to output. The models hold no period, and their arcs
and checks serve both grades; a chip at 1.1 GHz reads them with its own
clocks and the port budgets of section 3.1. The model writer of the flow's timing tool gives the arcs and
their tables. Four of its figures would be wrong at a chip, and the flow
replaces them with flat timing of the routed block at the same corner
(``flow/model.tcl``, ``flow/model_annotate.py``):

* The writer counts the port driving cell into every arc and a load that is
  set while it runs into the output arcs a second time. The model is written
  without either; the inputs take the slew that the driving cell gives them.
* The writer keeps only the late clock to output, so a chip reading the model
  for hold would see the late arrival: on the views of run R4, 14 to 31 ps
  later than the early one on most outputs, and 150 to 190 ps later on
  s_llr_tready, m_dec_tvalid and s_cfg_bvalid, which paths from the reset
  synchronizers also reach. The early arrivals go into the ``_min`` library
  of each corner, with the same arcs, checks and pins.
* The writer sets the block's derates aside. A chip derates a model's delay
  arcs but not its setup and hold checks, so each input check is measured
  with the block's own derates: setup is the period less the slack from an
  input delay of 0, and hold the negative hold slack, with no uncertainty.
* The clock pins' clock tree paths are the writer's own.

The reset inputs core_rst_n and cfg_rst_n are bounded in the block's SDC as
wires, by ``set_max_delay -ignore_clock_latency`` with hold false, which a
timing model's setup arc cannot carry. Their arcs are left as the writer gives
them, and the chip must bound the two resets as the block's SDC does.

Every data port of the block is registered, so no arc of either model passes
through a macro pin, and the macros enter the models only as loads on the
core_clk tree. The inputs that the design ignores
(s_cfg_araddr[1:0], s_cfg_awaddr[1:0], s_cfg_wdata[31:12], s_cfg_wdata[7:6]
and s_cfg_wstrb[3:2]) and the constant outputs s_cfg_bresp and s_cfg_rresp
carry no arc, and neither do scan_en and test_mode, which the func mode holds
at 0. Only the func mode is modelled; the test modes are timed at the chip
from the netlist, the SPEF and the test mode SDC.

Each SDC file holds one mode at one corner and can be read without the
project's scripts. It sources no tool script, and the mean clock arrival of
section 1.3 is written in it as a number. Each input delay is the budget plus
that mean, and each output delay the budget less it, so that the budgets keep
their meaning with an ideal clock edge at the ports.

The capture and shift files hold the SE pin of every integrated clock gate at
0 by case analysis, with the reason beside the setting. test_mode holds SE at
1 in the layout, and OpenSTA then passes no clock edge through the gate, which
would leave every register and macro clock pin behind a clock gate untimed in
the test modes. With SE at 0 the clock reaches them through the gate's CLK to
GCLK arc, the arc that it takes in test mode, so every register of the block
is timed in both test modes. A timer that warns of a case value against the
propagated constant on those pins can take the warning as expected.

The kit has one extraction rule set, so the two SPEF files hold the same
parasitics. The GDS and the SPEF files record the time at which they were
written, so their SHA-256 changes from one build to the next.

The SRAM macros have only a typical view, and they are timed at SS and FF with
a 10% derate. Every figure that rests on that view is an estimate: timing
through the macro pins inside the block, the macros' share of power and
leakage (section 5.2) and the static drop (section 5.3).

Copies of ``rdec.lef`` and the four Liberty files are kept in the
repository under ``views/``, so that the chip can be floorplanned and timed
without a build. They are the views of the layout that the commit builds,
so a chip takes them from a release's commit: on the main branch after
release 2.1 they are those of run P5's clock-gated layout, which is not
signed off.

7.2 Timing-model check
----------------------

``make check-timing-model`` (``scripts/timing_model_compare.py``) times the
routed block flat, from its netlist and SPEF, and then through its models, a
wrapper holding one rdec cell read with ``-max rdec_<corner>.lib`` and ``-min
rdec_<corner>_min.lib``. Both sessions read the delivered func SDC of the
corner unchanged, derates, driving cells and loads included. The check compares
the worst setup and hold slack of every port, and the earliest and latest
clock arrival at the registers with the model's pin arrival plus its clock
tree path, and fails on any difference over 5 ps. The resets are printed but
not compared (section 7.1). On the views of run R6 it passed; the worst port
of each group, model less flat, is listed below in ps.

=================  =========  =========  =========  =========
Port group         SS setup   SS hold    FF setup   FF hold
=================  =========  =========  =========  =========
s_llr inputs       +2.22      +0.41      +1.04      +0.11
m_dec_tready       +2.21      +0.30      +1.03      +0.05
s_cfg inputs       +0.46      +0.50      +0.20      +0.21
scan_in[14:0]      +2.22      +0.34      +1.02      +0.06
scan_in[15]        +0.45      +0.44      +0.18      +0.19
s_llr_tready       +0.08      +2.02      +0.07      +0.84
m_dec outputs      +0.37      +1.88      +0.36      +0.67
s_cfg outputs      +0.58      +0.09      +0.56      -0.28
scan_out[14:0]     +0.47      +1.84      +0.43      +0.64
scan_out[15]       +0.51      +0.07      +0.50      -0.22
=================  =========  =========  =========  =========

The model's clock insertion is within 2.4 ps of the flat arrivals on both
clocks at both corners (core_clk latest 298.6 ps at SS and 198.5 ps at FF,
with the port's driving cell). A model for FF written with the slow corner
loaded as well failed the check by up to 278.7 ps, and a missing Liberty file
failed it too (``make own-checks-fail``).

A model written with the port driving cell kept, the fault that the model
writer's notes warn of, differed by at most 4.4 ps at FF on a clock-tree
database with estimated parasitics, inside the 5 ps bar, so the check does
not by itself catch that fault at FF; the flow writes the models without the
driving cell for that reason.

7.3 Rebuilding the views
------------------------

The views are rebuilt from the repository with ``make handoff``, which builds
every stage it needs. From an empty build folder its stages took 1 h 40 min to the
GDS and about 15 min more for the views in run R6, at 8 threads, most of it in
detailed routing. Its hold ECO needed no incremental route; in run R5, whose
ECO did, the same stages took 2 h 27 min. The record of run R6, section Flow,
gives the time of each stage. The stages are make targets of their own and
are listed below in order. Run R6 ran every one of them from an empty build
folder. The GDS and SPEF files differ in their time stamps from
one build to the next; the LEF and Liberty files are compared with the
committed copies by the sign-off's rebuilt check.

=============  ============================================================
Target         Stages
=============  ============================================================
``place``      synthesis, floorplan, power grid, scan flop swap, global
               placement and chain stitching, spare groups, repair,
               detailed placement
``cts``        clock trees, cfg_clk padding, setup and hold repair
``grt``        global route, antenna check, repair on route estimates
``route``      detailed route
``eco``        extraction, hold ECO by threshold-voltage swaps, driver
               upsizing and incremental route
``fill``       filler cells
``final``      final database, DEF, routed netlist, GDS
``views``      timing models, parasitics, abstract and netlists, one corner
               a session, and the standalone SDC of each mode and corner
``signoff``    ``final`` and ``views``, then the sign-off of the block at
               both grades and the project's own checks
``handoff``    ``views``, then the hand-off folder and its manifest
=============  ============================================================

8. Test
=======

Scan uses the 16 chains of section 2.3. scan_in[15] and scan_out[15] are timed
against cfg_clk and the other scan ports against core_clk. The chip's test
controller drives test_mode, scan_en and both clocks in the test modes
(section 2.2).

Every scan flop has only an inverted output, and each chain runs from that
output to the scan input of the next flop, so the data inverts at every flop.
All 16 chains are of odd length and deliver the shifted data inverted at
scan_out. Patterns must be generated from the routed netlist, which carries
this polarity (Specification, section 11.6).

9. ECO capacity
===============

9.1 Spare cells
---------------

The block carries 60 groups of spare cells in its base layers, so that a small
functional fix after the chip's base masks are made needs new metal masks
only (Specification, section 11.7). Every group holds the cells below, all
RVT, with every input tied low through the group's own tie cell and every
output open.

=========================  ============  =====  ====================================
Instance                   Cell          Count  Connection
=========================  ============  =====  ====================================
spare_gNN_inv0, _inv1      INVx2         2      A tied low
spare_gNN_buf              BUFx2         1      A tied low
spare_gNN_nand2, _nor2,    NAND2x1,      4      every input tied low
_and2, _xnor2              NOR2x1,
                           AND2x2,
                           XNOR2x1
spare_gNN_ao21, _oa21,     AO21x1,       4      every input tied low
_aoi22, _oa211             OA21x2,
                           AOI22x1,
                           OA211x2
spare_gNN_dff              DFFHQNx1      1      D tied low, CLK on the core_clk tree,
                                                no scan, no reset
spare_gNN_tie              TIELOx1       1      drives net spare_gNN_tie_lo
=========================  ============  =====  ====================================

The groups of run R9 (release 2.1) are listed below by the median position
of their cells in the final database, as the spare check reports it. Every
group holds the full mix and every spare is free: no spare lies more than
4.1 um from its group's median, and no logic cell lies more than 32.9 um
from a free inverter, 31.2 um from a free two-input gate, 31.7 um from a free
complex gate or 29.7 um from a free flop (the bound is 36 um). Release 1.2
used eight spares of release 1.1's groups 19, 21 and 57 (section 9.3); the
base layers of releases 2.0 and 2.1 are new, and no change uses their
spares.

=====  ======  ======  =====  ======  ======  =====  ======  ======
Group  x, um   y, um   Group  x, um   y, um   Group  x, um   y, um
=====  ======  ======  =====  ======  ======  =====  ======  ======
0        38.1    12.3  20       39.0   125.7  40      217.7    46.8
1        31.9    35.2  21       39.2   142.4  41      194.0    62.8
2        44.4    35.5  22       57.1   107.3  42      193.2    81.7
3        31.1    69.2  23       74.2   106.8  43      211.9    63.9
4        23.0    92.5  24       62.5   121.1  44      216.7    83.0
5        43.6    63.0  25       60.3   135.7  45      125.3   102.2
6        43.9    86.3  26       91.2   106.8  46      140.2   102.2
7        96.4    22.8  27      108.7   106.8  47      154.8   102.2
8        98.1    51.7  28       93.2   131.1  48      127.0   120.6
9       112.4    21.2  29      100.3   127.8  49      125.8   141.6
10      111.9    49.3  30      120.9    25.2  50      152.1   117.6
11       65.0    92.5  31      172.0    28.8  51      155.7   141.1
12       95.3    85.5  32      180.5    29.0  52      169.0   102.7
13      108.7    72.0  33      120.9    68.7  53      183.1   102.7
14      108.5    89.2  34      154.7    92.5  54      177.2   118.1
15       11.0   108.4  35      177.3    58.5  55      185.3   140.5
16       25.8   108.1  36      177.3    80.9  56      199.5   101.1
17       41.0   108.1  37      190.3    24.4  57      218.7   100.8
18       15.8   123.8  38      205.4    29.6  58      205.8   115.7
19       15.9   138.7  39      195.6    46.6  59      216.0   131.6
=====  ======  ======  =====  ======  ======  =====  ======  ======

.. image:: ../runs/r9_spares.png

The picture shows the final database of run R9, with the logic in grey, the
macros in blue, the spare cells in red and each group framed 3 um out in
yellow.

9.2 Metal-only changes
----------------------

A change that uses the spares keeps the cells, their places, the fill, the
taps, the supply grid and the clock tree as built, and changes wires and vias
only. It is written as a change list, one command a line, with names as the
routed netlist gives them::

    connect  spare_g57_inv0/A    _048087_
    connect  spare_g57_inv0/Y    eco_error_counted

Each line moves one pin onto a net, and a net that does not exist yet is
created. A spare input leaves its tie net when it is connected. Release 1.2's
stage (``make release`` at its commit 389a3f7, Specification, section 14.2)
applied such a list to release 1.1's final database and routed only the nets
that it touched, in a session in which every other net is held as fixed
wiring, so no other wire moved. It stopped if any cell would be added,
removed, moved or resized, if a touched net ended with other than one
driver, or if a line could not be read. Releases 2.0 and 2.1 have new base
layers and no metal change, so their build carries no such stage; the
stage's scripts are kept in ``eco/release_1_2/`` and run at 389a3f7. A
metal-only fix on release 2.1 takes that stage with 2.1's final database as
its base, and must keep the 1.1 GHz slack of every path it touches
(Specification, section 15.4).

9.3 Release 1.2
---------------

Release 1.2 is the first change made on the spares. A chip that carries
release 1.1 re-makes these masks for it: M1 to M6 and V1 to V5. M1 to M4
and V1 to V3 carry the new wires. M5, M6, V4 and V5 change only where four
nets that gained a spare input lose their old upper wiring. V0, V6 to V9,
M7 to M9 and every base layer stay as they are.

The LEF, the pins and the outline are those of releases 1.0 and 1.1, and the
LEF that run R7 wrote equals the committed one byte for byte. The Liberty
models of release 1.2 were in ``views/`` up to release 2.0. Against release 1.1's they moved by
up to 1.2 ps on their arcs at SS and 0.6 ps at FF, and their area by 6.2 um2
(18,315.9 um2), within the rebuilt check's tolerance of 1% or 0.5 ps, and
were committed again from run R7.

The rehearsal of the ECO stage on run R6 (run E2) used an earlier stage,
which routed incrementally and let the router rewrite 175 nets for 13
touched. It is in release 1.2's commit with its sign-off configuration. In
that stage the router could stop with DRT-1231 (a pin without an access
point) on a pin of a net that the change did not touch, once its existing
wires blocked the access, and the change list had to reroute that net as
well.
