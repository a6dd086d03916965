# RDEC

RDEC is a soft-input Raptor FEC decoder for one received carrier of a satellite
broadband terminal modem. It takes 6-bit channel LLRs of a frame on a 128-bit
AXI4-Stream port, decodes the structured LT code over its quasi-cyclic LDPC
precode by layered offset min-sum at eight rows a cycle, and returns the 1,728
decoded bits and a status beat on a 64-bit AXI4-Stream port, as one flat hard
macro on ASAP7 at a 1.0 GHz core clock with eight SRAM macros.

![Routed layout, run R5](runs/r5_routed.png)

Release 1.0: commit f845765, run R5, where `signoff run signoff/rdec.toml --release`
printed SIGNOFF PASS in a clean clone (record `runs/r5_release.rst`).

## Targets and results

Every figure below is from run R5, the release run, whose commits and record
are in the run table (RDEC runs, section 1). Figures marked (est.) rest on the
memory macros' typical view (Status, below). The Specification, the Interface
specification and the Integration notes for the chip are in `doc/`.

| target | specification | measured | checked by |
|---|---|---|---|
| throughput, rate 0.35, 20 iterations | at least 200 Mb/s | 217.2 Mb/s | bench, `test=workload` |
| loop latency, posterior read to write-back | at most 11 cycles, fixed | 11 (LT), 13 (precode) | bench, every run |
| core_clk setup at SS, 1.0 GHz, 5% OCV | WNS >= 0 | +51.2 ps routed, extracted (+231.5 at TT, +296.7 at FF); paths through macro pins (est.) | sign-off |
| hold, every mode | WNS >= 0 | +8.0 ps at FF, +15.5 ps at TT, +26.0 ps at SS, after the hold ECO; at FF also on macro data pins (est.) | sign-off |
| clock insertion / skew, both clocks | at most 350 ps / 80 ps | routed: core_clk 284.8 / 38.2 ps at SS, 225.0 / 32.9 at TT, 192.2 / 32.8 at FF; cfg_clk 293.8 / 13.2 ps at SS | own script |
| cells | about 68,000 synthesized at 8 rows a cycle (first estimate 48,000 placed) | 68,218 synthesized (59,219 without buffers and ties), 68,372 placed | sign-off |
| die aspect, area | 1.5:1, wider than tall; 35,400 to 36,700 um2 | 231.66 x 154.44 um, 1.500, 35,777.6 um2 | sign-off |
| utilization | 54% | 54.2% routed (cells 10,208 um2, macros 8,161 um2, taps) | sign-off and own script |
| SLVT share | at most 32% | 0% of 68,372 cells (LVT and RVT only) | own script |
| fan-out through buffers | at most 64 flops | 9 flops worst, routed | own script |
| static IR drop | 3% per rail | VDD 1.57% (11.0 mV), VSS 1.45% (10.1 mV) (est.) | sign-off |
| power (workload) | | 117.9 mW at TT, of it 72.5 mW the macros (est.); leakage 1.1 mW, 1.03 mW of it the macros (est.) | sign-off |
| routing, LVS, electrical | clean | 0 router violations; LVS passes (metal and vias traced to cell pins, the kit has no LVS deck); no slew, capacitance or fan-out miss | sign-off |
| DRC | no class beyond a stock block's | 0 judged violations in the 77 of 384 windows that the deck ran on; 27,466 markers in 15 rules that stock blocks break too are not judged | sign-off |
| scan shift, four-state | every chain, no unknown control output | 16 chains of 441 to 877 flops pass; 29 control outputs known | own scripts |
| timing models against flat timing | within 5 ps, every port group and clock insertion, SS and FF | within 2.4 ps; resets not compared | own script |

## Status

The block is released as 1.0 by run R5. A clean clone, with `build/` linked
to an empty folder and an empty HOME, built every stage from synthesis to GDS
and the views. `signoff run --record` on that build printed SIGNOFF PASS, the
renewed `runs/signoff.csv` was committed, and `signoff run --release` at that
commit printed SIGNOFF PASS with `signoff/pending` empty: every check in the
modes func, capture and shift at SS, TT and FF, the committed LEF and Liberty
views equal to the rebuilt ones, and the figures within the record. The
project's own checks passed on the same build, and each failed on its bad
inputs (`make own-checks-fail`). The hand-off views, `make handoff`, are
described in the Integration notes, section 7.

The following items stay open.

* Two mutants of `rtl/rdec_check_unit.sv` survive the mutants check, which
  passes with 29 of 30 and 19 of 20 caught. Neither can change an output
  (Specification, section 13, with a proof of the sequencer properties behind
  it by `make formal`), and the bench may not look inside the design, so no
  bench run can catch them.
* Hold at FF has +8.0 ps of margin in the sign-off timing. A flat analysis of
  a chip can read hold inside a block 4 to 6 ps worse than the block alone
  (the sign-off tool's notes, `signoff help closing`), which this covers by
  2 ps. No flat run of a chip has been made. The flow's own figure is +5.1 ps,
  on a scan input that the flow times with scan_en free.
* The timing models cover the func mode only. The resets core_rst_n and
  cfg_rst_n are bounded in the block's SDC as wires, which a model's arc
  cannot carry; the chip must bound them as that SDC does (Integration notes,
  section 7.1). The model check's 5 ps bar did not catch a model written with
  the port driving cell kept, at FF on a clock-tree database (4.4 ps).
* The models' area (18,231.4 um2) differs by 5.6 um2 from the area that the
  timing tool reports for the same database (18,237.0 um2); the cause was not
  looked into.
* The cfg_clk tree's mean arrival trails core_clk's by 22.7 ps at SS, 2.7 ps
  beyond the +-20 ps that the padding aims for, which is not a sign-off limit
  (Specification, section 11.4); the crossing paths are timed as built and
  pass.
* The SRAM macros have only a typical view and are timed at SS and FF with a
  10% derate. Timing through their pins, their share of power and the static
  drop rest on that view and are estimates.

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
--only lock,design,bench,coverage,mutants`, the flow through global placement with
the floorplan check, and `signoff run --early` on the placed database.

The other targets are listed below. Every result goes under `build/`, with one
folder for each flow stage in `build/flow/`, the sign-off reports in
`build/signoff/rdec/`, the own checks in `build/checks/` and the hand-off views
in `build/handoff/rdec/`.

| target | what it does |
|---|---|
| `make signoff` | the whole flow to GDS and views, then the sign-off and the own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | the hand-off folder: GDS, LEF, Liberty at SS and FF (late and early), netlists, SPEF, SDC by mode and corner, the reference model and a manifest (`RUN=` names the run) |
| `make own-checks` | scan shift and four-state simulation, clock trees, utilization, SLVT share, fan-out and the timing models against flat timing, on the built databases |
| `make own-checks-fail` | each own check run on bad inputs, where it must fail |
| `make formal` | SymbiYosys proof of two sequencer properties, outside CI |
| `make place` | the flow through detailed placement |
| `make vectors` | test cases from the model |

A whole build takes about three hours at 8 threads from an empty `build/`, and
each make target builds the stages it needs. The committed LEF and Liberty
views are in `views/`.

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/sim/` the posterior macro model |
| `model/` | bit-exact reference model, base matrix search, code table generator |
| `tb/`, `tests/` | top-level testbench, scenario generator and its cases, planted faults, formal proof |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO and view stages; SDC by mode in `flow/sdc/` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `views/` | LEF and Liberty of the signed-off block |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout pictures |
