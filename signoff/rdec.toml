# ----------------------------------------------------------------------------
# rdec.toml
# Sign-off configuration of the rdec block
# ----------------------------------------------------------------------------

include = ["signoff/rdec.limits.toml", "signoff/rdec_common.toml"]
design  = "design.json"

[files]
synth = "build/flow/synth/rdec_synth.v"
odb   = "build/release/final/rdec_final.odb"
gds   = "build/release/final/rdec_final.gds"

# ----------------------------------------------------------------------------
# Frozen base layers of release 1.1
# ----------------------------------------------------------------------------

# Release 1.2 changes the function in metal on release 1.1's spare cells,
# so the logic differs and is not kept. The cells, fill, clock tree, pins and
# outline of release 1.1's final database stay as built. The ECO routes its
# nets on M2 to M4, and four of them lose their old M5 and M6 wiring, so the
# masks from V6 up are held, with V0.
[frozen]
start  = "build/base/rdec-1.1/build/flow/final/rdec_final.odb"
keep   = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V0", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.2 is a metal-only change on release 1.1's base layers"

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/rdec.lef"
built     = "build/release/views/rdec.lef"

[[rebuilt]]
committed = "views/rdec_ss.lib"
built     = "build/release/views/rdec_ss.lib"

[[rebuilt]]
committed = "views/rdec_ss_min.lib"
built     = "build/release/views/rdec_ss_min.lib"

[[rebuilt]]
committed = "views/rdec_ff.lib"
built     = "build/release/views/rdec_ff.lib"

[[rebuilt]]
committed = "views/rdec_ff_min.lib"
built     = "build/release/views/rdec_ff_min.lib"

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
