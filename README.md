# RDEC

RDEC is a soft-input Raptor FEC decoder for one received carrier of a satellite
broadband terminal modem. It takes 6-bit channel LLRs of a frame on a 128-bit
AXI4-Stream port, decodes the structured LT code over its quasi-cyclic LDPC
precode by layered offset min-sum at eight rows a cycle, and returns the 1,728
decoded bits and a status beat on a 64-bit AXI4-Stream port, as one flat hard
macro on ASAP7 at a 1.0 GHz core clock with eight SRAM macros.

![Routed layout, run R9](runs/r9_routed.png)

Release 2.1: commit c323c5d, run R9, where `signoff run --release` printed
SIGNOFF PASS for both speed grades in a clean clone (record
`runs/r9_release.rst`). Release 2.1 is a new layout of release 2.0's design
at 909 ps, in the same outline, with the same pins and a LEF equal to
release 2.0's byte for byte, with three repairs: DISCARDED counts a beat
dropped at R2 of cfg_rst_n as the Interface specification, section 6, has
it, the delivered test-mode SDC time every register behind a clock gate,
and the own utilization check judges the stated 53 to 55%. Its hold ECO
stage repairs to the 8 ps margin at FF in every mode, which release 2.0
missed. Software sees release 2.0's register map, counting rules and
REVISION (0x0000_0102).

Release 2.0: commit 411cda3, run R8, where `signoff run --release` printed
SIGNOFF PASS for both speed grades in a clean clone (record
`runs/r8_release.rst`): the requirements' grade at 1.0 GHz
(`signoff/rdec.toml`) and a 1.1 GHz grade (`signoff/rdec_1g1.toml`), on one
database. Release 2.0 builds new base layers from release 1.2's RTL at
909 ps, in the same outline, with the same pins and a LEF equal to release
1.2's byte for byte, so that a chip can clock the decoder 10% faster
(238.7 Mb/s at rate 0.35) without a new floorplan. Software sees release
1.2's register map, counting rules and REVISION (0x0000_0102) at either
grade.

Release 1.2: commit 389a3f7, run R7 (record `runs/r7_release.rst`), rebuilt
from one commit in run R7b. ERRORS no longer counts the abort beat that
follows every core reset, and a read-only REVISION register at 0x020 reads
0x0000_0102, made in metal on release 1.1's spares.

Release 1.1: commit 1fdbf51, run R6 (record `runs/r6_release.rst`). It adds
720 spare cells in 60 groups to the base layers and a metal-only ECO stage
that uses them.

Release 1.0: commit f845765, run R5 (record `runs/r5_release.rst`).

Each release builds from its own commit: check out the commit in a clean
clone, link `build/` to an empty folder and run `make signoff` there. Run
R7b did so for release 1.2 at 3101cab (its records commit, whose build
inputs are 389a3f7's) in one pass with no edit; release 1.2's `make signoff`
builds release 1.1's base from 1fdbf51 first, as its metal-only change
needs.

`eco/release_1_2/` keeps release 1.2's metal-only ECO: its change list,
the rehearsal's change list, the base digest, the stage scripts and the two
sign-off configurations of the change. The 2.x layouts do not need them, and
neither the build nor CI reads them; they run, with the make rules that
drive them (`make base`, `make release`), at release 1.2's commit 389a3f7.

## Targets and results

Every figure below is from run R9, the release run of 2.1, whose commits
and record are in the run table (RDEC runs, section 1). Where the two
grades share a figure it is given once. Figures marked (est.) rest on the
memory macros' typical view (Status, below). The Specification (section 15
for the two grades), the Interface specification and the Integration notes
for the chip are in `doc/`.

| target | 1.0 GHz grade | 1.1 GHz grade | measured, R9 | checked by |
|---|---|---|---|---|
| core_clk / cfg_clk | 1,000 / 2,000 ps | 909 / 1,818 ps | both grades signed off on one database | sign-off, two configurations |
| throughput, rate 0.35, 20 iterations | at least 200 Mb/s | at least 220 Mb/s | 217.2 Mb/s at 1.0 GHz, 238.7 Mb/s at 1.1 GHz | bench at each grade's period |
| loop latency, posterior read to write-back | at most 11 cycles, fixed | the same | 11 (LT), 13 (precode) | bench, every run |
| setup at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 | WNS >= 0 | +121.8 ps at 1.0 GHz, +30.8 ps at 1.1 GHz (+169.9 TT, +220.6 FF); paths through macro pins (est.) | sign-off |
| hold, every mode, FF, TT and SS | WNS >= 0, 8 ps margin at FF | the same | +8.3 ps at FF in func, capture and shift, +15.7 at TT, +27.1 at SS | sign-off |
| clock insertion / skew, both clocks | at most 350 / 80 ps | the same | core_clk 281.7 / 33.4 ps at SS, 218.4 / 28.2 at TT, 182.8 / 25.5 at FF; cfg_clk 294.7 / 15.0 at SS | own script |
| core_clk skew, registers and macro clock pins, SS | aim 50 ps | at most 50 ps | 33.4 ps (39.1 in release 2.0) | own script |
| SLVT share | at most 32% | the same | 0.06% (44 of 69,518 cells); leakage 1.104 mW at TT, 1.738 mW at SS (1.104 and 1.744 in release 2.0) | own scripts |
| cells | about 68,000 synthesized at 8 rows a cycle | the same | 68,401 synthesized; 69,518 placed with the spare and tie cells | sign-off |
| outline, pins, LEF | 231.66 x 154.44 um, 35,400 to 36,700 um2 | release 2.0's LEF, byte for byte | 231.66 x 154.44 um, 35,777.6 um2; LEF equal to release 2.0's (and 1.2's) | sign-off (rebuilt) |
| utilization | 53 to 55% | the same | 54.57% routed (cells 10,321 um2, macros 8,161 um2, taps) | sign-off and own script (53 to 55%) |
| fan-out through buffers | at most 64 flops | the same | 9 flops worst | own script |
| static IR drop, each rail | 3% | 3%, power at 1.1 GHz | 1.57% / 1.44% at 1.0 GHz; 1.67% / 1.54% at 1.1 GHz; about 1.72% with the macro estimates scaled by 1.1 (est.) | sign-off |
| power (workload, TT) | | | 118.2 mW at 1.0 GHz, 126.2 mW at 1.1 GHz, of it 36.0 mW the macros' stated estimates (est.) | sign-off |
| routing, LVS, electrical | clean | the same | 0 router violations; LVS passes (metal and vias traced to cell pins, the kit has no LVS deck); no slew, capacitance or fan-out miss; wire 474,557 um | sign-off |
| scan shift, four-state | every chain, no unknown control output | the same | 16 chains of 441 to 877 flops pass; 29 control outputs known | own scripts |
| timing models against flat timing | within 5 ps, SS and FF | the same | within 2.3 ps | own script |
| spare cells | about 1%, 60 groups, 36 um reach | the same | 720 spares and 60 ties in 60 groups; farthest logic cell from a free spare 32.9 um | own script |

## Status

Release 2.1 is run R9. A clean clone at b5fbe21, with `build/` linked to an
empty folder and an empty HOME, built every stage from the RTL to the views
at 909 ps in one pass, with no fault on the way. The LEF it wrote equals
release 2.0's; the Liberty models were committed from it (1342a87), where
`make signoff SIGNOFF_ARGS=--record` signed off both grades and passed the
own checks. At the release commit c323c5d, on the same build,
`signoff run --release` for each configuration printed SIGNOFF PASS with
`signoff/pending` empty.

Release 2.1 changed the following from 2.0.

* DISCARDED (Interface specification, sections 5.3 and 6): a beat dropped
  at the core_clk edge that coincides with R2 of cfg_rst_n was lost,
  because the dropped-beat count was cleared by the synchronized cfg reset
  in the cycle of the drop. The drop is now registered and counted a cycle
  after its transfer, as the frame and error toggles count a status beat
  (one flop, `rtl/rdec_input.sv`). The documented counting rules and
  REVISION stay as they are; releases 2.0 and earlier do not count that one
  beat. The new bench case `cfg_reset_drop` drops a beat one core_clk edge
  before R2, at R2 and one edge after, from every 2-bit count, and reads
  DISCARDED; with release 2.0's input unit put back it fails (DISCARDED
  reads 0 where 1 is expected, record of R9).
* Test-mode SDC: test_mode holds the SE pin of every clock gate at 1, and
  OpenSTA then passes no clock edge through the gate. `flow/sdc/
  rdec_capture.sdc` and `rdec_shift.sdc` now hold SE at 0 by case analysis,
  with the reason beside it, so the flow's hold check and the delivered
  `rdec_capture_{ss,ff}.sdc` and `rdec_shift_{ss,ff}.sdc`, written from
  them, time every register behind a gate (28,377 timed hold endpoints in
  capture mode at FF on R9's database, 24,526 without the setting). The
  sign-off tool times those registers on its own, so its figures do not
  move; it counts the two settings as exceptions (12, from 10).
* Utilization check: `scripts/area_check.py` judges 53 to 55%, the
  Specification's target (section 15.1), where it accepted 52 to 56%, and
  `make own-checks-fail` shows it failing at 55.5%.
* Hold margin: the hold ECO stage repairs every endpoint under 10 ps at FF
  in func, capture and shift (Vt swaps, repair buffers, then a buffer at
  the endpoint pin) and fails unless no endpoint of any mode is under 8 ps.
  In R9 it swapped 669 cells to RVT and added one hold buffer (2 nets
  rerouted); sign-off hold at FF is +8.3 ps in every mode (release 2.0:
  +5.2 ps), on a scan input (u_rowgen.dp_segmask[19] to
  u_rowgen.head_mask_q[17]), which no swap improved further.
* Documents: the Interface specification states when s_llr_tready in IDLE
  follows CTRL.enable, when the core sees the bit cleared by cfg_rst_n, the
  acceptance decision's edge, one abort beat after several core resets, and
  STATUS's window; the Integration notes refer to A3 and R3 of the
  Interface specification, section 7.1; the Specification gives the
  workload frame as 7,957 cycles.

Release 2.0 is run R8. A clean clone, with `build/` linked to an empty
folder and an empty HOME, built every stage from release 1.2's RTL to the
views at 909 ps. Two faults stopped it on the way (the filler list had no
SLVT filler; the delivered SDC writer did not evaluate the grade's
numbers); each was fixed and committed, and the build went on from the
stage it changed. The LEF it wrote equals release 1.2's; the Liberty models
were committed from it. `make signoff SIGNOFF_ARGS=--record` then signed
off both grades and passed the own checks, and `signoff run --release` for
each configuration, at the release commit on the same build, printed
SIGNOFF PASS with `signoff/pending` empty.

Release 2.0 changed the following from 1.2.

* Speed grade (Specification, section 15): the base is built and repaired
  at core_clk 909 ps (`RDEC_CORE_PS = 909` in `flow/flow.mk`, synthesis
  delay target 640 ps), and each sign-off configuration sets the period of
  its grade in the SDC. cfg_clk stays at half core_clk (550 MHz at 1.1 GHz)
  and the port budgets stay the same in ps. The bench runs at each grade's
  period, and the twelve runs of each design file pass.
* Threshold voltages: setup repair may use SLVT. It used 35 SLVT logic
  cells, on the control cones that 909 ps brought near the period (the
  sequencer and LLR window into the row generator and its clock gate, and
  the DISCARDED count into u_cfg); the tree builder also took 26 dummy load
  inverters from SLVT. Hold buffers stay RVT.
* Clock tree: the tree stage no longer takes a net whose only non-buffer
  input is one of the tree builder's dummy load inverters for a leaf net,
  so posterior bank 0 hangs on a level-6 net like the other banks, and
  core_clk's skew over registers and macro clock pins is 39.1 ps at SS.
* No RTL change: every loop stage keeps at least 163.5 ps at 909 ps
  (endpoint table of R8), so the 11-cycle loop is not re-balanced, and the
  RTL is release 1.2's.
* Build: release 1.2's metal-only ECO stage (`make base`, `make release`)
  and the ECO rehearsal are in release 1.2's commit only; `make signoff`
  builds release 2.0 from the RTL and signs off both grades;
  `make endpoints` and `make leakage` give the endpoint table by loop stage
  and the leakage by threshold voltage.

The following items stay open.

* The bench case `cfg_reset_drop` is a thirteenth run of the bench, and the
  design check allows twelve, which the locked cases fill. It therefore runs
  as an extra bench of the same testbench (`signoff/rdec_common.toml`),
  which the coverage and mutants checks run, with every run required to
  pass, in CI and in `make signoff`; a run with `--release` leaves extra
  benches out, so the release verdicts of R9 do not include it.
* Setup at 1.1 GHz is +30.8 ps at SS (release 2.0: +52.6 ps), on
  u_sequencer.iter_q[1] to u_llr_window.llrs_left_q[10], a control path;
  its cause in the new layout was not analysed. No target depends on the
  difference.
* The hold ECO stage aims at 10 ps and fails under 8 ps; two scan-input
  endpoints stayed between the two (worst +8.3 ps). A chip's flat analysis
  can read hold inside a block 4 to 6 ps worse than the block alone (the
  sign-off tool's notes, `signoff help closing`), which +8.3 ps covers. No
  flat run of a chip has been made.
* The locked limits hold the macros' power estimates of the 1.0 GHz block
  (design review, DR-28), and an included file cannot override them, so the
  1.1 GHz sign-off adds 36.0 mW for the macros and not about 39.6 mW. The
  drop with them scaled by 1.1 is an estimate by proportion (about 1.72%),
  not a run.
* The abstract's obstructions are rebuilt from a fixed layer list (implant
  layers of LVT and RVT, M1 to M7) so that the LEF equals release 2.0's byte
  for byte; it therefore names no SLVT implant, where 44 SLVT cells lie
  inside the block. A chip places nothing inside the block's outline, so
  nothing depends on those layers, but the LEF does not list them.
* The tree builder took its 19 dummy load inverters from the SLVT library;
  they add leakage in the order of 0.001 mW and no function.
* Two mutants of `rtl/rdec_check_unit.sv` survive the mutants check, which
  passes with 29 of 30 and 19 of 20 caught. Neither can change an output
  (Specification, section 13, with a proof of the sequencer properties
  behind it by `make formal`), and the bench may not look inside the
  design, so no bench run can catch them.
* The timing models cover the func mode only and serve both grades (they
  hold no period). The resets core_rst_n and cfg_rst_n are bounded in the
  block's SDC as wires, which a model's arc cannot carry; the chip must
  bound them as that SDC does (Integration notes, section 7.1).
* The SRAM macros have only a typical view and are timed at SS and FF with a
  10% derate. Timing through their pins, their share of power and the static
  drop rest on that view and are estimates.
* The spare flops are on no scan chain, so a fix that uses one leaves its
  cone untested, and the spares' own faults cannot be detected. The spares
  are RVT, so a metal fix on 2.1 must keep the 1.1 GHz slack of every path it
  touches (Specification, section 15.4). No ATPG has been run.
* The Liberty models were committed from R9's build after its view stage,
  and the sign-off compared them with that build (the rebuilt check), as in
  the earlier releases.

The released RTL is frozen. Its last change, for release 2.1, has a failing
test as its reason: the case `cfg_reset_drop`, which fails on release 2.0's
input unit. The clock gating on the main branch (below) has run P3's
breakdown as its reason (design review, DR-32). A later RTL change needs a
reason from a report, a review finding or a failing test.

Work toward a later release, power recovery, is on the main branch and is
neither a release nor signed off. What is there besides release 2.1:

* `make power` (Specification, section 15.7) gives the power at TT by group,
  unit and clock gate from a gate-level SAIF of the final netlist, for the
  full, typical and idle loads at both grades. Run P3 measured release 2.0
  with it before any change: full load 117.9 mW at 1.0 GHz (sign-off 118.1),
  idle 95.0 mW, of which 59.0 mW is logic power. In idle the ungated
  registers and the tree draw 22.9 mW and the macros' clock pins 35.0 mW.
* RTL, with run P3 as its reason (design review, DR-32): 27 clock gates take
  the lanes, check units, permute and rotate registers off the clock while no
  row is in flight, three registers that held through a multiplexer run on
  gated clocks, and the macro clocks (posterior write clocks, message and LLR
  macros) are gated by their enables (Specification, section 16). Function,
  pins, register map and REVISION are release 2.1's. The bench passes at both
  periods, coverage and mutants pass (27 of 30 and 18 of 20), and planted
  faults on the new enables are caught by the bench, except two that no
  bench can catch (section 16.7). A design review of the gating (DR-33 to
  DR-44) found no functional fault; its open findings are DR-39 (clock tree,
  skew and hold with the gates, not yet closed) and DR-38 (gate-level
  simulation from random starts).
* Flow: the repair stage moves each datapath gate to the centre of its
  flops, and each macro's gate takes the place of its clock buffer in the
  tree stage. Run E4 tried release 2.1's hold ECO stage on release 2.0's
  route first (+10.0 ps at FF, from +5.2). Where a routed slew violation
  sits on a driver that is already the widest cell of its family, the hold
  ECO stage moves the far half of its loads onto a new buffer of the same
  cell (`flow/eco.tcl`, list in `build/flow/eco/eco_splits.txt`).
* `make signoff` on the main branch builds the gated RTL from an empty
  build and signs it off at both grades (run P5, record
  `runs/p5_signoff.rst`, whose figures `runs/signoff.csv` holds): each
  prints SIGNOFF OPEN, not signed off, and the own clock and area checks
  fail, so the command ends with exit 2. Its misses, each a row of
  `signoff/pending` with its figure: clock slew of 92.2 ps at TT against
  60 ps on 27 clock pins, one leaf net whose 24 flops span 100 um (sign-off
  clocks check, both grades); core_clk insertion 418.0 ps and cfg_clk
  389.4 ps at SS routed against 350 ps, and core_clk skew over registers
  and macro clock pins 98.8 ps at SS against 80 ps (own clock check; TT and
  FF pass); utilization 56.85% against 53 to 55% (own area check). The
  rest passes: setup +145.2 ps at 1.0 GHz and +54.2 ps at 1.1 GHz, hold
  +9.0 ps, power 120.15 / 128.36 mW, and every other own check. A clean
  clone with an empty HOME repeated the run in one pass to the same
  figures.
* Open: with the gates, the stock tree missed its limits (run P4: core_clk
  skew 87.9 ps at SS routed, against 50). The tree stage upsizes the latest
  leaf drivers and pads the early leaves, which read 40.0 ps of skew and
  348.4 ps of insertion at SS on P4's placement; on P5's placement its three
  passes padded 727 of 731 leaves with 2,962 buffers while the latest
  arrival rose from 366.4 to 439.9 ps, which was not analysed further. Hold
  buffers are more than twice release 2.0's (12,732 after the tree in P5)
  and take utilization over the 53 to 55% target. No layout of the gated
  RTL is closed or signed off, so no release of it is built. On P4's unclosed
  layout `make power` reads idle logic power 20.8 mW (P3: 59.0, target at
  most 23.6) and full-load logic power 81.1 mW (P3: 81.9, target at most
  73.9): the full-load target is missed by this first attempt, because the
  gates are open on 93% of the full load's cycles and the doubled hold
  buffers and larger tree cost more than they save.

The planned size is about 68,000 synthesized cells at eight rows a cycle, the
figure of the first synthesis, in place of the first estimate of 48,000 placed
cells. Most of the cells are the pipeline registers that the fixed 11-cycle
loop needs across 40 lanes. Rows per cycle is the only sizing parameter, and
its other legal value (6) would decode a different code and lose a quarter of
the throughput, below the 200 Mb/s target, so it stays at 8.

The design is one flat level, so flat timing across a hierarchy does not apply.

## Using the repository

The tools needed are listed below.

* the machine's `signoff` command, which is the project's sign-off
* Yosys with `read_slang`, OpenROAD, and KLayout with its Python module
* Verilator (the sign-off bench) and Icarus Verilog (the own checks)
* Python 3 with NumPy, and GNU make
* the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`
* SymbiYosys, for `make formal` only

The test command, run by CI on every change:

    make check

It runs the model's self-test and generator checks, `signoff run
signoff/rdec.toml --only lock,design,bench,coverage,mutants` and the bench
of `signoff/rdec_1g1.toml` at 909 ps, the flow through global placement and
the spare groups with the floorplan and spare checks, and `signoff run
--early` on that database at both grades.

The other targets are listed below. Every result goes under `build/`: one
folder for each stage of the flow and the views in `build/flow/`, the
sign-off reports in `build/signoff/rdec/` and `build/signoff/rdec_1g1/`, the
own checks in `build/checks/` and the hand-off views in
`build/handoff/rdec/`.

| target | what it does |
|---|---|
| `make signoff` | the design of the checked-out commit from an empty build (at a release commit, that release): synthesis to the final database, GDS and views at 909 ps, then the sign-off of both grades side by side and the own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make final`, `make views` | the flow to the final database and GDS, and the views, in `build/flow/` |
| `make handoff` | the hand-off folder: GDS, LEF, Liberty at SS and FF (late and early), netlists, SPEF, SDC by mode and corner for the 1.0 GHz grade and the func SDC of the 1.1 GHz grade, the reference model and a manifest (`RUN=` names the run) |
| `make own-checks` | scan shift and four-state simulation, clock trees, utilization, SLVT share, fan-out, spare cells and the timing models against flat timing |
| `make own-checks-fail` | each own check run on bad inputs, where it must fail |
| `make endpoints` | the setup slack of every endpoint at global route, by loop stage and unit, with those within 10% of the period |
| `make leakage` | leakage by threshold voltage at TT and SS on the final database |
| `make power` | power at TT by group, unit and clock gate on the final database, for the full, typical and idle loads at 1,000 and 909 ps (`LOADS=`, `PERIODS=` pick some; `POWER_FLOW=` reads another build's flow folder) |
| `make power-fail` | the power report run on bad inputs, where it must fail |
| `make picture`, `make spare-picture` | the routed layout, and the same with the spare groups marked |
| `make formal` | SymbiYosys proof of two sequencer properties, outside CI |
| `make place` | the flow through detailed placement |
| `make vectors` | test cases from the model |

A whole build of release 2.1 from an empty `build/` took about 39 minutes
of stage time at 8 threads in run R9 (16 of them in detailed routing, 5 in
the hold ECO), and its sign-off of both grades with the own checks about
17 minutes more, on the machine of that run. Each
make target builds the stages it needs. The committed LEF and Liberty views
are in `views/`.

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/sim/` the posterior macro model |
| `model/` | bit-exact reference model, base matrix search, code table generator |
| `tb/`, `tests/` | top-level testbench, scenario generator and its cases, planted faults, formal proof |
| `flow/` | synthesis, floorplan, power grid, scan, placement, spare cells, clock tree, routing, hold ECO and view stages; SDC by mode in `flow/sdc/` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of the two grades, their shared settings, locked limits, pending items |
| `views/` | LEF and Liberty of the block that the commit builds, rebuilt and compared by the sign-off (at a release commit, the signed-off release's) |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout pictures |
| `eco/` | release 1.2's metal-only ECO, kept for its commit (outside the build) |
