# Cell counts, areas and utilization of the block as it stands. The core
# counts without the hardened blocks' outlines, so that a top is measured
# over the area left to its own cells.
proc report_design {file} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set to_um2 [expr {1.0 / [$block getDbUnitsPerMicron] ** 2}]
    set cells 0
    set flops 0
    set taps 0
    set macros 0
    set blocks 0
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    set block_area 0.0
    set flavours {L 0 R 0 SL 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] * $to_um2}]
        set name [$master getName]
        if {$name in $::hardened_blocks} {
            incr blocks
            set block_area [expr {$block_area + $area}]
        } elseif {[$master isBlock]} {
            incr macros
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            incr taps
            set tap_area [expr {$tap_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            if {[regexp {^(SDFH|DFF)} $name]} {
                incr flops
            }
            if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
                dict incr flavours $flavour
            }
        }
    }
    set core_area [expr {[$core dx] * [$core dy] * $to_um2 - $block_area}]
    set die_area [expr {[$die dx] * [$die dy] * $to_um2}]
    set used [expr {$cell_area + $tap_area + $macro_area}]
    set lines {}
    lappend lines [format "die_um %.3f x %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
    lappend lines [format "core_um %.3f x %.3f" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
    lappend lines [format "die_area_um2 %.1f" $die_area]
    lappend lines [format "core_area_um2 %.1f (less %d hardened blocks of %.1f)" $core_area $blocks $block_area]
    lappend lines "cells $cells"
    lappend lines "flops $flops"
    dict for {flavour count} $flavours {
        lappend lines [format "cells_%s %d (%.1f%%)" [dict get $::vt_long $flavour] $count [expr {100.0 * $count / max($cells, 1)}]]
    }
    lappend lines "taps $taps"
    lappend lines "macros $macros"
    lappend lines [format "cell_area_um2 %.1f" $cell_area]
    lappend lines [format "macro_area_um2 %.1f" $macro_area]
    lappend lines [format "utilization_pct %.1f" [expr {100.0 * $used / $core_area}]]
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

# Setup slack at the loaded corner, with the worst paths written out.
proc report_timing {file} {
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $file
    report_worst_slack -max -digits 1
    report_tns -digits 1
}
