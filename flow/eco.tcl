# ----------------------------------------------------------------------------
# eco.tcl
# Hold-fix ECO on the routed database
# ----------------------------------------------------------------------------

# Two rounds, the cheaper first:
#   1. Threshold-voltage swap. A low-Vt cell on a short path is swapped for its
#      regular-Vt twin, which has the same footprint and pins, so the routing
#      stays as it is. A cell is swapped only where its slow-corner setup
#      slack leaves ECO_SWAP_SETUP_PS.
#   2. Only if the swaps left hold endpoints below zero, or the routed wires
#      broke a slew or capacitance limit: the violating nets' drivers upsized
#      and repair_timing -hold, legalization of new and resized cells alone,
#      and an incremental route of the nets that they touch.

source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_flow_sdc
set reports $::env(REPORT_DIR)
set block [ord::get_db_block]
set db [ord::get_db]
set margin $::env(ECO_HOLD_MARGIN_PS)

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
foreach path_end [hold_ends $margin] {
    puts $out [path_text $path_end]
}
close $out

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
    foreach path_end [hold_ends $margin] {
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
    puts "eco swap round $round: [llength $paths] endpoints under $margin ps, [dict size $chosen] cells swapped"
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
# Round 2: hold buffers and electrical repair for what the swaps left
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

set left [hold_ends 0]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
puts "eco: [llength $left] endpoints below 0 ps after the swaps, $slews slew and $caps capacitance violations"

if {[llength $left] > 0 || $slews > 0 || $caps > 0} {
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
                error "no stronger twin of [[$inst getMaster] getName] for [$inst getName]"
            }
            puts "eco upsize: [$inst getName] [[$inst getMaster] getName] -> [$stronger getName]"
            $inst swapMaster $stronger
        }
        sta::delays_invalid
        set left [hold_ends 0]
        puts "eco: [llength $left] endpoints below 0 ps after the upsizing"
    }
    if {[llength $left] > 0} {
        repair_timing -hold \
            -hold_margin $margin \
            -max_buffer_percent 1 \
            -verbose
    }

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
foreach path_end [hold_ends $margin] {
    puts $out [path_text $path_end]
}
close $out
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 \
    -digits 1 > $reports/hold_paths.txt
