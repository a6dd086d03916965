# RDEC

RDEC is a soft-input Raptor FEC decoder for one received carrier of a satellite
broadband terminal modem. It takes 6-bit channel LLRs of a frame on a 128-bit
AXI4-Stream port, decodes the structured LT code over its quasi-cyclic LDPC
precode by layered offset min-sum at eight rows a cycle, and returns the 1,728
decoded bits and a status beat on a 64-bit AXI4-Stream port, as one flat hard
macro on ASAP7 at a 1.0 GHz core clock with eight SRAM macros.

![Routed layout, run R7](runs/r7_routed.png)

Release 1.2: commit 389a3f7, run R7, where `signoff run signoff/rdec.toml --release`
printed SIGNOFF PASS in a clean clone (record `runs/r7_release.rst`). ERRORS
no longer counts the abort beat that follows every core reset, and a
read-only REVISION register at 0x020 reads 0x0000_0102 (design review,
DR-20). The change is made in metal alone on release 1.1's base layers and
spare cells: no cell is added, removed, moved or resized, and the masks V0
and V6 to Pad are release 1.1's. Outline, pins and LEF are those of 1.0.

Release 1.1: commit 1fdbf51, run R6 (record `runs/r6_release.rst`). It adds
720 spare cells in 60 groups to the base layers and a metal-only ECO stage
that uses them.

Release 1.0: commit f845765, run R5 (record `runs/r5_release.rst`).

Releases 1.0 and 1.1 build from their own commits: check out the commit in a
clean clone and run `make signoff` there. `make base` in this tree does the
same for 1.1, in `build/base/rdec-1.1`, as the base of release 1.2.

## Targets and results

Every figure below is from run R7, the release run of 1.2, whose commits and
record are in the run table (RDEC runs, section 1). Figures marked (est.) rest
on the memory macros' typical view (Status, below). The Specification, the
Interface specification and the Integration notes for the chip are in `doc/`.

| target | specification | measured | checked by |
|---|---|---|---|
| throughput, rate 0.35, 20 iterations | at least 200 Mb/s | 217.2 Mb/s | bench, `test=workload` |
| loop latency, posterior read to write-back | at most 11 cycles, fixed | 11 (LT), 13 (precode) | bench, every run |
| core_clk setup at SS, 1.0 GHz, 5% OCV | WNS >= 0 | +44.4 ps routed, extracted (+229.5 at TT, +297.4 at FF); paths through macro pins (est.) | sign-off |
| hold, every mode | WNS >= 0 | +8.0 ps at FF, +15.3 ps at TT, +27.6 ps at SS, after the hold ECO; at FF also on macro data pins (est.) | sign-off |
| clock insertion / skew, both clocks | at most 350 ps / 80 ps | routed: core_clk 289.8 / 58.2 ps at SS (43.2 over the registers alone), 224.6 / 46.7 at TT, 191.9 / 44.1 at FF; cfg_clk 291.8 / 11.4 ps at SS | own script |
| cells | about 68,000 synthesized at 8 rows a cycle (first estimate 48,000 placed) | 68,218 synthesized in release 1.1's base, 68,247 in release 1.2's reference netlist; 69,051 placed with the 780 spare and tie cells, as in 1.1 | sign-off |
| die aspect, area | 1.5:1, wider than tall; 35,400 to 36,700 um2 | 231.66 x 154.44 um, 1.500, 35,777.6 um2 | sign-off |
| utilization | 54% | 54.5% routed (cells 10,287 um2, macros 8,161 um2, taps) | sign-off and own script |
| SLVT share | at most 32% | 0% of 69,051 cells (LVT and RVT only) | own script |
| fan-out through buffers | at most 64 flops | 9 flops worst, routed | own script |
| static IR drop | 3% per rail | VDD 1.57% (11.0 mV), VSS 1.45% (10.1 mV) (est.) | sign-off |
| power (workload) | | 118.0 mW at TT, of it 72.5 mW the macros (est.); leakage 1.1 mW, 1.03 mW of it the macros (est.) | sign-off |
| routing, LVS, electrical | clean | 0 router violations; LVS passes (metal and vias traced to cell pins, the kit has no LVS deck); no slew, capacitance or fan-out miss; wire 474,652 um | sign-off |
| DRC | no class beyond a stock block's | 0 judged violations in the 77 of 384 windows that the deck ran on; 27,698 markers in 15 rules that stock blocks break too are not judged | sign-off |
| scan shift, four-state | every chain, no unknown control output | 16 chains of 441 to 877 flops pass; 29 control outputs known | own scripts |
| timing models against flat timing | within 5 ps, every port group and clock insertion, SS and FF | within 2.4 ps; resets not compared | own script |
| spare cells | about 1% of the cells; each logic cell within 36 um of a spare of each kind | 720 spares and 60 ties in 60 groups (1.06%), 8 used by release 1.2; farthest logic cell from a free spare 32.9 um, group radius 4.3 of 8 um | own script |
| metal-only change on release 1.1 | no cell added, removed, moved or resized; base layers, clock tree, pins and outline kept | 0 cells changed; 21 nets rerouted, the 21 that the change touches; masks V0 and V6 to Pad unchanged, M1 to M6 and V1 to V5 changed; base digest equal to R6's; LEF equal to 1.1's | sign-off (frozen, rebuilt) and own script |
| ERRORS and REVISION | ERRORS counts codes 1 to 4; REVISION reads 0x0000_0102 | as specified on the RTL and both netlists; five bench runs fail on 1.1's RTL (run B2) | bench, equiv, rtl |

## Status

Release 1.2 is run R7. A clean clone, with `build/` linked to an empty folder
and an empty HOME, built release 1.1's base from its own commit (`make
base`), whose digest of instances, masters, places, orientations and fill
equals run R6's, then release 1.2's synthesis, the ECO stage, the final
database, GDS and views. On that build, at the release commit, `make signoff
SIGNOFF_ARGS=--record` printed SIGNOFF PASS, and `signoff run --release`,
run beside it in a second clean clone linked to the same build (the tool
refuses both flags in one run), printed SIGNOFF PASS with `signoff/pending`
empty and the figures within 2% of release 1.1's record. The frozen check held
release 1.1's base layers, clock tree, pins, pin order, outline and the masks
V0 and V6 to Pad unchanged. The committed LEF is release 1.0's, byte for
byte. The Liberty models moved by up to 1.2 ps, within the rebuilt check's
tolerance, and were committed again from R7.

Release 1.2 changed the following from 1.1.

* Function (Interface specification, sections 5.2 and 5.3): ERRORS counts
  status beats with codes 1 to 4, and the abort beat counts in FRAMES only.
  REVISION at 0x020 reads 0x0000_0102; releases 1.0 and 1.1 read 0 there.
  The RTL change is two lines in `rtl/rdec_output.sv` and `rtl/rdec_cfg.sv`
  and two constants. The bench checks both in five of its runs, with a read
  in the first cycle after each reset, and the same runs fail on release
  1.1's RTL (run B2). Four planted faults cover the changed lines.
* Layout (Specification, section 14.2): the change list `eco/release_1_2.txt`
  uses eight spares of groups 19, 21 and 57 and reconnects three pins of
  existing cells. `make release` applies it to release 1.1's final database
  and routes only the touched nets, on M2 to M4, with every other wire held.
  The changed masks are M1 to M6 and V1 to V5; M5, M6, V4 and V5 only lose
  the old upper wiring of four nets that are routed again lower.
* Build: `make base` builds release 1.1 from its commit in the build folder;
  `signoff/rdec_base_diff.toml` names the registers that the change list must
  rebuild; `scripts/base_digest.py` holds the base to run R6's digest, in
  `make own-checks`.

The following items stay open.

* The core_clk skew over registers and macro clock pins stays at 58.2 ps at
  SS, within the 80 ps limit and past the Specification's 50 ps target
  (section 11.4). Posterior bank 0's clock buffers hang on a level-5 net,
  because the tree builder's load inverters make a level-6 net pass for a
  leaf net in the tree stage's rule. Hanging them on the level-6 net beside
  them in metal (a routed trial on R6) gives 43.2 ps, but fails hold at FF
  by 7.1 ps on 50 of bank 0's write pins, and delaying those pins needs
  cells. The fix belongs to a release that may change cells.
* The ECO route sees no corner spacing against the held wires. Each pass is
  checked again with ordinary wires and the markers become keep-outs for the
  next; R7 needed five passes. New wires keep only the LEF spacing to held
  clock wires, not the clock nets' double spacing (a note of the sign-off
  routing check).
* Two mutants of `rtl/rdec_check_unit.sv` survive the mutants check, which
  passes with 29 of 30 and 19 of 20 caught. Neither can change an output
  (Specification, section 13, with a proof of the sequencer properties behind
  it by `make formal`), and the bench may not look inside the design, so no
  bench run can catch them.
* Hold at FF has +8.0 ps of margin in the sign-off timing. A flat analysis of
  a chip can read hold inside a block 4 to 6 ps worse than the block alone
  (the sign-off tool's notes, `signoff help closing`), which this covers by
  2 ps. No flat run of a chip has been made.
* The timing models cover the func mode only. The resets core_rst_n and
  cfg_rst_n are bounded in the block's SDC as wires, which a model's arc
  cannot carry; the chip must bound them as that SDC does (Integration notes,
  section 7.1).
* The cfg_clk tree's mean arrival trails core_clk's by about 22 ps at SS,
  beyond the +-20 ps that the padding aims for, which is not a sign-off limit
  (Specification, section 11.4); the crossing paths are timed as built and
  pass.
* The SRAM macros have only a typical view and are timed at SS and FF with a
  10% derate. Timing through their pins, their share of power and the static
  drop rest on that view and are estimates.
* The spare flops are on no scan chain, so a fix that uses one leaves its
  cone untested, and the spares' own faults (about 4,700 stuck-at faults,
  0.93% of the signal pins) cannot be detected. No ATPG has been run.

The RTL is frozen. Its last change, for release 1.2, has the design review
finding DR-20 as its reason; the one before it (commit dcdb7fd) came from
the RTL comparison of run R1. A later RTL change needs a reason from a
report, a review finding or a failing test.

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

The other targets are listed below. Every result goes under `build/`: the
base in `build/base/`, the release's stages and views in `build/release/`,
one folder for each stage of the full flow in `build/flow/`, the sign-off
reports in `build/signoff/rdec/`, the own checks in `build/checks/` and the
hand-off views in `build/handoff/rdec/`.

| target | what it does |
|---|---|
| `make signoff` | release 1.2 from an empty build: release 1.1's base from its own commit, release 1.2's synthesis, the ECO stage, final database, GDS and views, then the sign-off and the own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make base` | release 1.1 built from its commit 1fdbf51 in `build/base/rdec-1.1`, by that commit's own Makefile |
| `make release` | the change list `eco/release_1_2.txt` on the base, routed with every other wire held, to the final database and GDS in `build/release/` |
| `make release-digest`, `make release-paths` | the base layers of the base and of the release against run R6's digest; timing of the changed registers and paths before and after |
| `make final` | the full flow from this tree's RTL to GDS in `build/flow/`, a new base that no release uses yet |
| `make handoff` | the hand-off folder: GDS, LEF, Liberty at SS and FF (late and early), netlists, SPEF, SDC by mode and corner, the reference model and a manifest (`RUN=` names the run) |
| `make own-checks` | scan shift and four-state simulation, clock trees, utilization, SLVT share, fan-out, spare cells with the used ones off the free list, the base digest and the timing models against flat timing, on the release's databases |
| `make own-checks-fail` | each own check run on bad inputs, where it must fail |
| `make formal` | SymbiYosys proof of two sequencer properties, outside CI |
| `make place` | the flow through detailed placement |
| `make spare-eco` | the earlier ECO stage of run E2, which routes incrementally, with a change list (`ECO_CHANGES`, default `eco/rehearsal.txt`) on the base, to GDS under `build/eco_rehearsal/` |
| `make spare-eco-signoff` | `spare-eco`, then its sign-off with `signoff/rdec_eco_rehearsal.toml` and the spare check with the used spares off the free list |
| `make spare-picture` | the release database with the spare groups and the used spares marked |
| `make vectors` | test cases from the model |

A whole build of release 1.2 from an empty `build/` took about two and a half
hours at 8 threads in run R7: 91 minutes for release 1.1's base, 25 for the
ECO route's five passes, and 25 for the final stage and the views. Its
sign-off takes about 50 minutes more. Each make target builds the stages
it needs. The committed LEF and Liberty
views are in `views/`.

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/sim/` the posterior macro model |
| `model/` | bit-exact reference model, base matrix search, code table generator |
| `tb/`, `tests/` | top-level testbench, scenario generator and its cases, planted faults, formal proof |
| `flow/` | synthesis, floorplan, power grid, scan, placement, spare cells, clock tree, routing, ECO and view stages; SDC by mode in `flow/sdc/` |
| `eco/` | change lists of metal-only ECOs on the spares, the digest of release 1.1's base layers |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of the block, of the ECO rehearsal and of the base difference, their shared settings, locked limits, pending items |
| `views/` | LEF and Liberty of the signed-off block |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout pictures |
