=========
RDEC runs
=========

1. Run table
============

Each run that decided something is listed below, with its record. Slacks are
at the slow corner (SS, 0.63 V, 100 C) unless marked, in ps.

=====  =========  ==================  =======  =====  ======  ========  =====  ===========  ==============
Run    Commit     Stage reached       WNS      TNS    Hold    Overflow  DRC    Area (um2)   Record
=====  =========  ==================  =======  =====  ======  ========  =====  ===========  ==============
B1     e63e84f    RTL bench           n/a      n/a    n/a     n/a       n/a    n/a          `b1_bench.rst`
P1     25ba89a    detailed placement  +12.2    0      +10.1   118 (a)   n/a    17,875 (b)   `p1_place.rst`
C1a    (c)        clock tree          -40.9    -40.9  +6.4    n/a       n/a    18,556       `c1_clock_tree.rst`
C1b    (c)        global route        -39.7    -46.2  -29.2   0         n/a    n/a          `c1_clock_tree.rst`
C1     b198bec    global route        +25.7    0      +3.1    0         n/a    18,571       `c1_clock_tree.rst`
R1     7e7e1c9    routed, sign-off    +59.1    0      -0.7    0         0      18,422       `r1_route_signoff.rst`
E1     0736463    hold ECO on R1      +59.1    0      +1.7    n/a       n/a    n/a          `e1_hold_eco.rst`
R2     37b50d0    routed, sign-off    +54.7    0      +2.2    0         0      18,426       `r2_route_signoff.rst`
R3     4d299b1    routed, sign-off    +47.9    0      +3.1    0         0      18,425       `r3_route_signoff.rst`
R4     6dab7a2    clean clone, PASS   +51.2    0      +3.0    0         0      18,369       `r4_clean_signoff.rst`
R5     f845765    release 1.0, PASS   +51.2    0      +8.0    0         0      18,369       `r5_release.rst`
S1     98cdfa4    global route        +14.1    0      +3.2    0         n/a    18,589       `s1_spares.rst`
R6     1fdbf51    release 1.1, PASS   +44.4    0      +8.0    0         0      18,448       `r6_release.rst`
E2     1fdbf51    spare ECO, PASS     +44.4    0      +8.0    n/a       0      18,448       `e2_spare_eco.rst`
B2     73922eb    RTL bench, 1.1 RTL  n/a      n/a    n/a     n/a       n/a    n/a          `r7_release.rst`
E3     51fb91a    held ECO route      n/a      n/a    n/a     n/a       0      n/a          `r7_release.rst`
R7     389a3f7    release 1.2, PASS   +44.4    0      +8.0    n/a       0      18,448       `r7_release.rst`
R7b    3101cab    release 1.2, PASS   +44.4    0      +8.0    n/a       0      18,448       `r7b_rebuild.rst`
P2     6a2a7f5    global route        +13.3    0      +3.0    0         n/a    18,584       `p2_trial.rst`
R8     411cda3    release 2.0, PASS   +52.6    0      +5.2    0         0      18,443       `r8_release.rst`
P3     fff5124    power of R8 (d)     n/a      n/a    n/a     n/a       n/a    n/a          `p3_power.rst`
E4     0ad017f    hold ECO on R8 (e)  +52.8    0      +10.0   n/a       0      n/a          `e4_hold_eco.rst`
P4     1d33cc9    final, trial (f)    +69.3    0      +3.7    0         0      19,128       `p4_gated_trial.rst`
R9     c323c5d    release 2.1, PASS   +30.8    0      +8.3    0         0      18,482       `r9_release.rst`
P5     cbcc3b7    sign-off, OPEN (g)  +54.2    0      +9.0    0         0      19,260 (g)   `p5_signoff.rst`
=====  =========  ==================  =======  =====  ======  ========  =====  ===========  ==============

(a) one global-routing estimate pass on the placed database, before any
routing stage. (b) standard cells, taps and macros, from the placer's report
(47% of the core). (c) earlier settings of the same stage scripts, changed
before they were committed. Hold slacks of the C rows are at the fast corner
(FF). R1's database was built by the stage scripts of b198bec; its sign-off
used the SDCs of 7e7e1c9. R1's slacks are the sign-off tool's, on its own extraction; its area is the
sign-off tool's cell and macro area. E1's slacks are the flow's, on the
extraction of R1's routed database, and its hold is at FF. R2's database was
built by the stage scripts of 0736463 and signed off at 37b50d0; its slacks
and area are the sign-off tool's, and its hold is the worst of every mode and
corner (FF). R2 failed the static drop limit on VSS (3.02%). R3's grid and
route were built at 0b1988c, its ECO, final database and sign-off at 4d299b1,
and its drop is 1.57% (VDD).
R4 ran every stage from synthesis in a clean clone at a3ca48b; its ECO stage
and everything after it ran again at 6dab7a2 in the same clone, where the
sign-off passed. Its slacks and area are the sign-off tool's, and its hold is
the worst of every mode and corner (FF).
R5 built every stage up to the final database in a clean clone at 48ae177,
its views at d094d82, and was signed off with ``--record`` at 98c3b8a and
with ``--release`` at f845765, all in the same clone and build; it is the
release run of 1.0. Its slacks and area are the sign-off tool's, and its hold
is the worst of every mode and corner (FF).
S1 placed the spare groups on the global placement of release 1.0 (its
earlier stages reused from R5's build) and ran to global route at 8 threads;
its slacks and area are the flow's, hold at FF. Its routed database, made at
6 threads, served the ECO stage's first run only.
R6 built every stage up to the final database and the views in a clean clone
at 5138bad, was signed off with ``--record`` at f54d11f and with
``--release`` at 1fdbf51 (a first ``--release`` at 3014a70 failed the faults
check), all in the same clone and build; it is the release run of 1.1. Its slacks and area are the sign-off tool's, and its hold is the
worst of every mode and corner (FF).
E2 is the metal-only ECO rehearsal on R6's final database, with its own
sign-off configuration; it is not a release. Its slacks and area are the
sign-off tool's.
B2 ran release 1.2's bench on release 1.1's RTL, where five of its twelve
runs failed as they must; on release 1.2's RTL all pass.
E3 is the held ECO route on R6's final database with the rehearsal's change
list (the development of ``flow/eco_route_held.tcl``): 13 nets rerouted for
13 touched, every layer above M4 unchanged and the routing check clean after
a second pass with keep-outs; timing was not run.
R7 built release 1.1's base from its own commit (``make base``) in a clean
clone at ed7b835, then release 1.2's ECO at 2ae987d and its final database
and views at 389a3f7 in the same clone and build, and was signed off at
389a3f7 with ``--record`` in that clone and with ``--release`` in a second
clean clone on the same build, side by side; it is the release run of 1.2.
Its slacks and area are the sign-off tool's, and its hold is the worst of
every mode and corner (FF). Its overflow is not applicable, since only the
change's nets were routed.
R7b rebuilt release 1.2 from one commit (3101cab) in a clean clone with
``make signoff`` and no edit; its slacks and area are the sign-off tool's,
equal to R7's.
P2 is the placed trial of the 1.1 GHz grade: release 1.2's RTL built to
global route at 8 threads with core_clk at 909 ps. Its slacks and area are
the flow's at 909 ps (setup at SS, hold at FF).
R8 built release 2.0 from an empty folder in a clean clone at 3685255 (its
views at 1cead3d after a fix of the SDC writer), committed its Liberty at
268ebc9, was signed off with ``--record`` at 268ebc9 and with ``--release``
at 411cda3 at both grades, in the same build; it is the release run of 2.0.
Its WNS is the 1.1 GHz grade's (+143.6 ps at 1.0 GHz), its slacks and area
are the sign-off tool's, and its hold is the worst of every mode and corner
(FF).
P3 (d) rebuilt R8's final database from 411cda3 in a clean clone and ran
``make power`` of fff5124 on it, at TT for three loads at both grades. It
changed no design file; its figures are power, listed in its record.
E4 (e) ran the hold ECO stage of 0ad017f on R8's routed database, rebuilt
with P3's build; its slacks are the sign-off tool's at the 1.1 GHz grade,
and its hold is the worst of every mode at FF.
P4 (f) built the clock-gated RTL of 1d33cc9 with the repair stage of
ef9be41 to the final database at 909 ps; its slacks are the flow's on the
final extraction (setup at SS, hold at FF) and its area the global route's.
Its tree misses the skew limit (87.9 ps at SS routed).
R9 built release 2.1 from an empty folder in a clean clone at b5fbe21 in one
pass, committed its Liberty at 1342a87, was signed off with ``--record`` at
1342a87 and with ``--release`` at c323c5d at both grades, in the same clone
and build; it is the release run of 2.1. Its WNS is the 1.1 GHz grade's
(+121.8 ps at 1.0 GHz), its slacks and area are the sign-off tool's, and its
hold is the worst of every mode and corner (FF).
P5 (g) built the main line's clock-gated RTL (a1ffbd8, with the ECO stage
of 54dbb17) to the views with ``make signoff``, and was signed off with
``--record`` at 37e4675 on that build: SIGNOFF OPEN at both grades, with
the clock slew of 27 pins at TT pending, and the own clock and area checks
failing. Its WNS is the 1.1 GHz grade's (+145.2 ps at 1.0 GHz), its slacks
are the sign-off tool's, its hold is the worst of every mode and corner
(FF), and its area is cells and macros (11,099.5 and about 8,161 um2). A
clean clone at 54dbb17 repeated it with ``make signoff`` in one pass, signed
off at 80174a6 with the same figures (record 18 of 18). It is not a
release.
