=====================================================
E2: metal-only ECO rehearsal on release 1.1's spares
=====================================================

What was run
============

``make spare-eco`` in the clone and build of run R6 applied the change list
``eco/rehearsal.txt`` to R6's final database (``build/flow/final``), with
the stage script ``flow/eco_spares.tcl`` at 8 threads, and wrote the changed
design under ``build/eco_rehearsal``: the routed database, then the final
database, DEF, netlist and extraction (``flow/final.tcl``) and the GDS.
``make spare-eco-signoff`` then signed it off with
``signoff/rdec_eco_rehearsal.toml`` and ran the spare check with the change
list taken off the free list. The rehearsal is not a release; release 1.1 is
the design without it.

The change keeps the function. In each of three regions an inverter pair of
spares goes between a flop and its functional load, while the flop's scan
successor and hold buffers stay on the original net. The pairs are listed
below.

========  ===============================================  ==========  =====================
Region    Flop and load                                    Spares      New nets
========  ===============================================  ==========  =====================
west      u_llr_window.coarse_q[244] to _096094_/C2        group 5     eco_west_inverted,
          (OA222, LLR window)                              inv0, inv1  eco_west_restored
middle    g_row[0].u_check_unit.segmask_delay[1][3] to     group 9     eco_middle_inverted,
          _065180_/A (INV, check unit 0)                   inv0, inv1  eco_middle_restored
east      u_output.gather_q[6] to _102171_/A               group 44    eco_east_inverted,
          (INV, output unit)                               inv0, inv1  eco_east_restored
========  ===============================================  ==========  =====================

First attempts
==============

The first run stopped after the router's first pass, as in run S1::

   [ERROR DRT-1231] Pin u_llr_window.group2_fine_q\[13\]$_DFF_P_/SE does not have access point

The stage then removed that pin's net (net5114, a leaf of the scan enable
tree) and routed again in the same session. The second route reported 22,846
violations after its first pass, as many as a first route of the whole block,
because the failed route had already taken every wire off the database. It
was stopped. The stage now stops at DRT-1231 and names the net, and the
change list reroutes net5114 from the start (``reroute net5114``). Its
final stage also failed once, on a missing report folder, which the make
rule now creates.

The change
==========

The third run reconnected 15 pins, created 6 nets and removed the wires of 13
nets: the three flops' nets, the six new nets, the three tie nets that the
spares left, and net5114. The router then needed three passes (24, 2 and 0
violations) and 1,657 s in all, and the final stage extracted the result. The
flow's own timing is unchanged in its worst paths (setup +44.4 ps at SS, hold
+6.8 ps at FF). At the three loads the pairs cost 37 to 44 ps of setup and
add 14 to 17 ps of hold, as listed below (flow timing, extracted, worst of SS
and FF).

=============  ==================  ==================
Load pin       Setup, ps, R6 / E2  Hold, ps, R6 / E2
=============  ==================  ==================
_096094_/C2    +798.5 / +754.3     +30.4 / +46.9
_065180_/A     +865.6 / +826.8     +19.0 / +33.9
_102171_/A     +747.5 / +710.3     +34.0 / +48.0
=============  ==================  ==================

Sign-off
========

The first sign-off of the result (``make spare-eco-signoff``) passed every
check but one::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rdec_eco_rehearsal: run once
           with --record, and commit it

The configuration was then run again with ``--record`` in the same clone and
build, which wrote the rehearsal's rows to ``runs/signoff.csv`` beside those
of the block, and printed SIGNOFF PASS:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 404 s
   PASS  slack        54 of 54 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS rdec_eco_rehearsal: 29 passed; not applicable: antenna, rebuilt,
                levels, faults, record

The frozen items (logic, base layers, clock tree, pins, pin order, outline)
each report 0 changes, and its figures are listed below against the start,
R6's final database.

==================  ======  ==========================================================
Figure              Value   Note
==================  ======  ==========================================================
cells_added         0
cells_removed       0
cells_resized       0
cells_moved         0       fill and taps included (base layers)
nets_rerouted       175     13 touched by the stage, the rest rewritten by the router's
                            repair passes around them
==================  ======  ==========================================================

The sign-off figures of the changed design against R6 are: setup +44.4 ps at
SS (R6 +44.4), hold +8.0 ps at FF (+8.0), power 118.05 mW (118.05), wire
length 474,563 um (474,518), 708,256 vias (708,226), no router or DRC
violation, core_clk skew 43.2 ps over the registers (as in R6), static drop
1.57% (as in R6). The router rewrote 162 nets beyond the 13 that the stage
touched, which the sign-off tool's notes say it does with neighbours and clock
trunks; the frozen clock tree (its cells, places and sinks) is unchanged, but
the wires of untouched nets are not held.

Spare check
===========

With the change list, the check passes and takes the six inverters off the
free list; the other inverter kind (the groups' buffers and the other
groups' inverters) keeps every logic cell within 32.9 um. Without the list it
fails, because the used spares are no longer on their ties:

.. code-block:: text

   g05       43.58    63.31         1      4        4     1  inv1,inv0
   g09      112.00    20.93         1      4        4     1  inv1,inv0
   g44      216.49    83.30         1      4        4     1  inv1,inv0
   inverter      180    174      6     32.89        36  output5085
   spare_check: PASS 60 groups, 714 spares free and 6 used, radius 4.32 of 8 um, reach
                inverter 32.9 of 36 um, gate2 30.5 of 36 um, complex 31.2 of 36 um,
                flop 30.4 of 36 um (after the change lists, not judged)

   (without --used)
   spare_check: FAIL spare_g05_inv1/A is on eco_west_inverted, not spare_g05_tie_lo
                (and 11 more faults)


Not checked
===========

No bench ran on the changed netlist by itself; the sign-off's gatesim and
equivalence checks covered it. The rehearsal's database is a scratch copy and
no views were written from it.
