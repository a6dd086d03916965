# RDEC

RDEC is a soft-input Raptor FEC decoder for one received carrier of a satellite
broadband terminal modem. It takes 6-bit channel LLRs of a frame on a 128-bit
AXI4-Stream port, decodes the structured LT code over its quasi-cyclic LDPC
precode by layered offset min-sum, eight rows a cycle, and returns the 1,728
decoded bits and a status beat on a 64-bit AXI4-Stream port. Tables, offsets
and the iteration limit are set over AXI4-Lite. The block is one flat hard macro
on ASAP7 at a 1.0 GHz core clock, with eight SRAM macros.

![Routed layout, run R3](runs/r3_routed.png)

The design is **not signed off**. The specification is in `doc/spec.rst`, the
ports and registers in `doc/interface.rst`.

## Targets and results

Each figure names the run that produced it (see `runs/index.rst`).

| target | specification | measured | run |
|---|---|---|---|
| throughput, rate 0.35, 20 iterations | at least 200 Mb/s | 217.2 Mb/s | bench `test=workload`, B1 |
| loop latency, posterior read to write-back | at most 11 cycles, fixed | 11 (LT), 13 (precode) | bench, all runs, B1 |
| core_clk setup at SS, 1.0 GHz, 5% OCV | WNS >= 0 | +47.9 ps routed, extracted | signoff, R3 (4d299b1) |
| hold, every mode | WNS >= 0 | +3.1 ps at FF, +11.7 ps at TT, +25.7 ps at SS, after the hold ECO | signoff, R3 (4d299b1) |
| clock insertion / skew, both clocks | at most 350 ps / 80 ps | routed: core_clk 294.0 / 62.4 ps, cfg_clk 293.1 / 12.3 ps at SS; TT and FF lower | own script, R3 (4d299b1) |
| cells | about 48,000 placed | 68,218 synthesized (59,219 without buffers and ties); open, see below | signoff, R3 (4d299b1) |
| die aspect | 1.5:1, wider than tall | 231.66 x 154.44 um, 1.500 | signoff, R3 (4d299b1) |
| utilization | 54% | 54.4% routed (cells 10,264, macros 8,161 um2, taps) | signoff and own script, R3 (4d299b1) |
| SLVT share | at most 32% | 0% of 69,149 cells (LVT and RVT only) | own script, R3 (4d299b1) |
| fan-out through buffers | at most 64 flops | 9 flops worst, routed | own script, R3 (4d299b1) |
| static IR drop | 3% per rail | VDD 1.57% (11.0 mV), VSS 1.45% (10.1 mV) | signoff, R3 (4d299b1) |
| power (workload) | | 118.0 mW at TT, 72.5 mW of it the macros' stated estimates | signoff, R3 (4d299b1) |
| routing, LVS | clean | 0 router violations, LVS passes | signoff, R3 (4d299b1) |
| DRC | no class beyond a stock block's | 0 violations | signoff, R3 (4d299b1) |
| scan shift, four-state | every chain, no unknown control output | 16 chains of 441 to 877 flops pass; 29 control outputs known | own scripts, R3 (4d299b1) |

## Status

Closed: the specification, the reference model, the full RTL at full size, the
self-checking bench (12 runs, all passing on the RTL and on both netlists),
coverage, mutants, six design faults, the constraints by mode, and the flow
from synthesis to a routed GDS, with a hold ECO on the routed database as a
flow stage. In the whole sign-off run R3, 28 checks passed, among them
placement, grid, macros, routing, power, DRC, LVS, timing in every mode and
corner, equivalence, the RTL comparison, crossings, gate-level simulation,
clocks, goals and faults. Its verdict was still FAIL, because the drop check
found a pending row with nothing under it (R2's drop miss, which R3's bank
grid closed). The row was removed and the drop check passed alone on the same
database, but no whole run has yet given SIGNOFF PASS. The planned cell count
stays open in `signoff/pending`.

RTL freeze: the RTL has not changed since commit dcdb7fd, whose change (one
frame LT-count register instead of three) the RTL comparison of run R1 called
for. A later RTL change needs a reason from a report, a review finding or a
failing test.

The planned 48,000 placed cells were an estimate. The synthesized design holds
68,218 cells, of which 13,592 are flops; most of them are the pipeline registers
that the fixed 11-cycle loop needs across 40 lanes. Rows per cycle is the only
sizing parameter, and its other legal value (6) would decode a different code
and lose a quarter of the throughput, below the 200 Mb/s target, so it stays at 8.

The design is one flat level, so flat timing across a hierarchy does not apply.

## Using the repository

Tools needed: the machine's `signoff` command (the project's sign-off), Verilator,
Yosys with `read_slang`, OpenROAD, KLayout, Python 3 with NumPy, GNU make, and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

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
