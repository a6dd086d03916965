# ----------------------------------------------------------------------------
# eco_database.tcl
# Database of an ECO from its spliced DEF
# ----------------------------------------------------------------------------

set_thread_count $::env(BE_THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(IN_DEF)
set block [ord::get_db_block]

# A DEF carries no dont_touch, so the marks that the connect step saved from
# the released database are set again
if {[info exists ::env(ECO_MARKS)]} {
    set file [open $::env(ECO_MARKS)]
    set marks 0
    while {[gets $file line] >= 0} {
        lassign $line kind name
        set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
        if {$object eq "NULL"} {
            error "eco: dont_touch $kind $name is not in the DEF"
        }
        $object setDoNotTouch 1
        incr marks
    }
    close $file
    puts "eco: $marks dont_touch marks set"
}

# ----------------------------------------------------------------------------
# Touched nets routed and clean
# ----------------------------------------------------------------------------

if {[info exists ::env(ECO_NETS)]} {
    set file [open $::env(ECO_NETS)]
    set touched [split [string trim [read $file]] \n]
    close $file

    set unrouted {}
    foreach name $touched {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: touched net $name is not in the DEF"
        }
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins > 1 && [$net getWire] eq "NULL"} {
            lappend unrouted $name
        }
    }
    if {[llength $unrouted] > 0} {
        error "eco: touched nets without wiring: $unrouted"
    }
    puts "eco: [llength $touched] touched nets, each with its wiring"

    # The router checks no corner spacing against the held wires, which are
    # fixed special wires to it, so each touched net is checked again here
    # with every wire an ordinary one. Markers between untouched nets belong
    # to the released layout and are not counted. Each marker is added to
    # ECO_KEEPOUTS, which the next held route keeps its wires away from.
    set reports $::env(REPORT_DIR)
    set margin [$block micronsToDbu 2.0]
    set markers 0
    set keepouts {}
    set decoder [odb::dbWireDecoder]
    foreach name $touched {
        set wire [[$block findNet $name] getWire]
        if {$wire eq "NULL"} continue
        set xs {}
        set ys {}
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_POINT} {
                lassign [$decoder getPoint] x y
            } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint_ext] x y
            } else {
                continue
            }
            lappend xs $x
            lappend ys $y
        }
        set report $reports/eco_drc_[regsub -all {[^A-Za-z0-9_]} $name _].rpt
        drt::check_drc -output_file $report -box [list \
            [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
            [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
        set file [open $report]
        set pattern {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
        foreach {- sources x1 y1 x2 y2 layer} [regexp -all -inline $pattern [read $file]] {
            if {[string map {\\ {}} $name] in [string map {\\ {} net: {}} $sources]} {
                puts "eco: $name: $layer ($x1 $y1) ($x2 $y2):$sources"
                lappend keepouts [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {$block micronsToDbu $value}]]
                incr markers
            }
        }
        close $file
        odb::dbMarkerCategory_destroy [$block findMarkerCategory DRC]
    }
    if {$markers > 0 && [info exists ::env(ECO_KEEPOUTS)]} {
        set file [open $::env(ECO_KEEPOUTS) a]
        puts $file [join $keepouts \n]
        close $file
    }
    if {$markers > 0} {
        error "eco: $markers router markers on touched nets, see $reports/eco_drc_*.rpt"
    }
}

write_db $::env(OUT_ODB)

# DEF of the new database, to compare its untouched nets with the patched DEF
if {[info exists ::env(OUT_DEF)]} {
    write_def $::env(OUT_DEF)
}
