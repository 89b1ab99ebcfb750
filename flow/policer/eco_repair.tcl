# REPAIR ON THE ROUTED TOP
# After routing, run R28 had 14 pins over the slow corner's slew limit of
# 320 ps (worst 424 ps at _25459_/Y) and 31 hold misses at FF (worst
# -6.1 ps, now_s1 to now_s2 and the exact table's update). Repair adds and
# resizes cells on the routed database, and only the nets that it touches
# are routed again.
set block [ord::get_db_block]
set_dont_use $resize_dont_use
report_check_types -scenes slow -max_slew -max_capacitance -violators -digits 1

# STATE BEFORE REPAIR
# A flavour swap keeps the layout of its cell, so a cell counts as changed
# only when it is new, moved or given another footprint.
proc footprint {inst} {
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} name
    return [list $name [$inst getOrient] {*}[$inst getOrigin]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [footprint $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_pins $net]
}

# REPAIR
# Setup is left to the flavour swaps: repair_timing -setup here expected
# -30.8 ps from -41.5 on estimated wires, and gave -45.7 ps once routed and
# extracted (trial on R28's database).
source flow/$::env(LEVEL)/routing.tcl
global_route -start_incremental -allow_congestion

# Nets from the rows' outputs keep their wires. The pins stand 0.192 um
# apart on M5, and once hold buffers had cut their nets the router found
# no access point on them, one pin after another (DRT-1231 on
# u_row1/res_byte_level[18], then [19], run R30). Kept off every row net,
# repair left 14 pins over the slew limit, on the nets into the rows.
set row_nets {}
foreach block_name $hardened_blocks {
    foreach cell [get_cells -filter "ref_name == $block_name" *] {
        set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
        foreach net [get_nets -quiet -of_objects $outputs] {
            lappend row_nets $net
        }
    }
}
set_dont_touch $row_nets
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin 5
set_dont_use $hold_delay_cells
unset_dont_touch $row_nets
report_corners
report_check_types -scenes slow -max_slew -max_capacitance -violators -digits 1

# LEGALIZATION
# Every unchanged cell is locked while the placer runs, so that only new
# and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $cells_before $name]} continue
    if {[dict get $cells_before $name] ne [footprint $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE AGAIN
# A net loses its wire when its pins changed or one of its cells is new,
# moved or resized.
set changed_cells [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [footprint $inst]} {
        dict set changed_cells $name 1
    }
}
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
            set changed 1
        }
    }
    if {!$changed} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr unrouted
}
puts "eco repair: [dict size $changed_cells] cells new, moved or resized, $unrouted nets to route again"

# GLOBAL ROUTE
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/8_eco_congestion.rpt
check_overflow $out/reports/8_eco_congestion.rpt 100
global_connect
check_supplies 1
write_db $out/8_eco_placed.odb

# DETAILED ROUTE
# The router can stop on a pin without access point (DRT-1231) on a net
# that repair did not touch. A router stopped so keeps its state in the
# session, and a second run there routed almost every net again, so each
# attempt runs in a session of its own. The stop's nets lose their wires
# too, and the route starts again from the repaired database.
set access_file $out/8_eco_access_nets.txt
file delete -force $access_file
set access_nets {}
set attempts 4
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    set log $out/logs/8_eco_route_$attempt.log
    set failed [catch {
        exec openroad -no_init -no_splash -exit -threads [ord::thread_count] -log $log \
            flow/stages/eco_route.tcl >@ stdout 2>@ stderr
    } message]
    if {!$failed} break

    set file [open $log]
    set stops [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} [read $file]]
    close $file
    if {![llength $stops] || $attempt == $attempts} {
        error "eco route attempt $attempt failed, see $log: $message"
    }
    foreach {line pin} $stops {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst ne "NULL"} {
            set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        } else {
            set net [[$block findBTerm [string range $pin [expr {$slash + 1}] end]] getNet]
        }
        if {[$net getName] in $access_nets} {
            error "eco route stopped twice without access point at $pin, see $log"
        }
        lappend access_nets [$net getName]
        puts "no access point at $pin, net [$net getName] loses its wire"
    }
    set file [open $access_file w]
    puts $file [join $access_nets \n]
    close $file
}
