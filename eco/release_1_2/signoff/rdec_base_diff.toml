# ----------------------------------------------------------------------------
# rdec_base_diff.toml
# Registers that release 1.2 changes on release 1.1's base
# ----------------------------------------------------------------------------

# Only the equivalence check is run with this configuration
#   signoff run signoff/rdec_base_diff.toml --only equiv
# It compares release 1.1's final database, as built by 'make base', with
# the synthesized netlist of this tree's RTL. Its failing registers are the
# ones that the change list in eco/ must rebuild, and it passes on no
# release: the release's own configuration is signoff/rdec.toml.

include = ["signoff/rdec.limits.toml", "signoff/rdec_common.toml"]
design  = "design.json"

[files]
synth = "build/flow/synth/rdec_synth.v"
odb   = "build/base/rdec-1.1/build/flow/final/rdec_final.odb"
