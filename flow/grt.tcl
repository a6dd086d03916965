# ----------------------------------------------------------------------------
# grt.tcl
# Global route, antenna check and repair on route estimates
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_flow_sdc
set reports $::env(REPORT_DIR)

set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Layers and clock rule
# ----------------------------------------------------------------------------

# M1 holds the cell pins and rails, so signals start on M2. Clock nets use
# M4 to M6: held to M5 and M6, the leaf nets' via stacks and detours raised
# the routed skew from 78 to 103 ps.
set_routing_layers -signal M2-M7 -clock M4-M6

# Double spacing on the trunk nets of the trees. A double width is no legal
# M5 or M6 width in this kit (width table and the even-multiple width rule).
create_ndr -name clock_spacing -spacing {M4:M6 *2}
set trunks 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set trunk 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set trunk 0
            break
        }
    }
    if {$trunk} {
        assign_ndr -ndr clock_spacing -net [$net getName]
        incr trunks
    }
}
puts "clock trunk nets with double spacing: $trunks"

foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $reports/congestion.rpt

estimate_parasitics -global_routing
report_clock_trees $reports/clock_tree_routed.txt
report_corner_slack groute

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

if {[check_antennas -report_file $reports/antennas.txt]} {
    repair_antennas -iterations 5 -ratio_margin 20
    check_placement -verbose
    check_antennas -report_file $reports/antennas_repaired.txt
}

# ----------------------------------------------------------------------------
# Repair on route estimates
# ----------------------------------------------------------------------------

repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_design.rpt

# The hold margin is smaller here than after the tree. At 12 ps on release
# 2.0's tree, 1,594 endpoints were under it, and repair had added 1,330
# buffers while one scan input (u_llr_window.g_slot[1].word_q[90]/SI) stayed
# at 6.8 ps throughout. At 3 ps it adds about 40, and the hold ECO after
# routing takes the block to its 8 ps margin with Vt swaps and a few delay
# buffers.
estimate_parasitics -global_routing
repair_timing -setup -hold \
    -setup_margin $::env(SETUP_MARGIN_PS) \
    -hold_margin $::env(GRT_HOLD_MARGIN_PS) \
    -max_buffer_percent 30 \
    -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_timing.rpt

check_placement -verbose
estimate_parasitics -global_routing
report_clock_trees $reports/clock_tree.txt
report_corner_slack grt
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 \
    -digits 1 > $reports/hold_paths.txt

write_db $::env(OUT_ODB)
