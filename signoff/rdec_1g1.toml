# ----------------------------------------------------------------------------
# rdec_1g1.toml
# Sign-off of rdec at the 1.1 GHz speed grade
# ----------------------------------------------------------------------------

include = ["signoff/rdec.limits.toml", "signoff/rdec_common.toml"]
name    = "rdec_1g1"
design  = "design_1g1.json"

[files]
synth = "build/flow/synth/rdec_synth.v"
odb   = "build/flow/final/rdec_final.odb"
gds   = "build/flow/final/rdec_final.gds"

# ----------------------------------------------------------------------------
# Modes at 1.1 GHz
# ----------------------------------------------------------------------------

# core_clk 909 ps and cfg_clk 1,818 ps (Specification, section 15)
[[mode]]
name = "func"
sdc  = ["flow/sdc/rdec_func.sdc"]
vars = { RDEC_CORE_PS = "909" }

[[mode]]
name = "capture"
sdc  = ["flow/sdc/rdec_capture.sdc"]
vars = { RDEC_CORE_PS = "909" }

[[mode]]
name = "shift"
sdc  = ["flow/sdc/rdec_shift.sdc"]
vars = { RDEC_CORE_PS = "909" }

# ----------------------------------------------------------------------------
# Goals of the grade
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_throughput_mbps"      # rate 0.35, 20 iterations, at 909 ps
min    = 220

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/rdec.lef"
built     = "build/flow/views/rdec.lef"

[[rebuilt]]
committed = "views/rdec_ss.lib"
built     = "build/flow/views/rdec_ss.lib"

[[rebuilt]]
committed = "views/rdec_ss_min.lib"
built     = "build/flow/views/rdec_ss_min.lib"

[[rebuilt]]
committed = "views/rdec_ff.lib"
built     = "build/flow/views/rdec_ff.lib"

[[rebuilt]]
committed = "views/rdec_ff_min.lib"
built     = "build/flow/views/rdec_ff_min.lib"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

[[fault]]
patch = "tests/faults/stop_rule_zero.patch"
fails = "bench:run/test=zero_llr"

[[fault]]
patch = "tests/faults/discard_marker.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/abort_beat.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/abort_errors.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/revision_value.patch"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/faults/revision_address.patch"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/faults/abort_next_error.patch"
fails = "bench:run/test=core_reset"

# Datapath clock gates: each gate's enable a cycle late, and closed with rows
# in flight (Specification, section 16.7)
[[fault]]
patch = "tests/faults/post_write_gate_late.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/msg_gate_late.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/llr_gate_late.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/gate_late_rotate.patch"
fails = "bench:run/test=window_three"

[[fault]]
patch = "tests/faults/gate_late_check_unit.patch"
fails = "bench:run/test=window_five"

[[fault]]
patch = "tests/faults/gate_late_lane_bank.patch"
fails = "bench:run/test=rate_mix"

[[fault]]
patch = "tests/faults/gate_late_lane_control.patch"
fails = "bench:run/test=window_three"

[[fault]]
patch = "tests/faults/flight_late.patch"
fails = "bench:run/test=window_three"

[[fault]]
patch = "tests/faults/gate_gap_rotate.patch"
fails = "bench:run/test=event_parity"

[[fault]]
patch = "tests/faults/gate_gap_permute.patch"
fails = "bench:run/test=event_parity"

[[fault]]
patch = "tests/faults/gate_gap_check_unit.patch"
fails = "bench:run/test=event_parity"

[[fault]]
patch = "tests/faults/gate_gap_lane_bank.patch"
fails = "bench:run/test=event_parity"

[[fault]]
patch = "tests/faults/gate_gap_lane_control.patch"
fails = "bench:run/test=event_parity"

[[fault]]
patch = "tests/faults/flight_short.patch"
fails = "bench:run/test=event_parity"

[[fault]]
patch = "tests/faults/request_gate_late.patch"
fails = "bench:run/test=event_parity"

[[fault]]
patch = "tests/faults/gather_gate_late.patch"
fails = "bench:run/test=event_parity"

[[fault]]
patch   = "tests/faults/model_stop_zero.patch"
command = "make model-check"
says    = "FAIL all-zero LLRs not converged"

[[fault]]
patch   = "tests/faults/code_table_edit.patch"
command = "make model-check"
says    = "FAIL rtl/rdec_code_pkg.sv differs from its generator"

[[fault]]
patch   = "tests/faults/fanout_buffers.patch"
command = "make fanout-fail"
says    = "fanout-wide: passed a bad input"
