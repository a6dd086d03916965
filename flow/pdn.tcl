# ----------------------------------------------------------------------------
# pdn.tcl
# Tap cells and power grid
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/load.tcl

# ----------------------------------------------------------------------------
# Taps and row cuts around the macros
# ----------------------------------------------------------------------------

set halo $::env(MACRO_HALO_UM)
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid: rails, M5 and M6 mesh, M7 straps as block pins
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -spacing $::env(PDN_M7_SPACING) \
    -pitch $::env(PDN_M7_PITCH) -offset $::env(PDN_M7_OFFSET)

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via array on M6 to M7 breaks the V6 cut spacing of the deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# Macros: M4 supply stripes joined to M5 straps above them
# ----------------------------------------------------------------------------

define_pdn_grid -name macros -macro -cells {fakeram7_256x256 fakeram_256x128} \
    -voltage_domains CORE -halo "$halo $halo $halo $halo"
add_pdn_connect -grid macros -layers {M4 M5}

# The posterior banks are the densest load. At the core pitch a bank could be
# crossed by a single M5 strap of a net, which dropped 3.02% on VSS in run R2,
# so each bank gets its own M5 straps at half the core pitch.
define_pdn_grid -name banks -macro -cells fakeregfile_64x64 \
    -voltage_domains CORE -halo "$halo $halo $halo $halo"
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT_ODB)
