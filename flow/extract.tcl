# ----------------------------------------------------------------------------
# extract.tcl
# Parasitics of a routed database, in a session of its own
# ----------------------------------------------------------------------------

# Extraction in the session that routes or edits the database drops the
# router's patches, and a later detailed route then finds violations at every
# one of them. The ECO stage therefore reads parasitics written here.

set_thread_count $::env(BE_THREADS)
read_db $::env(IN_ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT_SPEF)
