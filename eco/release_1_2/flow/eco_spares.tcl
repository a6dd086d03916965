# ----------------------------------------------------------------------------
# eco_spares.tcl
# Metal-only ECO on the spare cells
# ----------------------------------------------------------------------------

# Timing is left to the final stage, which extracts the changed wires
source $::env(FLOW_DIR)/corners.tcl
set reports $::env(REPORT_DIR)
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M4-M6
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------

# One command a line: connect INSTANCE/PIN NET, or reroute NET. Names are
# OpenDB's, escapes included, and a net that does not exist yet is created.
set changes {}
set reroutes {}
set file [open $::env(ECO_CHANGES)]
set number 0
while {[gets $file line] >= 0} {
    incr number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} continue
    if {[regexp {^reroute\s+(\S+)$} $line -> net_name]} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "$::env(ECO_CHANGES):$number: no net $net_name"
        }
        lappend reroutes $net
        continue
    }
    if {![regexp {^connect\s+(\S+)/([^/\s]+)\s+(\S+)$} $line -> inst_name pin_name net_name]} {
        error "$::env(ECO_CHANGES):$number: cannot read '$line'"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "$::env(ECO_CHANGES):$number: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "$::env(ECO_CHANGES):$number: $inst_name has no pin $pin_name"
    }
    lappend changes [list $iterm $net_name $number]
}
close $file
if {[llength $changes] == 0} {
    error "$::env(ECO_CHANGES) holds no change"
}

# ----------------------------------------------------------------------------
# Base layers before the change
# ----------------------------------------------------------------------------

proc base_layers {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
set before [base_layers]

# ----------------------------------------------------------------------------
# Reconnection
# ----------------------------------------------------------------------------

global_route -start_incremental

# Spares, tie nets and their cells are dont_touch, which bars reconnection
# too; the marks are lifted for the edit and set again after it
set touched [dict create]
set created {}
foreach change $changes {
    lassign $change iterm net_name number
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        lappend created $net_name
    }
    set marks {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend marks $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [$old getName] $old
    }
    $iterm connect $net
    dict set touched $net_name $net
    foreach object $marks {
        $object setDoNotTouch 1
    }
    puts [format "eco connect %-48s %-32s (was %s)" [$inst getName]/[[$iterm getMTerm] getName] \
        $net_name [expr {$old eq "NULL" ? "open" : [$old getName]}]]
}

# A net left with no pin is removed; one left with a pin but no driver is an error
dict for {name net} $touched {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
        puts "eco net removed: $name"
        continue
    }
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        }
    }
    if {$drivers != 1} {
        error "eco: net $name has $drivers drivers after the change"
    }
}

# Metal only: every cell stays as it was, fill and taps included
set after [base_layers]
if {[dict size $after] != [dict size $before]} {
    error "eco: [dict size $before] cells before the change, [dict size $after] after"
}
dict for {name cell} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $cell} {
        error "eco: cell $name changed, which a metal-only change must not do"
    }
}

foreach net $reroutes {
    dict set touched [$net getName] $net
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $changes] pins reconnected, [llength $created] nets created, [dict size $touched] nets rerouted"

global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

# The router can stop with DRT-1231 on a pin of a net that the change did not
# touch, whose access point the existing wires now block. A failed route has
# already taken every wire off the database, so it is not run again here:
# the stage stops and names the nets, which the change list then reroutes.
utl::teeStringBegin
set failed [catch {
    detailed_route \
        -output_drc $reports/eco_drc.rpt \
        -droute_end_iter $::env(DRT_END_ITER) \
        -verbose 1
} message]
set log [utl::teeStringEnd]
if {$failed} {
    foreach {- pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
        regexp {^(.+)/([^/]+)$} $pin_name -> inst_name term_name
        set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
        puts "eco: $pin_name has no access point; add 'reroute [$net getName]' to the change list"
    }
    error "eco: detailed route failed: $message"
}
set out [open $reports/eco_nets.txt w]
puts $out [join [lsort [dict keys $touched]] \n]
close $out
if {[check_antennas -report_file $reports/antennas.txt]} {
    error "eco: antenna violations after the route, see $reports/antennas.txt"
}

# Written before any extraction, which drops the router's patches
write_db $::env(OUT_ODB)
