foreach file {kit session checks report corners eco} {
    source flow/lib/$file.tcl
}
source flow/$::env(LEVEL)/setup.tcl
set out build/$::env(LEVEL)
set work $out/repair

# Each step runs in an openroad session of its own, started by the first
# session, which loads no design. A router stopped by an error keeps its
# state in its session, and the repair session's timer would sit beside
# the router's 20 GB.
if {![info exists ::env(REPAIR_STEP)]} {
    set ::env(REPAIR_STEP) drive
}
set step $::env(REPAIR_STEP)

# The flow's extraction and sign-off's read hold alike on run R29's
# database (-9.7 ps at FF in both). A level is repaired, and a round ends
# clean, only with this much hold slack left in every mode and corner.
set hold_floor 2.0

# The functional constraints with the scan enable left free, so that one
# session repairs hold on the shift paths too. Sign-off's modes are judged
# apart, one session each.
proc write_repair_constraints {file} {
    set channel [open $::sdc_func]
    set text [read $channel]
    close $channel
    set line "set_case_analysis 0 \[get_ports $::scan_enable\]\n"
    if {[llength [regexp -all -inline -indices ***=$line $text]] != 1} {
        error "$::sdc_func: no single line '[string trim $line]'"
    }
    set channel [open $file w]
    puts -nonewline $channel [string map [list $line ""] $text]
    close $channel
}

proc run_step {step log args} {
    set ::env(REPAIR_STEP) $step
    foreach {name value} $args {
        set ::env($name) $value
    }
    set start [clock seconds]
    set failed [catch {
        exec openroad -no_init -no_splash -exit -threads [ord::thread_count] -log $log \
            flow/stages/repair.tcl >@ stdout 2>@ stderr
    } message]
    puts "repair step $step: [expr {[clock seconds] - $start}] s, see $log"
    return [list $failed $message]
}

switch $step {
drive {
    # DRIVE
    # A round repairs the cells on its database, routes the nets that it
    # touched and times the result in every mode and corner. A round that
    # leaves a hold miss, a slew or a capacitance over its limit starts
    # another from its own database; the stage fails after the last.
    file delete -force $work
    file mkdir $work/lib
    set max_rounds 3
    set max_attempts 4
    set database $out/8_swap.odb
    set parasitics $out/8_route.spef
    set clean 0
    for {set round 1} {$round <= $max_rounds && !$clean} {incr round} {
        set prefix $work/round$round
        lassign [run_step cells $out/logs/8_eco_round${round}_cells.log \
            REPAIR_IN $database REPAIR_SPEF $parasitics REPAIR_OUT $prefix] failed message
        if {$failed} {
            error "repair round $round: $message"
        }

        # ROUTE
        # The router can stop on a pin without access point (DRT-1231) on a
        # net that the repair did not touch. The nets around the stop lose
        # their wires too, in this round's next attempt and in every later
        # round, and the route starts again from the repaired database.
        set repaired [llength [read_names $prefix.nets]]
        if {$repaired} {
            set routed 0
            for {set attempt 1} {$attempt <= $max_attempts && !$routed} {incr attempt} {
                set log $out/logs/8_eco_round${round}_route$attempt.log
                lassign [run_step route $log REPAIR_OUT $prefix] failed message
                if {!$failed} {
                    set routed 1
                    break
                }
                set channel [open $log]
                set stops [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
                close $channel
                if {![llength $stops]} {
                    error "repair round $round, route attempt $attempt failed, see $log: $message"
                }
                set pins [read_names $work/access]
                foreach {line pin} $stops {
                    if {$pin in $pins} {
                        error "repair round $round: no access point at $pin again, see $log"
                    }
                    lappend pins $pin
                    puts "no access point at $pin, route attempt $attempt"
                }
                write_names $work/access $pins
            }
            if {!$routed} {
                error "repair round $round: no clean route in $max_attempts attempts"
            }
            lassign [run_step extract $out/logs/8_eco_round${round}_extract.log REPAIR_OUT $prefix] failed message
            if {$failed} {
                error "repair round $round, extraction: $message"
            }
            set database $prefix.routed.odb
            set parasitics $prefix.spef
        }

        # TIMING
        # Each mode and corner in a session of its own, as sign-off reads
        # them: with several corners loaded, a generated clock's latency
        # mixes them.
        set clean 1
        set lines {}
        foreach mode {func shift} {
            foreach corner {SS TT FF} {
                set result $prefix.$mode.$corner.txt
                lassign [run_step timing $out/logs/8_eco_round${round}_$mode.$corner.log \
                    REPAIR_IN $database REPAIR_SPEF $parasitics REPAIR_MODE $mode REPAIR_CORNER $corner \
                    REPAIR_RESULT $result] failed message
                if {$failed} {
                    error "repair round $round, timing of $mode at $corner: $message"
                }
                lassign [read_names $result] hold setup slew capacitance
                lappend lines [format "%-6s %-3s hold %7.1f ps  setup %7.1f ps  slew %3d  capacitance %3d" \
                    $mode $corner $hold $setup $slew $capacitance]
                if {$hold < $hold_floor || $slew || $capacitance} {
                    set clean 0
                }
            }
        }
        puts "repair round $round, $database:"
        puts [join $lines \n]
        write_names $out/reports/8_eco_timing.txt $lines
        if {!$clean && !$repaired} {
            error "sign-off's modes miss what the repair's constraints do not show"
        }
        if {!$clean && $round == $max_rounds} {
            error "hold, slew or capacitance still missed after $max_rounds repair rounds"
        }
    }
    # A copy keeps the old date, which make would take for a stale stage.
    file copy -force $database $out/8_eco.odb
    file mtime $out/8_eco.odb [clock seconds]
}

cells {
    # REPAIR
    # The database's own routing is timed with the extracted parasitics at
    # the slow and the fast corner. Only hold under the floor, a slew or a
    # capacitance over its limit starts a repair; a level without one keeps
    # its database as it is.
    set hold_margin 12.0
    set slew_margin 10
    read_db $::env(REPAIR_IN)
    set block [ord::get_db_block]
    read_corner_libraries
    set ::clock_tree_built 1
    write_repair_constraints $::env(REPAIR_OUT).sdc
    read_constraints $::env(REPAIR_OUT).sdc
    read_corner_parasitics $::env(REPAIR_SPEF)
    set_dont_use $resize_dont_use
    report_corners
    report_check_types -max_slew -max_capacitance -violators -digits 1
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    puts [format "before repair: hold %.1f ps, %d slew and %d capacitance misses" $hold $slew $capacitance]
    if {$hold >= $hold_floor && !$slew && !$capacitance} {
        write_names $::env(REPAIR_OUT).nets {}
        puts "nothing to repair"
        exit
    }

    # STATE BEFORE REPAIR
    set cells_before [dict create]
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [footprint $inst]
    }
    set nets_before [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set nets_before [$net getName] [net_pins $net]
    }

    # The clock network keeps its cells and nets.
    set clock_cells [clock_network_cells]
    set clock_masters [count_masters $clock_cells]
    set keep [dict create]
    foreach name $clock_cells {
        dict set keep $name 1
    }
    set clock_instances [lmap name $clock_cells {sta::find_instance $name}]
    set_dont_touch $clock_instances

    # Setup is left to the flavour swaps: repair_timing -setup here expected
    # -30.8 ps from -41.5 on estimated wires, and gave -45.7 ps once routed
    # and extracted (run R28's database).
    source flow/$::env(LEVEL)/routing.tcl
    global_route -start_incremental -allow_congestion

    # HOLD
    # The timer has the extracted wires of every net until a repair changes
    # it, and then estimates that net by wire load (EST-0027). Hold is
    # repaired first, while every endpoint is timed on extracted wires, and
    # the margin covers the estimate of the new buffers' nets: with 8 ps,
    # one endpoint ended at -1.6 ps once routed (run R37).
    set start [clock seconds]
    unset_dont_use $hold_delay_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $hold_delay_cells
    puts "hold repair: [expr {[clock seconds] - $start}] s"

    # SLEW AND CAPACITANCE
    # repair_design judges each net that it looks at by wire load from then
    # on, so it found nothing on the INVx2 cells that drive 40 fF wires into
    # the rows at 330 ps, and hid a hold miss (run R37). Drivers of the pins
    # over the margin instead take a stronger cell of their family, timed
    # on the extracted wires.
    set start [clock seconds]
    set left [upsize_drivers max_slew [expr {1.0 - $slew_margin / 100.0}] 4 $keep]
    if {[llength $left]} {
        puts "within the slew margin, no stronger cell: [join $left {, }]"
    }
    set left [upsize_drivers max_capacitance 1.0 4 $keep]
    if {[llength $left]} {
        puts "over the capacitance limit, no stronger cell: [join $left {, }]"
    }
    puts "slew and capacitance by size: [expr {[clock seconds] - $start}] s"
    report_corners
    report_check_types -max_slew -max_capacitance -violators -digits 1
    unset_dont_touch $clock_instances
    if {[count_masters $clock_cells] ne $clock_masters} {
        error "the repair changed the clock network's cells"
    }

    # LEGALIZATION
    # Every unchanged cell is locked while the placer runs, so that only new
    # and resized cells move.
    set start [clock seconds]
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
    puts "legalization: [expr {[clock seconds] - $start}] s"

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
    set names {}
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
        destroy_wire $net
        lappend names $name
    }
    puts "repair: [dict size $changed_cells] cells new, moved or resized, [llength $names] nets to route again"

    # GLOBAL ROUTE
    set start [clock seconds]
    global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/8_eco_congestion.rpt
    check_overflow $out/reports/8_eco_congestion.rpt 100
    global_connect
    check_supplies 1
    puts "global route: [expr {[clock seconds] - $start}] s"
    write_db $::env(REPAIR_OUT).placed.odb
    write_names $::env(REPAIR_OUT).nets $names
}

route {
    read_db $::env(REPAIR_OUT).placed.odb
    set block [ord::get_db_block]
    source flow/$::env(LEVEL)/routing.tcl

    # NETS WITHOUT ACCESS POINT
    # At a pin where an earlier attempt stopped, the pin's own net and the
    # nets on every other pin of its instance lose their wires, so that the
    # router reaches the pin afresh beside routes of its own. The rows'
    # output pins stand 0.192 um apart on M5, and the stop moved from one to
    # the next as their nets lost their wires one at a time (run R30); with
    # all of the row's nets rerouted, the route ended clean (run R37).
    set access_nets [dict create]
    foreach pin [read_names [file dirname $::env(REPAIR_OUT)]/access] {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            dict set access_nets [[$block findBTerm [string range $pin [expr {$slash + 1}] end]] getNet] 1
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set access_nets $net 1
            }
        }
    }
    foreach net [dict keys $access_nets] {
        destroy_wire $net
    }
    puts "[dict size $access_nets] nets around pins without access point route again"

    # CLOCK RULES
    # Read back from the database, the clock nets' non-default rules (double
    # spacing) were held against their own wires beside the M1 and M2 rails,
    # which no pass could move: 284 markers on M1 and about 450 on M2
    # stayed, on clock nets that the repair had not touched (run R28's
    # database). The rules are set aside for the route and given back before
    # the database is written.
    set clock_rules {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            lappend clock_rules $net $rule
            $net setNonDefaultRule NULL
        }
    }
    puts "[expr {[llength $clock_rules] / 2}] nets route without their non-default rule"

    # DETAILED ROUTE
    detailed_route -output_drc $out/reports/8_eco_drc.rpt -verbose 1
    set violations [drt::detailed_route_num_drvs]
    puts "routing violations $violations"
    foreach {net rule} $clock_rules {
        $net setNonDefaultRule $rule
    }
    if {$violations} {
        write_db $::env(REPAIR_OUT).markers.odb
        error "$violations routing violations remain, see $out/reports/8_eco_drc.rpt"
    }
    check_antennas -report_file $out/reports/8_eco_antennas.txt
    write_db $::env(REPAIR_OUT).routed.odb
}

extract {
    read_db $::env(REPAIR_OUT).routed.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(REPAIR_OUT).spef
}

timing {
    # TIMING OF ONE MODE AND CORNER
    # Sign-off's own constraints of the mode, with every driver annotated.
    read_db $::env(REPAIR_IN)
    suppress_message STA 1212
    foreach lib [mode_libraries $::env(REPAIR_CORNER) $work/lib] {
        read_liberty $lib
    }
    set ::clock_tree_built 1
    if {$::env(REPAIR_MODE) eq "shift"} {
        read_constraints $sdc_shift
    } elseif {[info exists sdc_signoff]} {
        read_constraints $sdc_signoff
    } else {
        read_constraints $sdc_func
    }
    read_spef $::env(REPAIR_SPEF)
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "the annotation report was not read:\n$annotation"
    }
    puts "$unannotated drivers without parasitics"
    report_checks -path_delay min -format full_clock_expanded -digits 1
    report_check_types -max_slew -max_capacitance -violators -digits 1
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    write_names $::env(REPAIR_RESULT) [list $hold $setup [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
}

default {
    error "unknown repair step $step"
}
}
