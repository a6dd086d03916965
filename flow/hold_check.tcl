# ----------------------------------------------------------------------------
# hold_check.tcl
# Hold endpoints under a margin, one mode a session
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
suppress_message STA 1521

set mode   $::env(MODE)
set limit  $::env(LIST_UNDER_PS)
set strict [expr {[info exists ::env(FAIL_UNDER)] && $::env(FAIL_UNDER)}]

read_sdc $::env(MODE_SDC)

foreach corner $::corners {
    read_spef -corner $corner $::env(IN_SPEF)
}

# ----------------------------------------------------------------------------
# Worst slacks and electrical limits
# ----------------------------------------------------------------------------

set out [open $::env(OUT_REPORT) w]
foreach corner $::corners {
    set scene [sta::find_scene $corner]
    set line [format "%-8s %-4s setup WNS %8.1f ps  hold WNS %8.1f ps" $mode $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    puts $out $line
    puts $line
}

set slews [sta::max_slew_violation_count]
set caps  [sta::max_capacitance_violation_count]
set line [format "%-8s electrical: %d slew, %d capacitance violations" $mode $slews $caps]
puts $out $line
puts $line

# ----------------------------------------------------------------------------
# Endpoints under the margin at FF
# ----------------------------------------------------------------------------

set ends [find_timing_paths -path_delay min -scenes ff -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max [expr {$limit - 0.001}] -sort_by_slack]
set line [format "%-8s %d hold endpoints under %.1f ps at FF" $mode [llength $ends] $limit]
puts $out $line
puts $line
foreach path_end $ends {
    set line [format "%-8s %8.2f ps  %s" $mode [get_property $path_end slack] \
        [get_full_name [get_property $path_end endpoint]]]
    puts $out $line
    puts $line
}
close $out

if {$strict && ([llength $ends] > 0 || $slews > 0 || $caps > 0)} {
    puts "hold_check: FAIL $mode"
    exit 1
}
puts "hold_check: $mode done"
