# ----------------------------------------------------------------------------
# eco.tcl
# Hold-fix ECO on the routed database
# ----------------------------------------------------------------------------

# Two rounds, the cheaper first:
#   1. Threshold-voltage swap. A low-Vt cell on a short path is swapped for its
#      regular-Vt twin, which has the same footprint and pins, so the routing
#      stays as it is. A cell is swapped only where its slow-corner setup
#      slack leaves ECO_SWAP_SETUP_PS.
#   2. Delay for every endpoint that the swaps left under the target, in this
#      session's mode or in a test mode's list, and drivers upsized where the
#      routed wires broke a slew or capacitance limit (or, with no wider cell,
#      their far loads split off onto a new buffer). Then legalization of
#      new and resized cells alone, and an incremental route of the nets that
#      they touch.

source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_flow_sdc
set reports $::env(REPORT_DIR)
set block [ord::get_db_block]
set db [ord::get_db]
set target $::env(ECO_HOLD_TARGET_PS)

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M6
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The routed database was extracted in a session of its own (extract.tcl).
# One rule set serves both corners.
foreach corner $::corners {
    read_spef -corner $corner $::env(IN_SPEF)
}
report_corner_slack route

proc hold_ends {limit} {
    return [find_timing_paths -path_delay min -scenes ff -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $limit]
}

proc path_text {path_end} {
    return [format "%8.2f ps  %s" [get_property $path_end slack] \
        [get_full_name [get_property $path_end endpoint]]]
}

set out [open $reports/eco_hold_before.txt w]
foreach path_end [hold_ends $target] {
    puts $out [path_text $path_end]
}
close $out

# ----------------------------------------------------------------------------
# Endpoints that the test modes hold under the target
# ----------------------------------------------------------------------------

# This session times the func mode with scan_en free. The capture and shift
# modes were timed on the same parasitics, a session each (hold_check.tcl),
# and their lists give what each endpoint lacks. Repair here is seen only as
# the gain in this mode's slack at the same pin, since a delay right before
# the pin moves every path into it alike.
proc endpoint_pin {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        error "endpoint $name of a mode list is not in the design"
    }
    return $pin
}

proc endpoint_hold {name} {
    set slack [get_property [endpoint_pin $name] slack_min]
    return [expr {$slack eq "" ? 1e6 : $slack}]
}

set mode_needs [dict create]
foreach file_name $::env(MODE_LISTS) {
    set in [open $file_name]
    foreach line [split [read $in] \n] {
        if {![regexp {^(\S+)\s+(-?[0-9.]+) ps\s+(\S+)$} $line -> mode slack name]} continue
        set need [expr {$target - $slack}]
        if {![dict exists $mode_needs $name] || $need > [lindex [dict get $mode_needs $name] 0]} {
            dict set mode_needs $name [list $need [endpoint_hold $name]]
        }
    }
    close $in
}
puts "eco: [dict size $mode_needs] endpoints under $target ps in the test modes' lists"

# What each endpoint still lacks: this mode's own shortfall, or a test mode's
# less the gain seen here since the start
proc endpoint_needs {} {
    set needs [dict create]
    foreach path_end [hold_ends $::target] {
        set name [get_full_name [get_property $path_end endpoint]]
        dict set needs $name [expr {$::target - [get_property $path_end slack]}]
    }
    dict for {name entry} $::mode_needs {
        lassign $entry need start
        set need [expr {$need - ([endpoint_hold $name] - $start)}]
        if {$need <= 0} continue
        if {![dict exists $needs $name] || $need > [dict get $needs $name]} {
            dict set needs $name $need
        }
    }
    return $needs
}

# ----------------------------------------------------------------------------
# Round 1: threshold-voltage swap
# ----------------------------------------------------------------------------

# Scan flops are kept from the repair commands, not from a swap of a flop
# that is already placed
proc vt_twin {master} {
    set name [$master getName]
    if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} twin_name] &&
        ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} twin_name]} {
        return ""
    }
    set twin [$::db findMaster $twin_name]
    if {$twin eq "NULL"} {
        return ""
    }
    if {[$master isSequential]} {
        return $twin
    }
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $twin_name]} {
            return ""
        }
    }
    return $twin
}

proc setup_room {pin} {
    set setup [get_property $pin slack_max]
    return [expr {$setup ne "" && $setup >= $::env(ECO_SWAP_SETUP_PS)}]
}

# Output pins on an endpoint's worst hold path, the endpoint's side first.
# Path ends go stale once the netlist changes, so each round reads every path
# before it judges or swaps a cell.
proc path_output_pins {path_end} {
    set pins {}
    foreach point [lreverse [get_property $path_end points]] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
            lappend pins [get_full_name $pin]
        }
    }
    return $pins
}

# The swap candidate nearest the endpoint among a path's output pins. The
# launching flop comes last, since its twin also moves the setup and hold
# times at its own inputs: each of them must keep the setup room too.
proc swap_candidate {pin_names} {
    foreach pin_name $pin_names {
        set pin [get_pins $pin_name]
        set cell [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        if {[$master isBlock]} break
        set twin [vt_twin $master]
        if {$twin eq "" || ![setup_room $pin]} {
            if {[$master isSequential]} break
            continue
        }
        if {[$master isSequential]} {
            foreach input [get_pins -of_objects $cell -filter "direction == input"] {
                if {[string match */CLK [get_full_name $input]]} continue
                if {![setup_room $input]} {
                    return {}
                }
            }
        }
        return [list $inst $twin]
    }
    return {}
}

set swaps {}
for {set round 1} {$round <= $::env(ECO_SWAP_ROUNDS)} {incr round} {
    set paths {}
    foreach path_end [hold_ends $target] {
        lappend paths [path_output_pins $path_end]
    }
    if {[llength $paths] == 0} break
    set chosen [dict create]
    foreach pin_names $paths {
        set candidate [swap_candidate $pin_names]
        if {[llength $candidate] == 0} continue
        dict set chosen [[lindex $candidate 0] getName] $candidate
    }
    dict for {name candidate} $chosen {
        lassign $candidate inst twin
        set from [[$inst getMaster] getName]
        $inst swapMaster $twin
        lappend swaps [format "%-60s %-28s -> %s" $name $from [$twin getName]]
    }
    puts "eco swap round $round: [llength $paths] endpoints under $target ps, [dict size $chosen] cells swapped"
    if {[dict size $chosen] == 0} break

    # The timer's incremental update after a swap once left the scan input
    # pin u_rowgen.partition_q[194]/SI, behind the swapped port buffer
    # input4969, with a required time of 0 ps. Its worst slack then read
    # -815 ps at SS, while a path search gave +47.9 ps and the parasitics had
    # not changed. Each round therefore times the design again from scratch.
    sta::delays_invalid
}

# The worst slack that the timer keeps must equal a path search's
proc check_worst_slack {stage} {
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        foreach {min_max check} {max setup min hold} {
            set kept [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
            set ends [find_timing_paths -path_delay $min_max -scenes $corner \
                -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
            set searched [get_property [lindex $ends 0] slack]
            if {abs($kept - $searched) > 0.5} {
                error [format "%s %s %s: worst slack %.1f ps, path search %.1f ps" \
                    $stage $corner $check $kept $searched]
            }
        }
    }
}

set out [open $reports/eco_swaps.txt w]
puts $out [join $swaps \n]
close $out
puts "eco swaps: [llength $swaps] cells from low to regular Vt"
check_worst_slack swap
report_corner_slack swap

# ----------------------------------------------------------------------------
# Round 2: delay and electrical repair for what the swaps left
# ----------------------------------------------------------------------------

# Drivers of the nets with a slew or capacitance violation at any corner
proc electrical_drivers {} {
    set drivers [dict create]
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -digits 3
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            error "violation on $name, which is no cell pin"
        }
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            dict set drivers [$inst getName] $inst
        }
    }
    if {[dict size $drivers] == 0} {
        error "slew or capacitance violations reported, but no driver found"
    }
    return [dict values $drivers]
}

# The next wider cell of the same family and threshold voltage. Scan flops
# are kept from the repair commands only, as in vt_twin.
proc next_drive {master} {
    if {![regexp {^(.+?)x[0-9p]+(f?)_ASAP7_75t_([LRS]+)$} [$master getName] -> family suffix vt]} {
        return ""
    }
    set best ""
    foreach lib [$::db getLibs] {
        foreach other [$lib getMasters] {
            set name [$other getName]
            if {![regexp "^${family}x\[0-9p\]+${suffix}_ASAP7_75t_${vt}\$" $name]} continue
            if {[$other getWidth] <= [$master getWidth]} continue
            if {![$master isSequential]
                && [lsearch -exact [lmap pattern $::env(DONT_USE_CELLS) {string match $pattern $name}] 1] >= 0} continue
            if {$best eq "" || [$other getWidth] < [$best getWidth]} {
                set best $other
            }
        }
    }
    return $best
}

# A driver that is already the widest cell of its family keeps the near
# half of its loads, and a buffer of its own cell, placed at the centre of the
# far half, takes the rest; a lone load gets the buffer halfway along. Upsizing
# cannot help there, and the slew of a long routed net with many loads can lie
# far above its placement estimate.
set splits {}
proc split_far_loads {inst} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set master [$inst getMaster]
    lassign [$inst getLocation] dx dy
    foreach out [$inst getITerms] {
        if {![$out isOutputSignal]} continue
        set net [$out getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y \
                [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        if {[llength $loads] == 0} {
            error "no stronger twin of [$master getName] for [$inst getName], and no load to split"
        }
        set loads [lsort -real -decreasing -index 0 $loads]
        set far [lrange $loads 0 [expr {([llength $loads] + 1) / 2 - 1}]]
        set sum_x 0.0
        set sum_y 0.0
        set pins {}
        foreach load $far {
            lassign $load distance x y name
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend pins [get_pins $name]
        }
        set x [expr {$sum_x / [llength $far]}]
        set y [expr {$sum_y / [llength $far]}]
        if {[llength $loads] == 1} {
            set x [expr {($x + $dx) / 2.0}]
            set y [expr {($y + $dy) / 2.0}]
        }
        set name eco_split_[llength $::splits]
        insert_buffer -buffer_cell [$master getName] -load_pins $pins \
            -location [list [expr {$x / $units}] [expr {$y / $units}]] \
            -buffer_name $name -net_name ${name}_net
        set line [format "%-24s %-24s %-28s %3d of %3d loads  %s" $name [$inst getName] [$master getName] \
            [llength $far] [llength $loads] [$net getName]]
        lappend ::splits $line
        puts "eco split: $line"
    }
}

set needs [endpoint_needs]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
puts "eco: [dict size $needs] endpoints under $target ps after the swaps, $slews slew and $caps capacitance violations"

# One delay buffer a pass straight before each endpoint pin that still lacks
# delay, placed on its cell. Only an endpoint with at least ECO_SWAP_SETUP_PS
# of setup slack at SS takes one; a BUFx2 there costs far less.
set delay_cell [lindex [get_lib_cells */$::env(ECO_DELAY_CELL)] 0]
set delay_index 0
set delays {}
proc delay_pass {needs} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set count 0
    dict for {name need} $needs {
        set pin [endpoint_pin $name]
        set setup [get_property $pin slack_max]
        if {$setup eq "" || $setup < $::env(ECO_SWAP_SETUP_PS)} {
            puts [format "eco delay: %s lacks %.2f ps, setup slack %s ps leaves no room" $name $need $setup]
            continue
        }
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne ""} {
            lassign [[sta::sta_to_db_inst $cell] getLocation] x y
        } else {
            set box [[[ord::get_db_block] findBTerm $name] getBBox]
            set x [$box xMin]
            set y [$box yMin]
        }
        set buffer_name eco_delay_$::delay_index
        insert_buffer -buffer_cell $::delay_cell -load_pins $pin \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -buffer_name $buffer_name -net_name eco_delay_net_$::delay_index
        lappend ::delays [format "%-24s %8.2f ps  %s" $buffer_name $need $name]
        incr ::delay_index
        incr count
    }
    sta::delays_invalid
    return $count
}

if {[dict size $needs] > 0 || $slews > 0 || $caps > 0} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    global_route -start_incremental

    # Routed wire can take a net past a limit that the placement estimate met.
    # In R4 a flop's QN net with 10 loads reached 320.16 ps at SS against
    # 320 ps. The driver is upsized and keeps every load. Buffering by
    # repair_design split that net instead, and the flop then reached the
    # scan input beside it 15.4 ps too early at FF once extracted, which this
    # session could not see on the split net's old parasitics.
    if {$slews > 0 || $caps > 0} {
        foreach inst [electrical_drivers] {
            set stronger [next_drive [$inst getMaster]]
            if {$stronger eq ""} {
                split_far_loads $inst
                continue
            }
            puts "eco upsize: [$inst getName] [[$inst getMaster] getName] -> [$stronger getName]"
            $inst swapMaster $stronger
        }
        set out [open $reports/eco_splits.txt w]
        puts $out [join $splits \n]
        close $out
        sta::delays_invalid
        set needs [endpoint_needs]
        puts "eco: [dict size $needs] endpoints under $target ps after the upsizing"
    }

    # The repair sees this mode only; the test modes' endpoints that it leaves
    # short, and those where it stops (RSZ-0064), take delay buffers below
    if {[llength [hold_ends $target]] > 0} {
        repair_timing -hold \
            -hold_margin $target \
            -setup_margin $::env(SETUP_MARGIN_PS) \
            -max_buffer_percent 1 \
            -verbose
        sta::delays_invalid
    }
    for {set pass 1} {$pass <= $::env(ECO_DELAY_PASSES)} {incr pass} {
        set needs [endpoint_needs]
        if {[dict size $needs] == 0} break
        set count [delay_pass $needs]
        puts "eco delay pass $pass: [dict size $needs] endpoints under $target ps, $count delay buffers"
        if {$count == 0} break
    }
    set out [open $reports/eco_delays.txt w]
    puts $out [join $delays \n]
    close $out

    # Legalize new and resized cells only
    set added {}
    set resized {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            lappend added $inst
        } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend resized $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "eco cells: [llength $added] added, [llength $resized] resized"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect

    # Old wires of every net on a new or resized cell no longer end at its pins
    set touched [dict create]
    foreach inst [concat $added $resized] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched [$net getName] $net
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco nets: [dict size $touched] rerouted"
    global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

    detailed_route \
        -output_drc $reports/eco_drc.rpt \
        -droute_end_iter $::env(DRT_END_ITER) \
        -verbose 1
    if {[check_antennas -report_file $reports/antennas.txt]} {
        repair_antennas -iterations 3
        detailed_route -output_drc $reports/eco_drc_antennas.rpt -verbose 1
        check_antennas -report_file $reports/antennas_repaired.txt
    }
    puts "eco: parasitics of the rerouted nets are estimates until the next extraction"
}

write_db $::env(OUT_ODB)

# ----------------------------------------------------------------------------
# Timing after the ECO (routed parasitics of the unchanged wires)
# ----------------------------------------------------------------------------

sta::delays_invalid
check_worst_slack eco
report_corner_slack eco
set out [open $reports/eco_hold_after.txt w]
foreach path_end [hold_ends $target] {
    puts $out [path_text $path_end]
}
close $out
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 \
    -digits 1 > $reports/hold_paths.txt
