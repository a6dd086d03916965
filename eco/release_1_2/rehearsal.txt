# ----------------------------------------------------------------------------
# rehearsal.txt
# Inverter pairs on spares, one signal net in three regions
# ----------------------------------------------------------------------------

# Each pair goes between a flop and its functional load. The flop's scan
# successor and any hold buffer stay on the original net, so only the
# functional path passes through the pair, and the function is unchanged.

# West, LLR window: coarse_q[244] to its OA222 load, spares of group 5
connect  spare_g05_inv0/A    _040441_
connect  spare_g05_inv0/Y    eco_west_inverted
connect  spare_g05_inv1/A    eco_west_inverted
connect  spare_g05_inv1/Y    eco_west_restored
connect  _096094_/C2         eco_west_restored

# Middle, check unit 0: segmask_delay[1][3] to its inverter, spares of group 9
connect  spare_g09_inv0/A    _006888_
connect  spare_g09_inv0/Y    eco_middle_inverted
connect  spare_g09_inv1/A    eco_middle_inverted
connect  spare_g09_inv1/Y    eco_middle_restored
connect  _065180_/A          eco_middle_restored

# East, output unit: gather_q[6] to its inverter, spares of group 44
connect  spare_g44_inv0/A    _045929_
connect  spare_g44_inv0/Y    eco_east_inverted
connect  spare_g44_inv1/A    eco_east_inverted
connect  spare_g44_inv1/Y    eco_east_restored
connect  _102171_/A          eco_east_restored

# The router found no access point on the scan enable pin of
# u_llr_window.group2_fine_q[13] (DRT-1231) once the drivers above were
# touched, so the scan enable leaf net there is rerouted with the change
reroute  net5114
