# ----------------------------------------------------------------------------
# endpoint_slacks.tcl
# Setup slack of every timed endpoint at one corner
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_flow_sdc
if {[info exists ::env(IN_SPEF)] && $::env(IN_SPEF) ne ""} {
    read_spef $::env(IN_SPEF)
} elseif {$::env(PARASITICS) eq "global_route"} {
    set_routing_layers -signal M2-M7 -clock M4-M6
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Register and macro data pins, clock gate enables and output ports, each
# with its worst setup slack
set out [open $::env(OUT_TABLE) w]
puts $out "# endpoint slack_ps"
foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e10} continue
    puts $out [format "%s %.1f" [get_full_name $pin] $slack]
}
foreach cell [get_cells * -filter "ref_name =~ ICG*"] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e10} continue
    puts $out [format "%s %.1f" [get_full_name $pin] $slack]
}
foreach port [all_outputs] {
    set slack [get_property $port slack_max]
    if {$slack eq "" || $slack > 1e10} continue
    puts $out [format "%s %.1f" [get_full_name $port] $slack]
}
close $out
