# RDEC

RDEC is a soft-input Raptor FEC decoder for one received carrier of a satellite
broadband terminal modem. It takes 6-bit channel LLRs of a frame on a 128-bit
AXI4-Stream port, decodes the structured LT code over its quasi-cyclic LDPC
precode by layered offset min-sum, eight rows a cycle, and returns the 1,728
decoded bits and a status beat on a 64-bit AXI4-Stream port. Tables, offsets
and the iteration limit are set over AXI4-Lite. The block is one flat hard macro
on ASAP7 at a 1.0 GHz core clock, with eight SRAM macros.

![Routed layout, run R4](runs/r4_routed.png)

The design is signed off (run R4). The specification is in `doc/spec.rst`, the
ports and registers in `doc/interface.rst`.

## Targets and results

Each figure names the run that produced it (see `runs/index.rst`).

| target | specification | measured | run |
|---|---|---|---|
| throughput, rate 0.35, 20 iterations | at least 200 Mb/s | 217.2 Mb/s | bench `test=workload`, B1 |
| loop latency, posterior read to write-back | at most 11 cycles, fixed | 11 (LT), 13 (precode) | bench, all runs, B1 |
| core_clk setup at SS, 1.0 GHz, 5% OCV | WNS >= 0 | +51.2 ps routed, extracted (+231.5 at TT, +296.7 at FF) | signoff, R4 (6dab7a2) |
| hold, every mode | WNS >= 0 | +3.0 ps at FF, +13.8 ps at TT, +26.0 ps at SS, after the hold ECO | signoff, R4 (6dab7a2) |
| clock insertion / skew, both clocks | at most 350 ps / 80 ps | routed: core_clk 284.8 / 38.2 ps at SS, 225.0 / 32.9 at TT, 192.2 / 32.8 at FF; cfg_clk 293.8 / 13.2 ps at SS | own script, R4 (6dab7a2) |
| cells | about 68,000 synthesized at 8 rows a cycle (first estimate 48,000 placed) | 68,218 synthesized (59,219 without buffers and ties), 68,372 placed | signoff, R4 (6dab7a2) |
| die aspect, area | 1.5:1, wider than tall; 35,400 to 36,700 um2 | 231.66 x 154.44 um, 1.500, 35,777.6 um2 | signoff, R4 (6dab7a2) |
| utilization | 54% | 54.2% routed (cells 10,208, macros 8,161 um2, taps) | signoff and own script, R4 (6dab7a2) |
| SLVT share | at most 32% | 0% of 68,372 cells (LVT and RVT only) | own script, R4 (6dab7a2) |
| fan-out through buffers | at most 64 flops | 9 flops worst, routed | own script, R4 (6dab7a2) |
| static IR drop | 3% per rail | VDD 1.57% (11.0 mV), VSS 1.45% (10.1 mV) | signoff, R4 (6dab7a2) |
| power (workload) | | 117.9 mW at TT, 72.5 mW of it the macros' stated estimates | signoff, R4 (6dab7a2) |
| routing, LVS, electrical | clean | 0 router violations, LVS passes, no slew, capacitance or fan-out miss | signoff, R4 (6dab7a2) |
| DRC | no class beyond a stock block's | 0 violations | signoff, R4 (6dab7a2) |
| scan shift, four-state | every chain, no unknown control output | 16 chains of 441 to 877 flops pass; 29 control outputs known | own scripts, R4 (6dab7a2) |

## Status

Run R4 signs the block off. A whole `make signoff` from a clean clone, with
`build/` linked to an empty folder, built every stage from synthesis and ran
every check in every mode and corner, and its last line was SIGNOFF PASS with
`signoff/pending` empty (commit 6dab7a2, `runs/r4_clean_signoff.rst`). The
first sign-off of that clone failed one slew limit by 0.16 ps. The hold ECO
now upsizes the driver of such a net, and make redid the stages from the ECO
on in the same clone before the recorded run.

Open: two mutants of `rtl/rdec_check_unit.sv` survive the mutants check,
which passes with 29 of 30 and 19 of 20 caught. Neither can change an output
(Specification, section 13, with a proof of the sequencer properties behind
it by `make formal`), and the bench may not look inside the design, so no
bench run can catch them.

RTL freeze: the RTL has not changed since commit dcdb7fd, whose change (one
frame LT-count register instead of three) the RTL comparison of run R1 called
for. A later RTL change needs a reason from a report, a review finding or a
failing test.

The planned size is about 68,000 synthesized cells at eight rows a cycle, the
figure of the first synthesis, in place of the first estimate of 48,000
placed cells. Most of the cells are the pipeline registers that the fixed
11-cycle loop needs across 40 lanes. Rows per cycle is the only sizing
parameter, and its other legal value (6) would decode a different code and
lose a quarter of the throughput, below the 200 Mb/s target, so it stays at 8.

The design is one flat level, so flat timing across a hierarchy does not apply.

## Using the repository

Tools needed: the machine's `signoff` command (the project's sign-off), Verilator,
Yosys with `read_slang`, OpenROAD, KLayout, Python 3 with NumPy, GNU make, and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make formal` also
needs SymbiYosys.

The test command, run by CI on every change:

    make check

It runs the model's self-test and generator checks, `signoff run signoff/rdec.toml
--only lock,design,bench,coverage,mutants`, the flow through global placement with
the floorplan check, and `signoff run --early` on the placed database.

Other targets: `make vectors` (test cases from the model), `make place` (flow
through detailed placement), `make signoff` (the whole flow and sign-off),
`make formal` (SymbiYosys proof of two sequencer properties, outside CI).

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/sim/` the posterior macro model |
| `model/` | bit-exact reference model, base matrix search, code table generator |
| `tb/`, `tests/` | top-level testbench, scenario generator and its cases |
| `flow/` | synthesis, floorplan, power grid, scan, placement stages; SDC by mode in `flow/sdc/` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout pictures |
