======================================================
E1: threshold-voltage swap ECO on R1's routed database
======================================================

What was run
============

``flow/extract.tcl`` and ``flow/eco.tcl`` (commit 0736463) on R1's routed
database, outside make, with 4 threads. The ECO's timing uses the parasitics
that the extraction session wrote, read into both corners. No sign-off run
was made on the result, because the outline was re-sized for the next run
(R2) and the ECO stage runs there as part of the flow.

Cause
=====

R1 signed off with one hold miss at the fast corner (FF) of 0.7 ps, on a
message-memory data input. The flow's own timing on the routed database saw
the same path and one shift path a little worse:

.. code-block:: text

   route    ff   setup WNS    317.9 ps  TNS        0.0 ps  hold WNS     -1.4 ps
     -1.40 ps  u_rowgen.partition_q[66]$_DFF_P_/SI
     -0.67 ps  g_msg_mem[1].u_msg_mem.u_macro/wd_in[7]

A first ECO, written as hold buffers with an incremental detailed route, had
added 25 buffers, and its route was stopped after 29 minutes with 14 router
markers left. Extraction in the routing session had dropped the router's
patches, which is why the extraction now has a session of its own.

Fix
===

The ECO first swaps low-Vt cells on the short paths for their regular-Vt
twins. The twins have the same footprint and pins, so no wire moves and no
route is needed. A cell is swapped only where its slow-corner setup slack is
at least 40 ps. Hold buffers follow only for endpoints still below zero.

.. code-block:: text

   eco swap round 1: 8 endpoints under 3 ps, 7 cells swapped
   eco swap round 2: 2 endpoints under 3 ps, 0 cells swapped
   eco: 0 endpoints below 0 ps after the swaps

Three input buffers (BUFx2) and four inverters were swapped. The two
endpoints left under the 3 ps margin are scan inputs driven straight from
another flop, with no cell between to swap, at +1.7 and +2.0 ps.

=========================  ==========  ==========
Flow timing, routed        Before      After
=========================  ==========  ==========
Setup WNS, SS              +59.1 ps    +59.1 ps
Hold WNS, FF               -1.4 ps     +1.7 ps
Cells swapped              n/a         7
Wires changed              n/a         0
=========================  ==========  ==========

Not checked: the swapped database was not streamed to GDS or signed off.
