# RDEC

RDEC is a soft-input Raptor FEC decoder for one received carrier of a satellite
broadband terminal modem. It takes 6-bit channel LLRs of a frame on a 128-bit
AXI4-Stream port, decodes the structured LT code over its quasi-cyclic LDPC
precode by layered offset min-sum at eight rows a cycle, and returns the 1,728
decoded bits and a status beat on a 64-bit AXI4-Stream port, as one flat hard
macro on ASAP7 at a 1.0 GHz core clock with eight SRAM macros.

![Routed layout, run R6](runs/r6_routed.png)

Release 1.1: commit 1fdbf51, run R6, where `signoff run signoff/rdec.toml --release`
printed SIGNOFF PASS in a clean clone (record `runs/r6_release.rst`). It adds
720 spare cells in 60 groups to the base layers and a metal-only ECO stage
that uses them. Function, outline, pins and LEF are those of 1.0, and every
limit of the specification is met as in 1.0.

Release 1.0: commit f845765, run R5 (record `runs/r5_release.rst`). It stays
buildable from its own commit.

## Targets and results

Every figure below is from run R6, the release run of 1.1, whose commits and
record are in the run table (RDEC runs, section 1). Figures marked (est.) rest
on the memory macros' typical view (Status, below). The Specification, the
Interface specification and the Integration notes for the chip are in `doc/`.

| target | specification | measured | checked by |
|---|---|---|---|
| throughput, rate 0.35, 20 iterations | at least 200 Mb/s | 217.2 Mb/s | bench, `test=workload` |
| loop latency, posterior read to write-back | at most 11 cycles, fixed | 11 (LT), 13 (precode) | bench, every run |
| core_clk setup at SS, 1.0 GHz, 5% OCV | WNS >= 0 | +44.4 ps routed, extracted (+229.6 at TT, +297.3 at FF); paths through macro pins (est.) | sign-off |
| hold, every mode | WNS >= 0 | +8.0 ps at FF, +15.3 ps at TT, +27.6 ps at SS, after the hold ECO; at FF also on macro data pins (est.) | sign-off |
| clock insertion / skew, both clocks | at most 350 ps / 80 ps | routed: core_clk 289.8 / 58.2 ps at SS (43.2 over the registers alone), 224.6 / 46.7 at TT, 191.9 / 44.1 at FF; cfg_clk 291.8 / 11.4 ps at SS | own script |
| cells | about 68,000 synthesized at 8 rows a cycle (first estimate 48,000 placed) | 68,218 synthesized (59,219 without buffers and ties), 69,051 placed with the 780 spare and tie cells | sign-off |
| die aspect, area | 1.5:1, wider than tall; 35,400 to 36,700 um2 | 231.66 x 154.44 um, 1.500, 35,777.6 um2 | sign-off |
| utilization | 54% | 54.5% routed (cells 10,287 um2, macros 8,161 um2, taps) | sign-off and own script |
| SLVT share | at most 32% | 0% of 69,051 cells (LVT and RVT only) | own script |
| fan-out through buffers | at most 64 flops | 9 flops worst, routed | own script |
| static IR drop | 3% per rail | VDD 1.57% (11.0 mV), VSS 1.45% (10.1 mV) (est.) | sign-off |
| power (workload) | | 118.0 mW at TT, of it 72.5 mW the macros (est.); leakage 1.1 mW, 1.03 mW of it the macros (est.) | sign-off |
| routing, LVS, electrical | clean | 0 router violations; LVS passes (metal and vias traced to cell pins, the kit has no LVS deck); no slew, capacitance or fan-out miss | sign-off |
| DRC | no class beyond a stock block's | 0 judged violations in the 77 of 384 windows that the deck ran on; 27,701 markers in 15 rules that stock blocks break too are not judged | sign-off |
| scan shift, four-state | every chain, no unknown control output | 16 chains of 441 to 877 flops pass; 29 control outputs known | own scripts |
| timing models against flat timing | within 5 ps, every port group and clock insertion, SS and FF | within 2.4 ps; resets not compared | own script |
| spare cells | about 1% of the cells; each logic cell within 36 um of a spare of each kind | 720 spares and 60 ties in 60 groups (1.06%); farthest logic cell 32.9 um, group radius 4.3 of 8 um | own script |

## Status

Release 1.1 is run R6. A clean clone, with `build/` linked to an empty folder
and an empty HOME, built every stage from synthesis to GDS and the views.
`make signoff SIGNOFF_ARGS=--record` on that build printed SIGNOFF PASS and
the renewed `runs/signoff.csv` was committed (3014a70). `signoff run
--release` there failed only the faults check, on a fault whose command needed
the whole build, which the sign-off tool's copy of a project over 3 GB lacks.
With that fault's command narrowed to the fan-out check's own bad input
(1fdbf51), `signoff run --release` printed SIGNOFF PASS with `signoff/pending`
empty. The committed LEF is
release 1.0's, byte for byte, and the rebuilt check passed on it; the four
Liberty models were committed again, because the spares moved their area and
arcs. The project's own checks passed on the same build, and each failed on
its bad inputs (`make own-checks-fail`).

Release 1.1 changed the following from 1.0.

* Spare cells (Specification, section 11.7). After global placement,
  `flow/spares.py` places 60 groups of 12 RVT spares (two INVx2, BUFx2,
  NAND2x1, NOR2x1, AND2x2, XNOR2x1, AO21x1, OA21x2, AOI22x1, OA211x2 and a
  DFFHQNx1) with a tie cell, by equal shares of the logic, each placed at
  least 6 um from every macro. Their inputs are tied low, their outputs are open, the spare flops
  are on the core_clk tree and on no scan chain, and all but the flops are
  dont_touch. They cost 78.8 um2 of cell area (0.23 points of utilization).
  In the workload they draw 70.6 uW, nearly all of it in the 60 flops' clock
  pins, and leak 0.1 uW; the block's workload power rose by 0.16 mW, of it
  0.14 mW in the clock network. Setup at SS reads +44.4 ps against 1.0's
  +51.2 ps, from a changed placement and route, and hold at FF stays at
  +8.0 ps.
* A project check of the spares (`scripts/spare_check.py`, in `make
  own-checks` and `make own-checks-fail`).
* A metal-only ECO stage (`make spare-eco`, `flow/eco_spares.tcl`) that takes
  a change list, and its sign-off configuration
  (`signoff/rdec_eco_rehearsal.toml`, with a frozen table). Its rehearsal,
  run E2 (record `runs/e2_spare_eco.rst`), put an inverter pair of spares on
  one signal net in each of three regions of R6's final database, in metal
  alone, and its sign-off printed SIGNOFF PASS with the logic, base layers,
  clock tree, pins, pin order and outline frozen: no cell added, removed,
  moved or resized, 175 nets rerouted. The rehearsal is not part of 1.1.
  The Integration notes, section 9, describe the ECO capacity and the stage.
* The sign-off settings that the block and its ECOs share are in
  `signoff/rdec_common.toml`.

The following items stay open.

* Two mutants of `rtl/rdec_check_unit.sv` survive the mutants check, which
  passes with 29 of 30 and 19 of 20 caught. Neither can change an output
  (Specification, section 13, with a proof of the sequencer properties behind
  it by `make formal`), and the bench may not look inside the design, so no
  bench run can catch them.
* Hold at FF has +8.0 ps of margin in the sign-off timing. A flat analysis of
  a chip can read hold inside a block 4 to 6 ps worse than the block alone
  (the sign-off tool's notes, `signoff help closing`), which this covers by
  2 ps. No flat run of a chip has been made. The flow's own figure is +6.8 ps.
* The timing models cover the func mode only. The resets core_rst_n and
  cfg_rst_n are bounded in the block's SDC as wires, which a model's arc
  cannot carry; the chip must bound them as that SDC does (Integration notes,
  section 7.1). The model check's 5 ps bar did not catch a model written with
  the port driving cell kept, at FF on a clock-tree database of run R4 (4.4 ps).
* The models' area of run R5 (18,231.4 um2) differed by 5.6 um2 from the area
  that the timing tool reports for the same database (18,237.0 um2); the cause
  was not looked into, and run R6 did not measure it again.
* The cfg_clk tree's mean arrival trails core_clk's by 22.2 ps at SS in run R6,
  2.2 ps beyond the +-20 ps that the padding aims for, which is not a
  sign-off limit (Specification, section 11.4); the crossing paths are timed
  as built and pass.
* The SRAM macros have only a typical view and are timed at SS and FF with a
  10% derate. Timing through their pins, their share of power and the static
  drop rest on that view and are estimates.
* The spare flops are on no scan chain, so a fix that uses one leaves its
  cone untested, and the spares' own faults (about 4,700 stuck-at faults,
  0.93% of the signal pins) cannot be detected. No ATPG has been run. A fix
  that needs a cfg_clk flop changes both clock trees' sinks and must list the
  flop as an exception of its frozen clock tree (design review, DR-16).
* The ECO stage can meet DRT-1231 on a pin that a change did not touch; it
  then stops and names the net, which the change list must reroute as well.
  The router's repair passes also rewrite neighbouring nets' wires (175 nets
  in run E2 for 13 touched), so the stage holds the cells and the clock tree
  but not the untouched wires. Holding them would need the held nets made
  special in a scratch session from the DEF, which the stage does not do.
* The core_clk skew over registers and macro clock pins is 58.2 ps at SS in
  run R6, within the 80 ps limit and past the Specification's 50 ps target
  (section 11.4), because posterior bank 0's clock buffer hangs one tree
  level higher than in 1.0; the tree stage's rule for hanging the macro
  clock pins is unchanged.

The RTL is frozen. It has not changed since commit dcdb7fd, whose change (one
frame LT-count register instead of three) the RTL comparison of run R1 called
for. A later RTL change needs a reason from a report, a review finding or a
failing test.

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

It runs the model's self-test and generator checks, `signoff run signoff/rdec.toml
--only lock,design,bench,coverage,mutants`, the flow through global placement and
the spare groups with the floorplan and spare checks, and `signoff run --early`
on that database.

The other targets are listed below. Every result goes under `build/`, with one
folder for each flow stage in `build/flow/`, the sign-off reports in
`build/signoff/rdec/`, the own checks in `build/checks/` and the hand-off views
in `build/handoff/rdec/`.

| target | what it does |
|---|---|
| `make signoff` | the whole flow to GDS and views, then the sign-off and the own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | the hand-off folder: GDS, LEF, Liberty at SS and FF (late and early), netlists, SPEF, SDC by mode and corner, the reference model and a manifest (`RUN=` names the run) |
| `make own-checks` | scan shift and four-state simulation, clock trees, utilization, SLVT share, fan-out, spare cells and the timing models against flat timing, on the built databases |
| `make own-checks-fail` | each own check run on bad inputs, where it must fail |
| `make formal` | SymbiYosys proof of two sequencer properties, outside CI |
| `make place` | the flow through detailed placement |
| `make spare-eco` | a metal-only ECO on the spares from a change list (`ECO_CHANGES`, default `eco/rehearsal.txt`) on the final database, to GDS under `build/eco_rehearsal/` |
| `make spare-eco-signoff` | `spare-eco`, then its sign-off with `signoff/rdec_eco_rehearsal.toml` and the spare check with the used spares off the free list |
| `make spare-picture` | the final database with the spare groups marked |
| `make vectors` | test cases from the model |

A whole build took about two hours at 8 threads from an empty `build/` in run
R6, and its sign-off about 40 minutes more. Each make target builds the stages
it needs. The committed LEF and Liberty
views are in `views/`.

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/sim/` the posterior macro model |
| `model/` | bit-exact reference model, base matrix search, code table generator |
| `tb/`, `tests/` | top-level testbench, scenario generator and its cases, planted faults, formal proof |
| `flow/` | synthesis, floorplan, power grid, scan, placement, spare cells, clock tree, routing, ECO and view stages; SDC by mode in `flow/sdc/` |
| `eco/` | change lists of metal-only ECOs on the spares |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of the block and of the ECO rehearsal, their shared settings, locked limits, pending items |
| `views/` | LEF and Liberty of the signed-off block |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout pictures |
