# ----------------------------------------------------------------------------
# eco_paths.tcl
# Timing of the registers that a change list rewires
# ----------------------------------------------------------------------------

# Run once on the start database and once on the changed one, each with its
# own extracted parasitics, so the two reports compare like with like
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_flow_sdc
foreach corner $::corners {
    read_spef -corner $corner $::env(IN_SPEF)
}

# Endpoints: the D pins of the registers named in the change list's header.
# Through pins: the inputs of existing cells that the list moves onto new
# nets, which carry the changed paths before and after the change.
set registers {}
set through {}
set file [open $::env(ECO_CHANGES)]
while {[gets $file line] >= 0} {
    if {[regexp {^#\s+register\s+(\S+)} $line -> name]} {
        lappend registers $name
    }
    if {[regexp {^connect\s+(\S+)\s+\S+} $line -> pin_name] && ![string match spare_* $pin_name]} {
        lappend through $pin_name
    }
}
close $file
if {[llength $registers] == 0} {
    error "$::env(ECO_CHANGES) names no register"
}

# Synthesis appends the flop type to a register's name, and the database
# escapes its brackets
set flops [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set cut [string first "\$_" $name]
    if {$cut > 0} {
        dict lappend flops [string range $name 0 [expr {$cut - 1}]] [$inst getName]
    }
}

set out [open $::env(OUT_REPORT) w]
puts $out [format "%-40s %12s %12s" register "setup SS ps" "hold FF ps"]
foreach name $registers {
    if {![dict exists $flops $name] || [llength [dict get $flops $name]] != 1} {
        error "eco_paths: no single flop for register $name"
    }
    set pin [sta::find_pin "[lindex [dict get $flops $name] 0]/D"]
    if {$pin eq "NULL" || $pin eq ""} {
        error "eco_paths: no D pin on register $name"
    }
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -scenes ss] 0] slack]
    set hold  [get_property [lindex [find_timing_paths -to $pin -path_delay min -scenes ff] 0] slack]
    puts $out [format "%-40s %12.1f %12.1f" $name $setup $hold]
    report_checks -to $pin -path_delay max -scenes ss -fields {slew cap fanout} -digits 1 >> $::env(OUT_REPORT).paths
    report_checks -to $pin -path_delay min -scenes ff -digits 1 >> $::env(OUT_REPORT).paths
}
puts $out ""
puts $out [format "%-40s %12s %12s" "through pin" "setup SS ps" "hold FF ps"]
foreach pin_name $through {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "eco_paths: no pin $pin_name"
    }
    set setup [get_property [lindex [find_timing_paths -through $pin -path_delay max -scenes ss] 0] slack]
    set hold  [get_property [lindex [find_timing_paths -through $pin -path_delay min -scenes ff] 0] slack]
    puts $out [format "%-40s %12.1f %12.1f" $pin_name $setup $hold]
    report_checks -through $pin -path_delay max -scenes ss -fields {slew cap fanout} -digits 1 >> $::env(OUT_REPORT).paths
    report_checks -through $pin -path_delay min -scenes ff -digits 1 >> $::env(OUT_REPORT).paths
}
close $out
puts [exec cat $::env(OUT_REPORT)]
