# ----------------------------------------------------------------------------
# release_1_2.txt
# Release 1.2 in metal on release 1.1's spare cells
# ----------------------------------------------------------------------------

# Registers whose next state differs between release 1.1's final database
# and release 1.2's synthesized netlist, as the equivalence check of
# signoff/rdec_base_diff.toml reports them. Net and cell names are those of
# release 1.1's final database.
# register u_output.error_toggle
# register u_cfg.s_cfg_rdata[1]
# register u_cfg.s_cfg_rdata[8]

# ERRORS without the abort beat, spares of group 57 in the output unit.
# _048087_ is low when a status beat with a nonzero code is taken; it is
# raised also for the abort beat (abort_beat_q, QN on _045708_).
connect  spare_g57_inv0/A    _048087_
connect  spare_g57_inv0/Y    eco_error_counted
connect  spare_g57_nand2/A   eco_error_counted
connect  spare_g57_nand2/B   _045708_
connect  spare_g57_nand2/Y   eco_error_kept
connect  place3099/A         eco_error_kept

# REVISION address decode, spares of group 19 beside the read address
# register: araddr_q[9:0] equal to word 0x008 (byte 0x020)
# a3 and not a2, from araddr_q[3] QN and the existing a2 inverter
connect  spare_g19_nor2/A    _026149_
connect  spare_g19_nor2/B    _026904_
connect  spare_g19_nor2/Y    eco_revision_a3
# a4 to a9 low, from the existing a4-a5 and a7-a9 terms and a6 QN
connect  spare_g19_oa211/A1  net4600
connect  spare_g19_oa211/A2  net4600
connect  spare_g19_oa211/B   _026905_
connect  spare_g19_oa211/C   _026906_
connect  spare_g19_oa211/Y   eco_revision_upper
# a0 and a1 low, from the existing term
connect  spare_g19_and2/A    eco_revision_a3
connect  spare_g19_and2/B    _026910_
connect  spare_g19_and2/Y    eco_revision_lower
# low for a read of REVISION
connect  spare_g19_nand2/A   eco_revision_upper
connect  spare_g19_nand2/B   eco_revision_lower
connect  spare_g19_nand2/Y   eco_revision_miss

# REVISION value 0x0000_0102 into read data bits 1 and 8, spares of group
# 21 beside rdata_q[1]. In both bits the existing term is the inverted read
# value, so the term is cleared for a read of REVISION.
# Bit 1: AO32 term A1 of the rdata_q[1] next state
connect  spare_g21_and2/A    _027168_
connect  spare_g21_and2/B    eco_revision_miss
connect  spare_g21_and2/Y    eco_rdata1_term
connect  _084150_/A1         eco_rdata1_term
# Bit 8: AOI21 term B of the rdata_q[8] next state (AO21 input B stays tied low)
connect  spare_g21_ao21/A1   _027014_
connect  spare_g21_ao21/A2   eco_revision_miss
connect  spare_g21_ao21/Y    eco_rdata8_term
connect  _083982_/B          eco_rdata8_term
