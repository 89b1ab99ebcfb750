foreach file {kit session checks report corners eco} {
    source flow/lib/$file.tcl
}
source flow/$::env(LEVEL)/setup.tcl
if {[file exists flow/$::env(LEVEL)/repair.tcl]} {
    source flow/$::env(LEVEL)/repair.tcl
}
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
# The repair's target above the floor, which also covers the estimate of
# the new buffers' nets: with 8 ps, one endpoint ended at -1.6 ps once
# routed (run R37).
set hold_margin 12.0
# Hold cells that the tree and global route stages put on a path, timed on
# their estimated clocks, can outlast their need once the clock is routed:
# R97's route left three HB4 cells on each descriptor key and class input
# (about 335 ps at SS) with 38.8 to 70.3 ps of hold at FF, and sign-off
# read setup -9.5 ps there (run R100). An endpoint within the setup target
# in some view gives up one hold cell a round while every view keeps the
# floor and the margin after the cell's delay at FF (34.4 to 39.6 ps with
# its wire in R100; the views lost 35.0 to 37.4 ps of hold at the cells
# that R102 took out, bound here). Sign-off reads these input paths about
# 13 ps below the flow's views, since its extraction picks another
# reference register for the port budget: with a target of 10 ps, three
# registers the flow read at more kept their cells and missed by up to
# 1.3 ps in sign-off (R103).
set setup_target 20.0
set hold_cell_delay 40.0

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

# LONG NETS
# The loads of a net farther than span um from its driver get one buffer
# halfway to their centre, and that buffer's own far loads the same, at
# most depth times. Returns the number of buffers.
proc buffer_long_net {net buffer span depth keep} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        return 0
    }
    # A hardened block's output pin is a driver too: row 3's
    # res_ecc_uncorr drove 150 um to its one load at 331.4 ps (run R97).
    set inst [sta::sta_to_db_inst [$driver instance]]
    if {$inst eq "NULL" || [dict exists $keep [$inst getName]]} {
        return 0
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found from_x from_y
    set limit [ord::microns_to_dbu $span]
    set count 0
    for {set level 0} {$level < $depth} {incr level} {
        set far {}
        set sum_x 0
        set sum_y 0
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            if {abs($x - $from_x) + abs($y - $from_y) <= $limit} continue
            lappend far $pin
            incr sum_x $x
            incr sum_y $y
        }
        if {![llength $far]} {
            break
        }
        set x [expr {($from_x + $sum_x / [llength $far]) / 2}]
        set y [expr {($from_y + $sum_y / [llength $far]) / 2}]
        set new [insert_buffer -buffer_cell $buffer -net [get_full_name $net] -load_pins $far \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name long_net -net_name long_net_wire]
        incr count
        set net [[get_pins -of_objects $new -filter "direction == output"] net]
        set from_x $x
        set from_y $y
    }
    return $count
}

# A view lists its hold endpoints up to this slack; one not listed has at
# least this much.
proc hold_list_limit {} {
    expr {$::hold_floor + $::hold_margin + $::hold_cell_delay + 8.0}
}

# SPARE HOLD CELLS
# The endpoints within the setup target in some view whose hold, the
# lowest over the views, keeps the floor and the margin after one hold
# cell's delay, each with the hold cell of its worst setup path nearest to
# it whose every net up to the endpoint has that one load. Returns a dict
# of endpoint to {cell setup hold}.
proc spare_hold_cells {views keep} {
    set setup [dict create]
    set hold [dict create]
    foreach file $views {
        set setup_file [string range $file 0 end-5].setup
        foreach {name_file slacks} [list $setup_file setup $file hold] {
            if {![file exists $name_file]} {
                error "no endpoints of a view: $name_file"
            }
            foreach line [read_names $name_file] {
                lassign $line name slack
                if {![dict exists [set $slacks] $name] || [dict get [set $slacks] $name] > $slack} {
                    dict set $slacks $name $slack
                }
            }
        }
    }
    set found [dict create]
    dict for {name setup_slack} $setup {
        set hold_slack [expr {[dict exists $hold $name] ? [dict get $hold $name] : [hold_list_limit]}]
        if {$hold_slack - $::hold_cell_delay < $::hold_floor + $::hold_margin} continue
        set end [find_named_pin $name]
        if {$end eq "NULL"} {
            error "a view names pin $name, which is not found"
        }
        set path_end [lindex [find_timing_paths -to $end -path_delay max] 0]
        if {$path_end eq ""} continue
        set cell ""
        set single 1
        # The path's pins, endpoint first.
        set pins [[$path_end path] pins]
        if {[get_full_name [lindex $pins 0]] ne [get_full_name $end]} {
            set pins [lreverse $pins]
        }
        foreach pin $pins {
            set inst [$pin instance]
            if {$inst eq "NULL" || [get_full_name $inst] eq ""} break
            if {[sta::pin_direction $pin] ne "output"} continue
            if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] != 1} {
                set single 0
                break
            }
            if {[dict exists $keep [get_full_name $inst]]} continue
            foreach pattern $::hold_delay_cells {
                if {[string match $pattern [get_property $inst ref_name]]} {
                    set cell [get_full_name $inst]
                }
            }
            if {$cell ne ""} break
        }
        if {$single && $cell ne ""} {
            dict set found $name [list $cell $setup_slack $hold_slack]
        }
    }
    return $found
}

# CLOCK SINKS
# The register and macro clock pins under a clock port, with their late
# arrival at the slow corner. The hardened blocks' clock pins and the sinks
# behind the named gates are left out.
proc clock_sinks {port skip_gates} {
    set skipped [dict create]
    foreach gate $skip_gates {
        foreach pin [get_fanout -from [get_pins $gate/GCLK] -flat] {
            dict set skipped [get_full_name $pin] 1
        }
    }
    set pins [get_fanout -from [get_ports $port] -flat]
    set driving [dict create]
    foreach pin $pins {
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            dict set driving [get_full_name [$pin instance]] 1
        }
    }
    set sinks [dict create]
    foreach pin $pins {
        if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
        set inst [$pin instance]
        if {[dict exists $driving [get_full_name $inst]] || [dict exists $skipped [get_full_name $pin]]} continue
        if {[get_property $inst ref_name] in $::hardened_blocks} continue
        dict set sinks [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
    return $sinks
}

# The nearest clock gate above a sink, or else the cell that drives it.
proc clock_head {pin} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set head [$driver instance]
    while {[llength $driver]} {
        set inst [$driver instance]
        if {[string match ICG* [get_property $inst ref_name]]} {
            return $inst
        }
        set input [get_pins -quiet [get_full_name $inst]/A]
        if {![llength $input]} break
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    }
    return $head
}

# EARLY CLOCK HEADS
# A head whose earliest sink comes more than the spread before the clock's
# latest sink takes as many pads in front of its clock input as the pad's
# delay divides into the gap, rounded up. Every count is set on the routed
# timing before any pad goes in, since a pad takes the extracted wire off
# the net that it splits. A head stays as it is when its latest sink would
# pass the clock's latest, or when its sinks launch with less setup slack
# than the floor plus the pads. Returns a list of head and count.
proc plan_clock_pads {port skip_gates spread pad_delay setup_floor} {
    set sinks [clock_sinks $port $skip_gates]
    set latest [tcl::mathfunc::max {*}[dict values $sinks]]
    set low [expr {$latest - $spread}]
    puts [format "clock %s: %d sinks, late arrival %.1f to %.1f ps" $port [dict size $sinks] \
        [tcl::mathfunc::min {*}[dict values $sinks]] $latest]
    set heads [dict create]
    dict for {name arrival} $sinks {
        if {$arrival < $low} {
            dict set heads [get_full_name [clock_head [get_pins $name]]] 1
        }
    }
    set plan {}
    foreach head [lsort [dict keys $heads]] {
        set inst [get_cells $head]
        set arrivals {}
        set launch 1e9
        foreach pin [get_fanout -from [get_pins -of_objects $inst -filter "direction == output"] -flat] {
            if {![dict exists $sinks [get_full_name $pin]]} continue
            lappend arrivals [dict get $sinks [get_full_name $pin]]
            foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
                set slack [get_property $output slack_max]
                if {[string is double -strict $slack] && $slack < $launch} {
                    set launch $slack
                }
            }
        }
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set count [expr {min(int(ceil(($low - $earliest) / $pad_delay)), 3)}]
        while {$count && [tcl::mathfunc::max {*}$arrivals] + $count * $pad_delay > $latest} {
            incr count -1
        }
        if {!$count || $launch < $setup_floor + $count * $pad_delay} {
            puts [format "%s left early: %d sinks from %.1f ps, setup %.1f ps at their outputs" \
                $head [llength $arrivals] $earliest $launch]
            continue
        }
        puts [format "%s: %d pads, %d sinks from %.1f to %.1f ps, setup %.1f ps at their outputs" $head $count \
            [llength $arrivals] $earliest [tcl::mathfunc::max {*}$arrivals] $launch]
        lappend plan $head $count
    }
    return $plan
}

# The pads of a plan, beside each head's clock input. Returns the pads.
proc insert_clock_pads {plan pad_cell} {
    set pads {}
    foreach {head count} $plan {
        set input [get_pins $head/[expr {[string match ICG* [get_property [get_cells $head] ref_name]] ? "CLK" : "A"}]]
        lassign [[sta::sta_to_db_pin $input] getAvgXY] found x y
        for {set index 0} {$index < $count} {incr index} {
            set pad [insert_buffer -buffer_cell $pad_cell -net [get_full_name [get_nets -of_objects $input]] \
                -load_pins [list $input] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name clock_balance_pad -net_name clock_balance_pad_net]
            lappend pads [get_full_name $pad]
        }
    }
    return $pads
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

# Every mode and corner in a session of its own, as sign-off reads them:
# with several corners loaded, a generated clock's latency mixes them, and
# each port budget's reference register is chosen for the corners loaded
# (run R64: the repair's session read +6.3 ps of hold where the modes read
# -10.0 and -24.5 ps). Three sessions run at a time. Returns whether
# every view is clean of hold, slew and capacitance misses, whether every
# view meets setup, and the report lines.
proc time_views {database parasitics prefix log_prefix} {
    set clean 1
    set setup_met 1
    set lines {}
    foreach mode {func shift} {
        set running {}
        foreach corner {SS TT FF} {
            set result $prefix.$mode.$corner.txt
            set log $log_prefix.$mode.$corner.log
            file delete -force $result $result.status
            set command [list openroad -no_init -no_splash -exit -threads 2 -log $log flow/stages/repair.tcl]
            set env [list REPAIR_STEP=timing REPAIR_IN=$database REPAIR_SPEF=$parasitics REPAIR_MODE=$mode \
                REPAIR_CORNER=$corner REPAIR_RESULT=$result]
            exec sh -c "env $env [join $command] > /dev/null 2>&1; echo \$? > $result.status" &
            lappend running $corner $result
        }
        foreach {corner result} $running {
            while {![file exists $result.status] || [file size $result.status] == 0} {
                after 2000
            }
            set status [string trim [read_names $result.status]]
            if {$status ne "0"} {
                error "repair timing of $mode at $corner failed with status $status, see $log_prefix.$mode.$corner.log"
            }
            lassign [read_names $result] hold setup slew capacitance
            lappend lines [format "%-6s %-3s hold %7.1f ps  setup %7.1f ps  slew %3d  capacitance %3d" \
                $mode $corner $hold $setup $slew $capacitance]
            if {$hold < $::hold_floor || $slew || $capacitance} {
                set clean 0
            }
            if {$setup < 0.0} {
                set setup_met 0
            }
        }
    }
    return [list $clean $setup_met $lines]
}

# One round of cell repair: the cells are repaired in a session of their
# own, and the nets that changed are routed again.
proc repair_round {round prefix database parasitics views max_attempts {required 1}} {
    set out $::out
    set work $::work
    set hold_files {}
    foreach mode {func shift} {
        foreach corner {SS TT FF} {
            lappend hold_files $views.$mode.$corner.txt.hold
        }
    }
    lassign [run_step cells $out/logs/8_eco_round${round}_cells.log \
        REPAIR_IN $database REPAIR_SPEF $parasitics REPAIR_OUT $prefix REPAIR_VIEWS $hold_files] failed message
    if {$failed} {
        error "repair round $round: $message"
    }

    # ROUTE
    # The router can stop on a pin without access point (DRT-1231) on a
    # net that the repair did not touch. The nets around the stop lose
    # their wires too, in this round's next attempt and in every later
    # round, and the route starts again from the repaired database.
    set repaired [llength [read_names $prefix.nets]]
    if {!$repaired && !$required} {
        return 0
    }
    if {!$repaired} {
        error "sign-off's modes miss what the repair does not mend, see $out/reports/8_eco_timing.txt"
    }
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
    return 1
}

switch $step {
drive {
    # DRIVE
    # The routed database is timed in every mode and corner. One that leaves
    # a hold miss, a slew or a capacitance over its limit gets a round: the
    # cells are repaired, the nets that changed are routed again and the
    # result is timed. One that meets those but misses setup gets a round
    # of flavour swaps. The stage fails after the last round.
    file delete -force $work
    file mkdir $work/lib
    set max_rounds 4
    set max_attempts 4
    set database $out/8_swap.odb
    set parasitics $out/8_route.spef
    lassign [time_views $database $parasitics $work/round0 $out/logs/8_eco_round0] clean setup_met lines
    puts "before repair, $database:"
    puts [join $lines \n]
    write_names $out/reports/8_eco_timing.txt $lines
    set views $work/round0
    # A level that bounds its clock spread gets a first round even when
    # clean, since only the cells step measures the spread.
    set balance [info exists routed_clock_spread]
    for {set round 1} {$round <= $max_rounds && (!($clean && $setup_met) || ($balance && $round == 1))} {incr round} {
        set prefix $work/round$round

        # SETUP
        # A level that meets hold, slew and capacitance but misses setup
        # gets a round of cells first, which takes a spare hold cell off the
        # paths within the setup target (see setup_target above). Where it
        # finds none, the cells of the worst paths take their SLVT twin as in
        # the timing ECO before this stage, which needs no new wire: the hold
        # repair's cells and new wires left the slow corner 0.04 ps short at
        # one register (run R88).
        if {$clean && ![repair_round $round $prefix $database $parasitics $views $max_attempts 0]} {
            if {$setup_met} break
            lassign [run_step swap $out/logs/8_eco_round${round}_swap.log \
                REPAIR_IN $database REPAIR_SPEF $parasitics REPAIR_OUT $prefix] failed message
            if {$failed} {
                error "repair round $round, swaps: $message"
            }
        } elseif {!$clean} {
            repair_round $round $prefix $database $parasitics $views $max_attempts
        }
        lassign [run_step extract $out/logs/8_eco_round${round}_extract.log REPAIR_OUT $prefix] failed message
        if {$failed} {
            error "repair round $round, extraction: $message"
        }
        set database $prefix.routed.odb
        set parasitics $prefix.spef

        # TIMING
        lassign [time_views $database $parasitics $prefix $out/logs/8_eco_round$round] clean setup_met lines
        set views $prefix
        puts "repair round $round, $database:"
        puts [join $lines \n]
        write_names $out/reports/8_eco_timing.txt $lines
        if {!($clean && $setup_met) && $round == $max_rounds} {
            error "hold, slew, capacitance or setup still missed after $max_rounds repair rounds"
        }
    }
    # A copy keeps the old date, which make would take for a stale stage.
    file copy -force $database $out/8_eco.odb
    file mtime $out/8_eco.odb [clock seconds]
}

swap {
    read_db $::env(REPAIR_IN)
    read_corner_libraries
    set ::clock_tree_built 1
    read_constraints $sdc_func
    read_corner_parasitics $::env(REPAIR_SPEF)
    set clock_cells [clock_network_cells]
    set clock_masters [count_masters $clock_cells]
    if {![swap_to_slvt 3.0 8 $clock_cells]} {
        error "setup is missed and no cell on the worst paths has an SLVT twin left"
    }
    report_corners
    if {[count_masters $clock_cells] ne $clock_masters} {
        error "the clock network's cells changed"
    }
    write_db $::env(REPAIR_OUT).routed.odb
}

cells {
    # REPAIR
    # The database's own routing is timed with the extracted parasitics at
    # the slow and the fast corner. Only hold under the floor, a slew or a
    # capacitance over its limit starts a repair; a level without one keeps
    # its database as it is.
    set slew_margin 10
    read_db $::env(REPAIR_IN)
    set block [ord::get_db_block]
    read_corner_libraries
    set ::clock_tree_built 1
    write_repair_constraints $::env(REPAIR_OUT).sdc
    read_constraints $::env(REPAIR_OUT).sdc
    read_corner_parasitics $::env(REPAIR_SPEF)
    set_dont_use $resize_dont_use

    # HOLD AS THE MODES READ IT
    # The session reads each port budget from a reference register chosen
    # for both corners, and the functional budgets of the scan and AXI
    # inputs, while sign-off's shift mode counts them from clk's registers.
    # Each endpoint that a mode and corner read under the floor, and lower
    # than this session does, gets the difference as hold uncertainty at
    # its register's clock pin, so that the repair aims at the worst view.
    # Taken down to the margin instead, the descriptor's key registers got
    # hold buffers that cost 33 ps of setup at the slow corner (run R88).
    set deficits [dict create]
    foreach file $::env(REPAIR_VIEWS) {
        if {![file exists $file]} {
            error "no hold endpoints of a view: $file"
        }
        foreach line [read_names $file] {
            lassign $line name view_slack
            if {$view_slack >= $hold_floor} continue
            set pin [find_named_pin $name]
            if {$pin eq "NULL"} {
                error "$file names pin $name, which is not found"
            }
            if {[$pin instance] eq "NULL" || [get_full_name [$pin instance]] eq ""} {
                puts "hold endpoint at a port, left to the margin: $name"
                continue
            }
            set deficit [expr {[get_property $pin slack_min] - $view_slack}]
            if {$deficit < 0.5} continue
            # The repair keeps the clock gates as they are and cannot buffer
            # their enables (RSZ-3009 at desc_valid's input buffer, which
            # feeds the first gate).
            set inst [$pin instance]
            if {[string match ICG* [get_name [$inst cell]]]} {
                puts "hold endpoint at a clock gate, left to the margin: $name"
                continue
            }
            set clock_pin ""
            foreach clock_name {CLK clk wclk rclk} {
                set found [sta::find_pin [get_full_name $inst]/$clock_name]
                if {$found ne "NULL"} {
                    set clock_pin [get_full_name $found]
                    break
                }
            }
            if {$clock_pin eq ""} {
                puts "hold endpoint without a register clock pin, left to the margin: $name"
                continue
            }
            if {![dict exists $deficits $clock_pin] || [lindex [dict get $deficits $clock_pin] 0] < $deficit} {
                dict set deficits $clock_pin [list $deficit $name [expr {$view_slack}]]
            }
        }
    }
    set base_uncertainty 10.0
    dict for {clock_pin item} $deficits {
        lassign $item deficit name view_slack
        set_clock_uncertainty -hold [expr {$base_uncertainty + $deficit}] [get_pins $clock_pin]
        set now [get_property [sta::find_pin $name] slack_min]
        if {abs($now - $view_slack) > 0.5} {
            error "hold uncertainty at $clock_pin left $name at $now ps, not the view's $view_slack ps"
        }
    }
    puts "[dict size $deficits] register clock pins take the modes' hold"
    report_corners
    report_check_types -max_slew -max_capacitance -violators -digits 1
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    puts [format "before repair: hold %.1f ps, %d slew and %d capacitance misses" $hold $slew $capacitance]
    set spare [dict create]
    foreach name [clock_network_cells] {
        dict set spare $name 1
    }
    set spare [spare_hold_cells $::env(REPAIR_VIEWS) $spare]
    puts "[dict size $spare] endpoints within the setup target give up a hold cell"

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

    # CLOCK BALANCE
    # A level may bound the spread of its own clock sinks once routed, with
    # its reason in the level's setup.
    set clock_pads {}
    if {[info exists routed_clock_spread]} {
        set clock_pads [plan_clock_pads clk $routed_clock_other_gates $routed_clock_spread \
            $routed_clock_pad_delay $setup_target]
    }
    if {$hold >= $hold_floor && !$slew && !$capacitance && ![dict size $spare] && ![llength $clock_pads]} {
        write_names $::env(REPAIR_OUT).nets {}
        puts "nothing to repair"
        exit
    }

    # USEFUL SKEW
    # A level may name clock gates that take one clock buffer more in front
    # of them once routed, each with its reason in the level's setup. A
    # gate that has its buffer from an earlier round keeps it.
    set skewed 0
    if {[info exists routed_useful_skew]} {
        foreach pattern $routed_useful_skew {
            foreach inst [get_cells $pattern] {
                set clock_pin [get_pins [get_full_name $inst]/CLK]
                set net [get_nets -of_objects $clock_pin]
                set driver [get_pins -of_objects $net -filter "direction == output"]
                if {[string match useful_skew* [get_full_name [$driver instance]]]} continue
                lassign [[sta::sta_to_db_inst $inst] getLocation] x y
                insert_buffer -buffer_cell $routed_useful_skew_buffer -net [get_full_name $net] \
                    -load_pins [list $clock_pin] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name useful_skew -net_name useful_skew_net
                incr skewed
            }
        }
    }
    puts "useful skew: $skewed clock buffers"

    # The clock network keeps its cells and nets.
    set clock_cells [clock_network_cells]
    set clock_masters [count_masters $clock_cells]
    set keep [dict create]
    foreach name $clock_cells {
        dict set keep $name 1
    }
    set clock_instances [lmap name $clock_cells {sta::find_instance $name}]
    set_dont_touch $clock_instances

    # SPARE HOLD CELLS OUT
    # Each listed endpoint gives up its hold cell; the views time the
    # result in the next round. A buffer removed during the incremental
    # global route stopped it on the joined net (GRT-0703, R102's second
    # start), so this comes before that route starts.
    dict for {name item} $spare {
        lassign $item cell setup_slack hold_slack
        remove_buffers [get_cells $cell]
        if {[sta::find_instance $cell] ne "NULL"} {
            error "hold cell $cell stayed after remove_buffers"
        }
        puts [format "hold cell %s out before %s: setup %.1f ps, hold %.1f ps in the views" \
            $cell $name $setup_slack $hold_slack]
    }

    # Setup is left to the flavour swaps: repair_timing -setup here expected
    # -30.8 ps from -41.5 on estimated wires, and gave -45.7 ps once routed
    # and extracted (run R28's database).
    source flow/$::env(LEVEL)/routing.tcl
    global_route -start_incremental -allow_congestion

    # CLOCK PADS
    # The incremental route takes only the nets that change after it
    # starts, so the pads go in here: a pad inserted before it and left in
    # place by legalization gets no wire. The hold repair then sees their
    # delay.
    if {[llength $clock_pads]} {
        unset_dont_touch $clock_instances
        set pads [lmap name [insert_clock_pads $clock_pads $routed_clock_pad] {sta::find_instance $name}]
        foreach pad $pads {
            dict set keep [get_full_name $pad] 1
        }
        lappend clock_instances {*}$pads
        set_dont_touch $clock_instances
    }

    # HOLD
    # The timer has the extracted wires of every net until a repair changes
    # it, and then estimates that net by wire load (EST-0027). Hold is
    # repaired first, while every endpoint is timed on extracted wires.
    set start [clock seconds]
    unset_dont_use $hold_delay_cells
    repair_timing -hold -hold_margin $hold_margin

    # HOLD LEFT BY THE REPAIR
    # repair_timing left the scan input of promotion_key[24], behind its
    # port's input buffer, at -10.0 ps (RSZ-0064, run R88). An endpoint
    # still under the floor takes delay cells right before its pin, at most
    # three, while its setup slack allows.
    set delay_cell HB4xp67_ASAP7_75t_R
    set delay_pads 0
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $hold_floor] {
        set pin [get_property $path endpoint]
        if {[$pin instance] eq "NULL" || [get_full_name [$pin instance]] eq ""} continue
        if {[string match ICG* [[[$pin instance] cell] name]]} continue
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        for {set count 0} {$count < 3} {incr count} {
            if {[get_property $pin slack_min] >= $hold_floor + 4.0 || [get_property $pin slack_max] < 200.0} {
                break
            }
            insert_buffer -buffer_cell $delay_cell -net [get_full_name [$pin net]] -load_pins [list $pin] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name hold_pad -net_name hold_pad_net
            incr delay_pads
        }
        puts [format "hold at %s: %.1f ps after %d delay cells" [get_full_name $pin] [get_property $pin slack_min] $count]
    }
    set_dont_use $hold_delay_cells
    puts "hold repair: [expr {[clock seconds] - $start}] s"

    # SLEW AND CAPACITANCE
    # repair_design judges each net that it looks at by wire load from then
    # on, so it found nothing on the INVx2 cells that drive 40 fF wires into
    # the rows at 330 ps, and hid a hold miss (run R37). Drivers of the pins
    # over the margin instead take a stronger cell of their family, timed
    # on the extracted wires.
    set start [clock seconds]
    set slew_left [upsize_drivers max_slew [expr {1.0 - $slew_margin / 100.0}] 4 $keep]
    if {[llength $slew_left]} {
        puts "within the slew margin, no stronger cell: [join $slew_left {, }]"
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

    # BUFFERS ON LONG NETS
    # Over the margin with the strongest driver, the wire is too long: the
    # scan enable's net reached three clones of a clock gate up to 220 um
    # away (441.7 ps), and a register's output drove two loads 90 um off
    # (340 ps, run R64). The loads beyond 60 um of the driver take a buffer
    # halfway to their centre, and so on from that buffer.
    # The clock gates' enables are among them, so this comes after the
    # clock network is free again; it changes no clock net.
    set long_net_buffer BUFx6f_ASAP7_75t_R
    set buffered 0
    set done [dict create]
    foreach item $slew_left {
        lassign $item name limit value
        set pin [find_named_pin $name]
        set net [$pin net]
        if {[dict exists $done [get_full_name $net]]} continue
        dict set done [get_full_name $net] 1
        incr buffered [buffer_long_net $net $long_net_buffer 60.0 4 $keep]
    }
    puts "buffers on long nets: $buffered"

    # NAMED REPEATERS
    # A level may name input pins of its hardened blocks whose nets take
    # buffers towards them in the same way, each with its reason in the
    # level's settings.
    set repeaters 0
    if {[info exists routed_repeaters]} {
        foreach pattern $routed_repeaters {
            set pins [get_pins -quiet $pattern]
            if {![llength $pins]} {
                error "no pin $pattern for a repeater"
            }
            foreach pin $pins {
                incr repeaters [buffer_long_net [$pin net] $long_net_buffer 60.0 4 $keep]
            }
        }
    }
    puts "named repeaters: $repeaters"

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

    # DETAILED ROUTE
    route_without_clock_rules $out/reports/8_eco_drc.rpt $::env(REPAIR_OUT).markers.odb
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
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "the annotation report was not read:\n$annotation"
    }
    puts "$unannotated drivers without parasitics"
    # A net named like an instance loses the inner nodes of its parasitics
    # (STA-1652), which left four drivers partly annotated (run R88).
    if {$partial} {
        error "$::env(REPAIR_SPEF) annotates $partial drivers only in part"
    }
    report_checks -path_delay min -format full_clock_expanded -digits 1
    report_check_types -max_slew -max_capacitance -violators -digits 1
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    # Hold endpoints up to what a hold cell's removal needs, and the
    # endpoints within the setup target.
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max [hold_list_limit]] {
        lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    write_names $::env(REPAIR_RESULT).hold $endpoints
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $setup_target] {
        lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    write_names $::env(REPAIR_RESULT).setup $endpoints
    write_names $::env(REPAIR_RESULT) [list $hold $setup [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
}

default {
    error "unknown repair step $step"
}
}
