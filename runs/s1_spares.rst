=====================================================
S1: spare groups judged at placement and global route
=====================================================

What was run
============

The spare stage (``flow/spares.py``) was added between global placement and
the electrical repair, and run on the global placement of release 1.0, whose
stages up to it were reused from run R5's build (same inputs, same content
stamps). Repair, detailed placement, the clock tree and global route followed
at 8 threads, with the scripts of 98cdfa4. The same database was then routed
at 6 threads to give the ECO stage a first routed input; that route is not
the release's.

Judged at placement and global route
====================================

The stage placed 60 groups of 12 spares and a tie cell, 780 cells in all, at
the means of 60 equal shares (1,020 or 1,021) of the 61,231 placed logic
cells. The figures at each stage, against run R5 at the same stage, are listed
below. Slacks are the flow's own, in ps, setup at SS and hold at FF.

===================================  ===================  ===================
Figure                               R5                   S1
===================================  ===================  ===================
placed, ideal clocks: setup WNS      -26.3                -26.3
placed: cell and macro area          17,864 um2           17,949 um2
placed: overflow of one estimate     59                   59
pass, wire length                    561,110 um           561,989 um
tree stage: setup / hold             +15.7 / +8.2         +15.0 / +8.5
tree stage: hold buffers             5,394                5,242
tree stage: core_clk sinks, SS       13,149, 308.7 /      13,209, 308.7 /
insertion / skew                     44.1 ps              44.1 ps
global route: setup / hold           +12.2 / +3.1         +14.1 / +3.2
global route: overflow               0                    0
global route: cell and macro area    18,510 um2           18,589 um2
===================================  ===================  ===================

The 60 spare flops joined the core_clk register tree as sinks and left its
insertion and skew as they were. The placed congestion estimate did not move,
and global route ended with no overflow, so the full build (run R6) was
started from these scripts. ``signoff run --early`` on the spare stage's
database passed (lock, placement taps, exceptions, constrained, sdc), with the
same 85,133 timed endpoints as release 1.0, because the spare flops' D pins
are tied.

The picture below is the detailed-placed database of this run, drawn by
``flow/spare_picture.py``: logic grey, macros blue, spares red, each group
framed in yellow.

.. image:: s1_spares_placed.png

Review of the spare plan
========================

The spare plan (Specification, section 11.7) was reviewed against this build
to global route. The findings are rows DR-13 to DR-19 of the design review.
The one of medium severity: the spare check's 36 um bound failed a correct
fix, because using the flop of group 59 left the north-east corner 52.7 um
from the next free flop. The check now holds the bound on released databases
only. A tie-off of a logic pin through a group's tie net, applied to a copy of
this run's global route, passed the check with its change list and failed
without it::

   spare_check: PASS 60 groups, 720 spares free and 0 used, ... (after the change lists, not judged)
   spare_check: FAIL spare_g09_tie_lo loads _065180_/A, outside its group's spares

First run of the ECO stage
==========================

The rehearsal's change list (``eco/rehearsal.txt``) on this run's routed
database reconnected 15 pins, created 6 nets and removed the wires of 12.
Detailed routing then stopped after its first pass::

   [ERROR DRT-1231] Pin u_llr_window.group2_fine_q\[13\]$_DFF_P_/SE does not have access point

The pin is a scan enable input of an SDFHx1, the cell of the three flops that
drive the changed nets, and its net was not touched. The sign-off tool's notes
describe the same failure and its remedy (remove that net's wires too and
route again). Run E2 records what followed on the release's database.
