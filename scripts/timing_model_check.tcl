# ----------------------------------------------------------------------------
# timing_model_check.tcl
# Port timing of the block, flat or by its model
# ----------------------------------------------------------------------------

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

proc need_file {file} {
    if {![file isfile $file]} { error "no file $file" }
    return $file
}

# Read one model library and return its rdec cell
proc read_model {flag file} {
    set before [lmap library [get_libs -quiet *] {get_name $library}]
    read_liberty $flag $file
    set added [lmap library [get_libs -quiet *] {
        set name [get_name $library]
        if {$name in $before} continue
        set name
    }]
    if {[llength $added] != 1} { error "$file adds [llength $added] libraries, not one" }
    set cells [get_lib_cells -quiet [lindex $added 0]/*]
    if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne "rdec"} {
        error "$file does not hold exactly one cell, rdec"
    }
    return [lindex $cells 0]
}

proc model_pins {cell} {
    lsort [lmap pin [get_lib_pins [get_full_name $cell]/*] {
        list [get_name $pin] [get_property $pin direction]
    }]
}

# Write the model's wrapper: a top with the block's ports and one rdec cell
proc write_wrapper {cell file} {
    set buses {}
    set directions {}
    foreach pin [get_lib_pins [get_full_name $cell]/*] {
        if {[$pin is_bus]} continue
        set name [get_name $pin]
        # The model lists the supply pins as plain inputs without arcs
        if {$name in {VDD VSS}} continue
        if {[regexp {^([A-Za-z_]\w*)\[(\d+)\]$} $name -> base index]} {
            dict lappend buses $base $index
        } elseif {[regexp {^[A-Za-z_]\w*$} $name]} {
            dict set buses $name {}
            set base $name
        } else {
            error "model pin $name is no plain Verilog name"
        }
        dict set directions $base [get_property $pin direction]
    }

    set out [open $file w]
    puts $out "module rdec_model_wrapper ([join [dict keys $buses] {, }]);"
    dict for {name indices} $buses {
        set direction [dict get $directions $name]
        if {$direction ni {input output}} { error "model pin $name is $direction" }
        set range ""
        if {[llength $indices]} {
            set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
        }
        puts $out "  $direction $range$name;"
    }
    set connections [lmap name [dict keys $buses] {format ".%s(%s)" $name $name}]
    puts $out "  rdec u_rdec ([join $connections {, }]);"
    puts $out "endmodule"
    close $out
}

proc main {} {
    set side    [setting TIMING_MODEL_SIDE]
    set corner  [setting TIMING_MODEL_CORNER]
    set sdc     [need_file [setting TIMING_MODEL_SDC]]
    set results [setting TIMING_MODEL_RESULTS]
    if {$side ni {flat model}} { error "side $side is neither flat nor model" }
    if {$corner ni {ss ff}} { error "corner $corner is neither ss nor ff" }
    file delete $results

    # ------------------------------------------------------------------------
    # Libraries of the corner
    # ------------------------------------------------------------------------

    # The macros' libraries are read on both sides because the constraints
    # derate them by name, and an empty match would derate every cell
    suppress_msg 1212
    set libs [concat [setting [string toupper $corner]_LIBS] [setting MACRO_LIBS]]
    foreach lib $libs {
        read_liberty [need_file $lib]
    }

    # ------------------------------------------------------------------------
    # Design
    # ------------------------------------------------------------------------

    if {$side eq "flat"} {
        read_verilog [need_file [setting TIMING_MODEL_NETLIST]]
        link_design rdec
        read_spef [need_file [setting TIMING_MODEL_SPEF]]
    } else {
        # Late arcs for setup and early arcs for hold, as a chip reads them
        set late  [read_model -max [need_file [setting TIMING_MODEL_LIB]]]
        set early [read_model -min [need_file [setting TIMING_MODEL_MIN_LIB]]]
        if {[model_pins $late] ne [model_pins $early]} {
            error "the min and max models of rdec differ in their pins"
        }
        set wrapper [file rootname $results].v
        write_wrapper $late $wrapper
        read_verilog $wrapper
        link_design rdec_model_wrapper
        set linked [get_property [get_cells u_rdec] liberty_cell]
        if {[get_full_name $linked] ne [get_full_name $late]} {
            error "u_rdec is linked to [get_full_name $linked], not to the max model"
        }
    }

    # A cell missing from the libraries would be timed as a black box
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell liberty_cell] eq "NULL"} {
            error "[get_full_name $cell] has no library cell"
        }
    }

    # ------------------------------------------------------------------------
    # Constraints
    # ------------------------------------------------------------------------

    # The delivered SDC is read unchanged on both sides, derates included. The
    # model's check arcs already carry the block's OCV and its delay arcs take
    # the SDC's derate as flat paths do, so this is the like-for-like case.
    read_sdc $sdc

    set lines [list "session $side $corner"]
    set inputs {}
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    foreach port [all_inputs] {
        set name [get_full_name $port]
        lappend lines "port $name input"
        if {$name ni $clock_ports} { lappend inputs $name }
    }
    foreach port [all_outputs] {
        lappend lines "port [get_full_name $port] output"
    }

    # ------------------------------------------------------------------------
    # Paths from each input: one path group a port
    # ------------------------------------------------------------------------

    foreach name $inputs {
        group_path -name "from $name" -from [get_ports $name]
    }
    foreach {delay check} {max setup min hold} {
        foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            set start [get_property $path startpoint]
            set name [get_full_name $start]
            if {$name ni $inputs} continue
            set end [get_full_name [get_property $path endpoint]]
            lappend lines [format "slack %s %s %.3f %s" $name $check [get_property $path slack] $end]
        }
    }

    # ------------------------------------------------------------------------
    # Paths to each output
    # ------------------------------------------------------------------------

    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach {delay check} {max setup min hold} {
            set worst ""
            foreach path [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                    set start [get_full_name [get_property $path startpoint]]
                }
            }
            if {$worst ne ""} {
                lappend lines [format "slack %s %s %.3f %s" $name $check $worst $start]
            }
        }
    }

    # ------------------------------------------------------------------------
    # Clock arrival: at the registers, or at the model's clock pin
    # ------------------------------------------------------------------------

    # Insertion is taken without derates on both sides, because the model's
    # clock tree paths are written with the derates set aside
    unset_timing_derate

    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        if {$side eq "flat"} {
            set sinks [all_registers -clock $clock_name -clock_pins]
        } else {
            set sinks [get_pins u_rdec/[get_full_name [get_property $clock sources]]]
        }
        if {![llength $sinks]} { error "$clock_name reaches no register" }
        foreach edge {rise fall} {
            set early {}
            set late {}
            foreach pin $sinks {
                lappend early [get_property $pin arrival_min_$edge]
                lappend late  [get_property $pin arrival_max_$edge]
            }
            set low  [tcl::mathfunc::min {*}$early]
            set high [tcl::mathfunc::max {*}$late]
            if {abs($low) > 1e6 || abs($high) > 1e6} { error "$clock_name has no $edge arrival at a register" }
            lappend lines [format "clock %s min %s %.3f %d" $clock_name $edge $low [llength $sinks]]
            lappend lines [format "clock %s max %s %.3f %d" $clock_name $edge $high [llength $sinks]]
        }
    }

    lappend lines "end"
    set file [open $results.tmp w]
    puts $file [join $lines "\n"]
    close $file
    file rename -force $results.tmp $results
    puts "timing_model_check: $side $corner wrote $results"
}

if {[catch {main} message]} {
    puts "timing_model_check: FAIL $message"
    exit 1
}
exit 0
