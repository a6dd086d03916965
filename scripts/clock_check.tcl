# ----------------------------------------------------------------------------
# clock_check.tcl
# Clock insertion delay and skew at one corner
# ----------------------------------------------------------------------------

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "$name is not set" }
    return $default
}

proc main {} {
    set odb       [setting CLOCK_ODB]
    set corner    [setting CLOCK_CORNER]
    set sdc       [setting CLOCK_SDC]
    set scratch   [setting CLOCK_SCRATCH build/checks/clocks]
    set insertion [setting CLOCK_MAX_INSERTION_PS 350]
    set skew      [setting CLOCK_MAX_SKEW_PS 80]
    set platform  $::env(FLOW_HOME)/platforms/asap7
    set clocks    {core_clk cfg_clk}

    if {$corner ni {SS TT FF}} { error "corner $corner is none of SS, TT, FF" }
    foreach file [list $odb $sdc] {
        if {![file isfile $file]} { error "no file $file" }
    }
    file mkdir $scratch

    # ------------------------------------------------------------------------
    # Database
    # ------------------------------------------------------------------------

    suppress_message STA 1212
    read_db $odb
    set block [ord::get_db_block]
    if {$block eq "NULL"} { error "$odb holds no block" }

    set flavors {}
    set routed 0
    foreach inst [$block getInsts] {
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavor]} {
            dict set flavors $flavor 1
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
    }

    # ------------------------------------------------------------------------
    # Tree present: a clock port drives buffers, not the registers
    # ------------------------------------------------------------------------

    foreach clock $clocks {
        set port [$block findBTerm $clock]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no clock port $clock" }
        set loads [llength [[$port getNet] getITerms]]
        if {$loads > 16} { error "$clock port drives $loads pins: no clock tree is built" }
    }

    # ------------------------------------------------------------------------
    # The corner's libraries, dated as the kit ships them
    # ------------------------------------------------------------------------

    set groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
    set libs {}
    foreach flavor [dict keys $flavors] {
        foreach {group date} $groups {
            set base $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_$date.lib
            set found [glob -nocomplain $base $base.gz]
            if {![llength $found]} { error "no library $base" }
            lappend libs [lindex $found 0]
        }
    }
    foreach macro {fakeram7_256x256 fakeram_256x128 fakeregfile_64x64} {
        set file $platform/lib/NLDM/$macro.lib
        if {![file isfile $file]} { error "no library $file" }
        lappend libs $file
    }
    foreach lib $libs { read_liberty $lib }

    # ------------------------------------------------------------------------
    # Parasitics: extracted when routed, estimated from placement otherwise
    # ------------------------------------------------------------------------

    source $platform/setRC.tcl
    if {$routed} {
        # One extraction serves the three corner sessions of a database
        set stage routed
        set spef $scratch/[file rootname [file tail $odb]].spef
        if {![file isfile $spef] || [file mtime $spef] < [file mtime $odb]} {
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $platform/rcx_patterns.rules
            write_spef $spef.tmp
            file rename -force $spef.tmp $spef
        }
        read_spef $spef
    } else {
        # The tree is built on M5, so its wires take that layer's RC
        set stage placed
        set_wire_rc -clock -layer [setting CLOCK_RC_LAYER M5]
        estimate_parasitics -placement
    }

    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # ------------------------------------------------------------------------
    # Latency at every register and macro clock pin
    # ------------------------------------------------------------------------

    # Each latency lies midway between early and late arrival, so the OCV
    # derates of the constraints take no part in insertion delay or skew

    set macros [::clock_arrival::macros]
    set latencies [::clock_arrival::latencies]

    # Write clocks of the register files launch nothing, so the search above
    # passes them over; they are sinks of the tree all the same
    set added 0
    foreach instance [get_cells -filter "ref_name =~ fake*"] {
        foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
            if {![sta::is_clock $pin]} continue
            set found 0
            dict for {clock pins} $latencies {
                if {[dict exists $pins $pin]} { set found 1 }
            }
            if {$found} continue
            dict for {clock by_corner} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
                dict set latencies $clock $pin $by_corner
                incr added
            }
        }
    }
    puts "macro clock pins without a launch arc: $added"
    set faults {}
    set figures {}
    puts [format "%-8s %-7s %6s %8s %8s %8s" clock sinks count "min ps" "max ps" "skew ps"]
    foreach clock $clocks {
        if {![dict exists $latencies $clock]} { error "$clock reaches no register" }
        set all {}
        set flops {}
        dict for {pin by_corner} [dict get $latencies $clock] {
            set time [sta::time_sta_ui [lindex [dict values $by_corner] 0]]
            lappend all $time
            if {[[[$pin instance] cell] name] ni $macros} { lappend flops $time }
        }
        foreach {kind times} [list flops $flops all $all] {
            if {![llength $times]} continue
            set low  [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            puts [format "%-8s %-7s %6d %8.1f %8.1f %8.1f" $clock $kind [llength $times] $low $high [expr {$high - $low}]]
        }
        set low  [tcl::mathfunc::min {*}$all]
        set high [tcl::mathfunc::max {*}$all]
        lappend figures [format "%s insertion %.1f ps skew %.1f ps" $clock $high [expr {$high - $low}]]
        if {$high > $insertion} { lappend faults "$clock insertion over $insertion ps" }
        if {$high - $low > $skew} { lappend faults "$clock skew over $skew ps" }
    }

    set line "$corner [file tail $odb] ($stage): [join $figures {, }]"
    if {[llength $faults]} {
        puts "clock_check: FAIL $line: [join $faults {; }]"
        return 1
    }
    puts "clock_check: PASS $line (limits $insertion ps, $skew ps)"
    return 0
}

if {[catch {main} status]} {
    puts "clock_check: FAIL $status"
    exit 1
}
exit $status
