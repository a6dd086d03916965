==============================================
R7b: release 1.2 rebuilt from one commit
==============================================

What was run
============

Run R7 assembled release 1.2 over three commits: release 1.1's base at
ed7b835, the ECO route at 2ae987d with two Makefile rules that were made in
the build folder during the build, and the final stage and views at 389a3f7.
R7b builds the same release from one commit with no edit. A clean clone at
3101cab (the records commit of release 1.2, whose build inputs are those of
389a3f7), with ``build/`` linked to a new, empty folder under /var/cache and
an empty HOME, ran ``make signoff`` from start to end at 8 threads. That
built release 1.1's base from its own commit 1fdbf51 (``make base``),
release 1.2's synthesis, the ECO stage, the final database, GDS and views,
then ran the sign-off and the own checks. It ran beside the placed trial P2
and the first part of run R8 on the same machine.

Result
======

The sign-off printed::

   SIGNOFF PASS rdec: 32 passed

with the antenna and levels checks not applicable, as in R7, and every own
check printed PASS. The digest of release 1.1's base layers equals run R6's
(``eco/base_1_1.sha256`` of that commit). The build and the sign-off took
11,401 s (3 h 10 min) together, slower than R7's build because other runs
shared the cores.

Figures against R7
==================

The figures below are the sign-off tool's (slacks in ps, setup at SS and
hold at FF, func mode) and the own checks'.

=======================================  ===========  ===========
Figure                                   R7           R7b
=======================================  ===========  ===========
Verdict                                  PASS         PASS
Setup WNS, SS                            +44.4        +44.4
Hold WNS, FF                             +8.0         +8.0
Power, workload, TT (mW)                 118.05       118.05
core_clk skew, registers and macro       58.2         58.2
clock pins, SS (ps)
core_clk skew, registers alone, SS (ps)  43.2         43.2
Wire length (um)                         474,652      474,652
Synthesized cells, reference netlist     68,247       68,247
Base digest                              R6's         R6's
=======================================  ===========  ===========

Release 1.2 therefore builds from its commit in one pass, as the README
says. The build folder of R7b was not kept.
