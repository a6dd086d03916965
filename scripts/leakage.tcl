# ----------------------------------------------------------------------------
# leakage.tcl
# Leakage by threshold voltage at one corner
# ----------------------------------------------------------------------------

set_thread_count 2
suppress_message STA 1212
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(IN_ODB)

# Leakage needs no activity, so each instance's figure is read as it stands
set totals [dict create]
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
    if {[$master isBlock]} {
        set kind macros
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} {
        set kind [dict get {SL SLVT L LVT R RVT} $flavor]
    } else {
        continue
    }
    set cell [get_cells -quiet [$inst getName]]
    if {$cell eq ""} continue
    set power [sta::instance_power $cell [sta::cmd_scene]]
    set leakage [lindex $power 2]
    dict incr counts $kind
    dict set totals $kind [expr {[expr {[dict exists $totals $kind] ? [dict get $totals $kind] : 0.0}] + $leakage}]
}
set sum 0.0
foreach kind {SLVT LVT RVT macros} {
    if {![dict exists $totals $kind]} continue
    set value [dict get $totals $kind]
    set sum [expr {$sum + $value}]
    puts [format "leakage %-4s %-7s %7d cells %9.4f mW" $::env(CORNER_NAME) $kind [dict get $counts $kind] [expr {$value * 1e3}]]
}
puts [format "leakage %-4s %-7s %7s       %9.4f mW" $::env(CORNER_NAME) total "" [expr {$sum * 1e3}]]
