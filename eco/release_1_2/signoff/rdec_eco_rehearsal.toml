# ----------------------------------------------------------------------------
# rdec_eco_rehearsal.toml
# Sign-off of the metal-only ECO rehearsal on spares
# ----------------------------------------------------------------------------

include = ["signoff/rdec.limits.toml", "signoff/rdec_common.toml"]
design  = "design.json"

[files]
synth = "build/flow/synth/rdec_synth.v"
odb   = "build/eco_rehearsal/rdec_eco.odb"
gds   = "build/eco_rehearsal/rdec_eco.gds"

# ----------------------------------------------------------------------------
# Frozen base layers
# ----------------------------------------------------------------------------

# The change joins spare inverters to signal nets in metal. Every cell, fill
# cell and clock tree cell of the released database must stay where it is.
[frozen]
start  = "build/base/rdec-1.1/build/flow/final/rdec_final.odb"
keep   = ["logic", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "a metal-only change on the spare cells of the released database"
