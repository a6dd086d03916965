# ----------------------------------------------------------------------------
# eco_connect.tcl
# Spare reconnection of a held-wire metal ECO
# ----------------------------------------------------------------------------

read_db $::env(IN_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------

# One command a line: connect INSTANCE/PIN NET, disconnect INSTANCE/PIN, or
# reroute NET. Names are OpenDB's, escapes included, and a net that does not
# exist yet is created.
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
    if {[regexp {^disconnect\s+(\S+)/([^/\s]+)$} $line -> inst_name pin_name]} {
        set net_name ""
    } elseif {![regexp {^connect\s+(\S+)/([^/\s]+)\s+(\S+)$} $line -> inst_name pin_name net_name]} {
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

# A DEF carries no dont_touch, so the marks go beside it for the database
# that is read back from the spliced DEF
set out [open $::env(OUT_MARKS) w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { puts $out [list inst [$inst getName]] }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { puts $out [list net [$net getName]] }
}
close $out

# ----------------------------------------------------------------------------
# Reconnection
# ----------------------------------------------------------------------------

proc pin_names {net} {
    set names {}
    foreach iterm [$net getITerms] {
        lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend names [$bterm getName]
    }
    return [lsort $names]
}

# Spares, tie nets and their cells are dont_touch, which bars reconnection
# too; the marks are lifted for the edit and set again after it
set touched [dict create]
set original [dict create]
set lost [dict create]
set created {}
foreach change $changes {
    lassign $change iterm net_name number
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set net "NULL"
    if {$net_name ne ""} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
            lappend created $net_name
        }
    }
    foreach object [list $old $net] {
        if {$object ne "NULL" && ![dict exists $original [$object getName]]} {
            dict set original [$object getName] [pin_names $object]
        }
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
        dict lappend lost [$old getName] $iterm
    }
    if {$net ne "NULL"} {
        $iterm connect $net
        dict set touched $net_name $net
    }
    foreach object $marks {
        $object setDoNotTouch 1
    }
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    set was [expr {$old eq "NULL" ? "open" : [$old getName]}]
    if {$net eq "NULL"} {
        puts [format "eco disconnect %-45s (was %s)" $pin $was]
    } else {
        puts [format "eco connect %-48s %-32s (was %s)" $pin $net_name $was]
    }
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

# ----------------------------------------------------------------------------
# Wire paths and their metal
# ----------------------------------------------------------------------------

# Decoder steps by name
set wire_steps [dict create]
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    dict set wire_steps [set odb::dbWireDecoder_$name] $name
}

# A wire is split into its paths, each a list of encoder steps and the metal
# rectangles that it draws. The router writes every path on its own, so a
# wire with junctions, shorts or pin marks is not trimmed.
proc wire_paths {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set steps {}
    set boxes {}
    while {[set step [dict get $::wire_steps [$decoder next]]] ne "END_DECODE"} {
        switch $step {
            PATH {
                if {$steps ne ""} { lappend paths [list $steps $boxes] }
                set layer [$decoder getLayer]
                set width [$layer getWidth]
                set steps [list [list path $layer [$decoder getWireType]]]
                set boxes {}
                set point {}
            }
            RULE {
                set rule [$decoder getRule]
                set width [$rule getWidth]
                lset steps 0 end+1 $rule
            }
            POINT - POINT_EXT {
                if {$step eq "POINT"} {
                    lassign [$decoder getPoint] x y
                    set ext [expr {$width / 2}]
                    lappend steps [list point $x $y]
                } else {
                    lassign [$decoder getPoint_ext] x y ext
                    lappend steps [list point $x $y $ext]
                }
                if {$point ne ""} {
                    lassign $point x0 y0 ext0
                    set half [expr {$width / 2}]
                    if {$y0 == $y} {
                        set low [expr {$x0 < $x ? $x0 - $ext0 : $x - $ext}]
                        set high [expr {$x0 < $x ? $x + $ext : $x0 + $ext0}]
                        lappend boxes [list $layer $low [expr {$y - $half}] $high [expr {$y + $half}]]
                    } else {
                        set low [expr {$y0 < $y ? $y0 - $ext0 : $y - $ext}]
                        set high [expr {$y0 < $y ? $y + $ext : $y0 + $ext0}]
                        lappend boxes [list $layer [expr {$x - $half}] $low [expr {$x + $half}] $high]
                    }
                }
                set point [list $x $y $ext]
            }
            VIA - TECH_VIA {
                set via [expr {$step eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
                lappend steps [list [string tolower $step] $via]
                lassign $point x y
                foreach box [$via getBoxes] {
                    set box_layer [$box getTechLayer]
                    if {[$box_layer getType] eq "ROUTING"} {
                        lappend boxes [list $box_layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    }
                }
                set layer [$decoder getLayer]
                set width [$layer getWidth]
                set point [list $x $y [expr {$width / 2}]]
            }
            RECT {
                # The decoder's rectangle is not wrapped for Tcl: its four
                # deltas are read from the wire's data at the step
                set index [$decoder getJunctionId]
                lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x1 y1 x2 y2
                lappend steps [list rect $x1 $y1 $x2 $y2]
                lassign $point x y
                lappend boxes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
            }
            default {
                return {}
            }
        }
    }
    if {$steps ne ""} { lappend paths [list $steps $boxes] }
    return $paths
}

proc touching {boxes others} {
    foreach box $boxes {
        lassign $box layer xl yl xh yh
        foreach other $others {
            lassign $other other_layer oxl oyl oxh oyh
            if {$layer eq $other_layer && $xl <= $oxh && $oxl <= $xh && $yl <= $oyh && $oyl <= $yh} {
                return 1
            }
        }
    }
    return 0
}

proc pin_boxes {iterm} {
    set boxes {}
    foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        lappend boxes [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    return $boxes
}

proc bterm_boxes {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# ----------------------------------------------------------------------------
# Trim of nets that only lose pins
# ----------------------------------------------------------------------------

# The paths on a removed pin are cut, and from there every path whose other
# neighbours all touch one another, so that it only hangs from one junction.
# That takes off the branch to the pin and keeps every junction it passed.
# Patches count for nothing in this and go with the paths that they sit on.
# The rest must still join every kept pin and touch no removed one, or the
# net is rerouted whole.
proc trim_wire {net removed} {
    set paths [wire_paths [$net getWire]]
    if {$paths eq ""} {
        return "the wire has junctions, shorts or pin marks"
    }
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [pin_boxes $iterm] }
    foreach bterm [$net getBTerms] { lappend pins [bterm_boxes $bterm] }
    set removed_boxes {}
    foreach iterm $removed { lappend removed_boxes {*}[pin_boxes $iterm] }

    set count [llength $paths]
    set neighbours [lrepeat $count {}]
    set anchored [lrepeat $count 0]
    set patch [lrepeat $count 0]
    set kept [lrepeat $count 1]
    for {set i 0} {$i < $count} {incr i} {
        set boxes [lindex $paths $i 1]
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            if {[touching $boxes [lindex $paths $j 1]]} {
                lset neighbours $i end+1 $j
                lset neighbours $j end+1 $i
            }
        }
        foreach pin $pins {
            if {[touching $boxes $pin]} { lset anchored $i 1 }
        }
        if {[lsearch -index 0 [lindex $paths $i 0] rect] >= 0} {
            lset patch $i 1
        } elseif {[touching $boxes $removed_boxes]} {
            if {[lindex $anchored $i]} {
                return "a path joins a kept pin to a removed one"
            }
            lset kept $i 0
        }
    }

    set cut 1
    while {$cut} {
        set cut 0
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $kept $i] || [lindex $anchored $i] || [lindex $patch $i]} continue
            set ahead {}
            set behind 0
            foreach j [lindex $neighbours $i] {
                if {[lindex $patch $j]} continue
                if {[lindex $kept $j]} { lappend ahead $j } else { incr behind }
            }
            if {$behind == 0} continue
            set closed 1
            foreach j $ahead {
                foreach k $ahead {
                    if {$j < $k && $k ni [lindex $neighbours $j]} { set closed 0 }
                }
            }
            if {$closed} {
                lset kept $i 0
                set cut 1
            }
        }
    }
    for {set i 0} {$i < $count} {incr i} {
        if {![lindex $patch $i]} continue
        set hosts 0
        foreach j [lindex $neighbours $i] {
            if {![lindex $patch $j]} { incr hosts [lindex $kept $j] }
        }
        if {$hosts == 0} { lset kept $i 0 }
    }
    set cut_steps {}
    for {set i 0} {$i < $count} {incr i} {
        if {![lindex $kept $i]} { lappend cut_steps [lindex $paths $i 0] }
    }

    # One piece with every kept pin, clear of the removed ones
    set start [lsearch $kept 1]
    if {$start < 0} {
        return "no path is left"
    }
    set reached [dict create $start 1]
    set queue [list $start]
    while {[llength $queue] > 0} {
        set queue [lassign $queue i]
        foreach j [lindex $neighbours $i] {
            if {[lindex $kept $j] && ![dict exists $reached $j]} {
                dict set reached $j 1
                lappend queue $j
            }
        }
    }
    set kept_boxes {}
    for {set i 0} {$i < $count} {incr i} {
        if {![lindex $kept $i]} continue
        if {![dict exists $reached $i]} {
            return "the kept wire falls apart"
        }
        lappend kept_boxes {*}[lindex $paths $i 1]
    }
    foreach pin $pins {
        if {![touching $kept_boxes $pin]} {
            return "a kept pin loses its wire"
        }
    }
    if {[touching $kept_boxes $removed_boxes]} {
        return "the kept wire still touches a removed pin"
    }

    # Kept paths encoded again, step for step
    set wire [$net getWire]
    odb::dbWire_destroy $wire
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    for {set i 0} {$i < $count} {incr i} {
        if {![lindex $kept $i]} continue
        foreach step [lindex $paths $i 0] {
            set values [lassign $step kind]
            switch $kind {
                path     { $encoder newPath {*}$values }
                point    { $encoder addPoint {*}$values }
                via      { $encoder addVia {*}$values }
                tech_via { $encoder addTechVia {*}$values }
                rect     { $encoder addRect {*}$values }
            }
        }
    }
    $encoder end
    set written {}
    foreach path [wire_paths $wire] { lappend written {*}[lindex $path 1] }
    if {[lsort $written] ne [lsort $kept_boxes]} {
        error "eco: net [$net getName] was not written again as trimmed"
    }
    puts "eco trim [$net getName]: [llength $cut_steps] of $count paths cut"
    foreach steps $cut_steps {
        set text {}
        foreach step $steps {
            set values [lassign $step kind]
            switch $kind {
                path           { lappend text [[lindex $values 0] getName] }
                point          { lappend text "( $values )" }
                via - tech_via { lappend text [[lindex $values 0] getName] }
                rect           { lappend text "RECT ( $values )" }
            }
        }
        puts "    [join $text]"
    }
    return ""
}

# A net keeps its wire, less the branches to its removed pins, when it gains
# no pin and the change list does not reroute it. ECO_TRIM = 0 reroutes it.
set rerouted [dict create]
foreach net $reroutes {
    dict set rerouted [$net getName] $net
}
set trim [expr {![info exists ::env(ECO_TRIM)] || $::env(ECO_TRIM)}]
set trimmed {}
dict for {name net} $touched {
    if {[dict exists $rerouted $name]} continue
    set pins [pin_names $net]
    set gained 0
    foreach pin $pins {
        if {$pin ni [dict get $original $name]} { incr gained }
    }
    set removed {}
    if {[dict exists $lost $name]} {
        foreach iterm [dict get $lost $name] {
            if {[$iterm getNet] ne $net} { lappend removed $iterm }
        }
    }
    if {$trim && $gained == 0 && [$net getWire] ne "NULL"} {
        set reason [trim_wire $net $removed]
        if {$reason eq ""} {
            lappend trimmed $name
            continue
        }
        puts "eco trim $name: $reason, so it is rerouted"
    }
    dict set rerouted $name $net
}

dict for {name net} $rerouted {
    dict set touched $name $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $changes] pins changed, [llength $created] nets created,\
    [dict size $rerouted] nets to route, [llength $trimmed] trimmed"

# ----------------------------------------------------------------------------
# Patched database and DEF
# ----------------------------------------------------------------------------

set out [open $::env(OUT_NETS) w]
puts $out [join [lsort [dict keys $touched]] \n]
close $out

write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)
