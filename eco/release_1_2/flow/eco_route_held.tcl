# ----------------------------------------------------------------------------
# eco_route_held.tcl
# ECO nets routed around held wires
# ----------------------------------------------------------------------------

# The session reads the patched DEF. After the same conversion on a database
# read from .odb, the router stops on the old guides (DRT-0155), and without
# them it crashes (signal 11) as it writes its wires back.
set_thread_count $::env(BE_THREADS)
set reports $::env(REPORT_DIR)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(IN_DEF)
set block [ord::get_db_block]

set file [open $::env(ECO_NETS)]
set touched [split [string trim [read $file]] \n]
close $file

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

# Decoder steps by name
set wire_steps [dict create]
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    dict set wire_steps [set odb::dbWireDecoder_$name] $name
}

# Every other net becomes special, its wire redrawn as fixed special wires of
# exactly the same rectangles and vias, which the router neither moves nor
# routes. So does a touched net that kept its trimmed wire.
proc hold {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net FIXED]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set point {}
    while {[set step [dict get $::wire_steps [$decoder next]]] ne "END_DECODE"} {
        switch $step {
            PATH - RULE {
                set layer [$decoder getLayer]
                set width [expr {$step eq "RULE" ? [[$decoder getRule] getWidth] : [$layer getWidth]}]
                set point {}
            }
            POINT - POINT_EXT {
                if {$step eq "POINT"} {
                    lassign [$decoder getPoint] x y
                    set ext [expr {$width / 2}]
                } else {
                    lassign [$decoder getPoint_ext] x y ext
                }
                if {$point ne ""} {
                    lassign $point x0 y0 ext0
                    set half [expr {$width / 2}]
                    if {$y0 == $y} {
                        set low [expr {$x0 < $x ? $x0 - $ext0 : $x - $ext}]
                        set high [expr {$x0 < $x ? $x + $ext : $x0 + $ext0}]
                        odb::dbSBox_create $swire $layer $low [expr {$y - $half}] $high [expr {$y + $half}] \
                            NONE $odb::dbSBox_HORIZONTAL
                    } else {
                        set low [expr {$y0 < $y ? $y0 - $ext0 : $y - $ext}]
                        set high [expr {$y0 < $y ? $y + $ext : $y0 + $ext0}]
                        odb::dbSBox_create $swire $layer [expr {$x - $half}] $low [expr {$x + $half}] $high \
                            NONE $odb::dbSBox_VERTICAL
                    }
                }
                set point [list $x $y $ext]
            }
            VIA - TECH_VIA {
                lassign $point x y
                set via [expr {$step eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
                odb::dbSBox_create $swire $via $x $y NONE
                set layer [$decoder getLayer]
                set width [$layer getWidth]
                set point [list $x $y [expr {$width / 2}]]
            }
            RECT {
                # The decoder's rectangle is not wrapped for Tcl: its four
                # deltas are read from the wire's data at the step
                set index [$decoder getJunctionId]
                lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x1 y1 x2 y2
                lassign $point x y
                odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] \
                    [expr {$x + $x2}] [expr {$y + $y2}] NONE
            }
            ITERM - BTERM {}
            default {
                error "eco: net [$net getName] has a wire step ($step) that cannot be held"
            }
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
}

set routed {}
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getName] in $touched && [$net getWire] eq "NULL"} {
        lappend routed $net
        continue
    }
    if {[$net getWire] ne "NULL"} {
        hold $net
        incr held
    } else {
        $net setSpecial
    }
}
puts "eco: $held nets held, [llength $routed] nets to route"


# ----------------------------------------------------------------------------
# Route of the touched nets
# ----------------------------------------------------------------------------

# Places where an earlier pass broke corner spacing to a held wire
if {[info exists ::env(ECO_KEEPOUTS)] && [file exists $::env(ECO_KEEPOUTS)]} {
    set file [open $::env(ECO_KEEPOUTS)]
    set count 0
    foreach keepout [split [string trim [read $file]] \n] {
        if {$keepout eq ""} continue
        lassign $keepout layer_name x1 y1 x2 y2
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set margin $::env(ECO_KEEPOUT_MARGIN)
        odb::dbObstruction_create $block $layer [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
            [expr {max($x2, $x1 + 1) + $margin}] [expr {max($y2, $y1 + 1) + $margin}]
        incr count
    }
    close $file
    puts "eco: $count keepouts from earlier passes"
}

set bottom $::env(ECO_BOTTOM_LAYER)
set top $::env(ECO_TOP_LAYER)
set_routing_layers -signal $bottom-$top -clock $bottom-$top
global_route -congestion_report_file $reports/congestion_held.rpt -verbose

# The router sees no corner spacing to the held wires, so eco_database.tcl
# checks the touched nets again once every wire is an ordinary one
detailed_route \
    -output_drc $reports/held_drc.rpt \
    -droute_end_iter $::env(DRT_END_ITER) \
    -verbose 1

set markers 0
if {[file exists $reports/held_drc.rpt]} {
    set file [open $reports/held_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
if {$markers > 0} {
    error "eco: $markers router markers, see $reports/held_drc.rpt"
}

set unrouted {}
foreach net $routed {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted] > 0} {
    error "eco: nets left unrouted: $unrouted"
}

write_def $::env(OUT_DEF)
