# ----------------------------------------------------------------------------
# rdec.toml
# Sign-off configuration of the rdec block
# ----------------------------------------------------------------------------

include = ["signoff/rdec.limits.toml", "signoff/rdec_common.toml"]
design  = "design.json"

[files]
synth = "build/flow/synth/rdec_synth.v"
odb   = "build/flow/final/rdec_final.odb"
gds   = "build/flow/final/rdec_final.gds"

# ----------------------------------------------------------------------------
# Modes at the requirements' grade
# ----------------------------------------------------------------------------

# The layout is built for the 1.1 GHz grade (signoff/rdec_1g1.toml). The
# constraints read the grade's core_clk period from RDEC_CORE_PS.
[[mode]]
name = "func"
sdc  = ["flow/sdc/rdec_func.sdc"]
vars = { RDEC_CORE_PS = "1000" }

[[mode]]
name = "capture"
sdc  = ["flow/sdc/rdec_capture.sdc"]
vars = { RDEC_CORE_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["flow/sdc/rdec_shift.sdc"]
vars = { RDEC_CORE_PS = "1000" }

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

[[fault]]
patch   = "tests/faults/power_annotation.patch"
command = "make power-fail"
says    = "power-low-annotation: passed a bad input"
