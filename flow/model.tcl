# ----------------------------------------------------------------------------
# model.tcl
# Timing model of the routed block at one corner
# ----------------------------------------------------------------------------

# One corner a session: with both loaded, write_timing_model gives the fast
# model the slow clock-to-output
source $::env(FLOW_DIR)/corners.tcl
set corner [lindex $::corners 0]
set out_lib $::env(OUT_LIB)
set keep_driver [expr {[info exists ::env(KEEP_DRIVER)] && $::env(KEEP_DRIVER)}]
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]

# Asynchronous inputs, bounded as wires by the constraints; their arcs stay
# as the model writer gives them
set async_ports {core_rst_n cfg_rst_n}

# The kit has one extraction rule set, so any corner loaded reads the same
# parasitics
foreach loaded $::corners {
    read_spef -corner $loaded $::env(IN_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints: the delivered SDC without port driver and loads
# ----------------------------------------------------------------------------

# write_timing_model counts a driving cell into every arc, and a load that
# is set while it runs into the output arcs a second time. The inputs take
# the driver's slew instead.
set source [open $::env(IN_SDC)]
set text [read $source]
close $source
set copy [open $out_lib.sdc w]
foreach line [split $text "\n"] {
    if {[string match "set_load *" $line]} continue
    if {!$keep_driver && [string match "set_driving_cell *" $line]} continue
    puts $copy $line
}
close $copy
read_sdc $out_lib.sdc

set ports [dict create]
foreach port [all_inputs] {
    dict set ports [get_full_name $port] $port
}
foreach port [all_outputs] {
    dict set ports [get_full_name $port] $port
}

if {!$keep_driver} {
    set slews [open $::env(IN_SLEWS)]
    set count 0
    foreach line [split [read $slews] "\n"] {
        if {$line eq "" || [string match "#*" $line]} continue
        if {[llength $line] != 5 || ![dict exists $ports [lindex $line 0]]} {
            error "model: slew line not understood: $line"
        }
        lassign $line name rise_max fall_max rise_min fall_min
        set port [dict get $ports $name]
        set_input_transition -rise -max $rise_max $port
        set_input_transition -fall -max $fall_max $port
        set_input_transition -rise -min $rise_min $port
        set_input_transition -fall -min $fall_min $port
        incr count
    }
    close $slews
    if {$count != [llength [all_inputs]]} {
        error "model: $count input slews for [llength [all_inputs]] inputs"
    }
}
set_clock_latency -source 0 [all_clocks]
report_corner_slack model

# ----------------------------------------------------------------------------
# Model writer's arcs
# ----------------------------------------------------------------------------

set raw_lib $out_lib.raw
write_timing_model -scene $corner -library_name rdec_$corner -cell_name rdec $raw_lib

set loads {}
set arcs {}
foreach line [split [exec $python $::env(FLOW_DIR)/model_annotate.py arcs $raw_lib] "\n"] {
    switch -- [lindex $line 0] {
        loads { set loads [lrange $line 1 end] }
        arc   { lappend arcs [lrange $line 1 end] }
        default { error "model: arc line not understood: $line" }
    }
}
if {![llength $loads] || ![llength $arcs]} {
    error "model: no loads or arcs in $raw_lib"
}

set values [open $out_lib.values w]

# ----------------------------------------------------------------------------
# Input checks, with the block's derates
# ----------------------------------------------------------------------------

# The model writer sets the derates aside. A chip derates a model's delay
# arcs but not its checks, so the checks carry the block's own OCV. Each is
# measured from an input delay of 0 with no uncertainty: setup is the period
# less the slack, hold the negative slack.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

proc worst_end {args} {
    set worst ""
    foreach path_end [find_timing_paths {*}$args -group_path_count 100000 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
            set worst $path_end
        }
    }
    return $worst
}

set checked 0
foreach arc $arcs {
    lassign $arc name clock kind
    if {$kind ni {setup_rising hold_rising} || $name in $async_ports} continue
    set port [dict get $ports $name]
    set_input_delay 0 -clock [get_clocks $clock] $port
    set period [get_property [get_clocks $clock] period]
    foreach edge {rise fall} {
        if {$kind eq "setup_rising"} {
            set path_end [worst_end -path_delay max -${edge}_from $port]
        } else {
            set path_end [worst_end -path_delay min -${edge}_from $port]
        }
        if {$path_end eq ""} {
            error "model: no $kind path from $name ($edge)"
        }
        set capture [get_name [get_property $path_end endpoint_clock]]
        if {$capture ne $clock} {
            error "model: $kind path from $name ends at $capture, not $clock"
        }
        set slack [get_property $path_end slack]
        set value [expr {$kind eq "setup_rising" ? $period - $slack : -$slack}]
        puts $values [format "check %s %s %s %s %.5f" $name $clock $kind $edge $value]
        incr checked
    }
}

# ----------------------------------------------------------------------------
# Clock to output, late and early, without derates
# ----------------------------------------------------------------------------

# The model writer keeps only the late arrival. The early one goes into a
# model of its own, since hold at the chip needs it.
unset_timing_derate
set outputs [dict create]
foreach arc $arcs {
    lassign $arc name clock kind
    if {$kind eq "rising_edge"} {
        dict set outputs $name $clock
    }
}

set delays 0
foreach load $loads {
    set_load $load [all_outputs]
    foreach {side path_delay} {max max min min} {
        foreach edge {rise fall} {
            set found [dict create]
            foreach path_end [find_timing_paths -path_delay $path_delay -${edge}_to [all_outputs] \
                                  -group_path_count 100000 -endpoint_path_count 1] {
                set name [get_full_name [get_property $path_end endpoint]]
                if {![dict exists $outputs $name]} continue
                set clock [dict get $outputs $name]
                set launch [get_name [get_property $path_end startpoint_clock]]
                if {$launch ne $clock} {
                    error "model: $side path to $name starts at $launch, not $clock"
                }
                set arrival [get_property [lindex [get_property $path_end points] end] arrival]
                set period [get_property [get_clocks $clock] period]
                if {$arrival <= 0 || $arrival >= $period} {
                    error "model: $side arrival $arrival ps at $name outside the first period"
                }
                dict set found $name $arrival
            }
            dict for {name clock} $outputs {
                if {![dict exists $found $name]} {
                    error "model: no $side $edge path to $name at $load fF"
                }
                puts $values [format "delay %s %s %s %s %s %.5f" \
                    $side $name $clock $edge $load [dict get $found $name]]
                incr delays
            }
        }
    }
}
close $values
puts "model: $checked input checks and $delays output arrivals measured"

# ----------------------------------------------------------------------------
# Models, late and early
# ----------------------------------------------------------------------------

exec $python $::env(FLOW_DIR)/model_annotate.py write $raw_lib $out_lib.values \
    --corner $corner --out $out_lib --min-out $::env(OUT_MIN_LIB) --kept {*}$async_ports
puts "model: wrote $out_lib and $::env(OUT_MIN_LIB)"
