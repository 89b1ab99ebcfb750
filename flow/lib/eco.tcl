# Cells of the clock network: every cell whose output the timer counts as a
# clock pin, found by walking the clock nets from each clock's sources
# through buffers, inverters and clock gates down to the sinks, whose
# clock pins end the walk. Returns the cells' names.
proc clock_network_cells {} {
    set block [ord::get_db_block]
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set name [get_full_name $source]
            set port [$block findBTerm $name]
            if {$port ne "NULL"} {
                lappend nets [$port getNet]
            } else {
                set iterm [$block findITerm $name]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
    }
    set cells [dict create]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $cells $name]} continue
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set pin [sta::find_pin $name/[[$output getMTerm] getName]]
                if {$pin ne "NULL" && [sta::is_clock $pin]} {
                    dict set cells $name 1
                    lappend nets [$output getNet]
                }
            }
        }
    }
    if {![dict size $cells]} {
        error "no cell found on the clock network"
    }
    return [dict keys $cells]
}

# Cells of the clock network by master, for the log.
proc count_masters {names} {
    set block [ord::get_db_block]
    set counts [dict create]
    foreach name $names {
        dict incr counts [[[$block findInst $name] getMaster] getName]
    }
    set lines {}
    foreach master [lsort [dict keys $counts]] {
        lappend lines "$master [dict get $counts $master]"
    }
    return $lines
}

# The SLVT twin of a master, or nothing where the kit has none.
proc slvt_twin {name} {
    if {[regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin]} {
        if {[get_lib_cells -quiet */$twin] ne ""} {
            return $twin
        }
    }
    return ""
}

# Cells on the worst setup paths take their SLVT twin, which shares their
# layout, round by round until no endpoint lies within the margin. The
# named cells to keep (the clock network) are left alone. Returns the
# number of swaps.
proc swap_to_slvt {setup_margin max_rounds keep_names} {
    set keep [dict create]
    foreach name $keep_names {
        dict set keep $name 1
    }
    set swapped 0
    for {set round 1} {$round <= $max_rounds} {incr round} {
        set ends [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200 -sort_by_slack]
        if {![llength $ends]} break
        set changed 0
        foreach path_end $ends {
            foreach pin [[$path_end path] pins] {
                set cell [$pin instance]
                if {$cell eq "NULL"} continue
                set inst [sta::sta_to_db_inst $cell]
                if {$inst eq "NULL" || [dict exists $keep [$inst getName]]} continue
                set twin [slvt_twin [get_property $cell ref_name]]
                if {$twin eq ""} continue
                replace_cell [get_full_name $cell] [lindex [get_lib_cells */$twin] 0]
                incr changed
            }
        }
        puts "eco round $round: [llength $ends] endpoints within $setup_margin ps, $changed cells to SLVT"
        incr swapped $changed
        if {!$changed} break
    }
    puts "eco: $swapped cells swapped to SLVT"
    return $swapped
}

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

proc destroy_wire {net} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# A pin by the name that a report gives. A register's name keeps its
# brackets escaped, a bus pin's not. NULL when neither is found.
proc find_named_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        set pin [sta::find_pin [string map {[ \\[ ] \\]} $name]]
    }
    return $pin
}

# Detailed route with the clock nets' non-default rules (double spacing)
# set aside. Read back from a routed database, the rules are held against
# the clock nets' own wires beside the M1 and M2 rails, which no pass can
# move: 284 markers on M1 and about 450 on M2 on clock nets that a repair
# had not touched (run R28's database), 497 on M1 and 847 on M2 in the
# top's ECO (run HE2). The rules are given back after the route, so a
# clock net routed again has single spacing. Violations left stop the
# session, with the markers written to a database.
proc route_without_clock_rules {drc_report markers} {
    set clock_rules {}
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            lappend clock_rules $net $rule
            $net setNonDefaultRule NULL
        }
    }
    puts "[expr {[llength $clock_rules] / 2}] nets route without their non-default rule"

    detailed_route -output_drc $drc_report -verbose 1
    set violations [drt::detailed_route_num_drvs]
    puts "routing violations $violations"
    foreach {net rule} $clock_rules {
        $net setNonDefaultRule $rule
    }
    if {$violations} {
        write_db $markers
        error "$violations routing violations remain, see $drc_report"
    }
}

# One line of names, written and read back between sessions.
proc write_names {file names} {
    set channel [open $file w]
    puts $channel [join $names \n]
    close $channel
}

proc read_names {file} {
    if {![file exists $file]} {
        return {}
    }
    set channel [open $file]
    set names [split [string trim [read $channel]] \n]
    close $channel
    return [lsearch -all -inline -not $names {}]
}

# The stronger cells of a cell's family in its own flavour, weakest first,
# without the cells that the flow bars.
proc stronger_cells {master} {
    if {![regexp {^([A-Z0-9]+)x(\d+)f?_ASAP7_75t_(L|R|SL)$} $master -> base drive vt]} {
        return {}
    }
    set found {}
    foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$vt] {
        set name [get_name $cell]
        if {![regexp "^${base}x(\\d+)f?_ASAP7_75t_$vt\$" $name -> other]} continue
        if {$other <= $drive} continue
        set barred 0
        foreach pattern $::dont_use {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {!$barred} {
            lappend found [list $name $other]
        }
    }
    return [lmap pair [lsort -integer -index 1 $found] {lindex $pair 0}]
}

# Pins over a fraction of their slew or capacitance limit (check max_slew
# or max_capacitance), from the timer's report, each as pin, limit and
# value. A fraction below 1 holds every pin to that part of the worst
# pin's limit, which suits slew, where the kit's cells share one limit;
# capacitance limits differ from cell to cell. Every line of the report
# must be read.
proc limit_violators {check fraction} {
    set command [dict get {max_slew set_max_transition max_capacitance set_max_capacitance} $check]
    if {$fraction < 1.0} {
        set limit [sta::${check}_check_limit]
        $command [expr {$fraction * $limit}] [current_design]
    }
    sta::redirect_string_begin
    report_check_types -$check -violators -digits 1
    set report [sta::redirect_string_end]
    if {$fraction < 1.0} {
        $command 1e6 [current_design]
    }
    set found {}
    set heading [string map {_ " "} $check]
    foreach line [split $report \n] {
        set line [string trim $line]
        if {$line eq "" || $line eq $heading || [string match Pin* $line] || [string match ---* $line]} continue
        if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-?[\d.]+ \(VIOLATED\)$} $line -> pin limit value]} {
            error "$check report line not read: $line"
        }
        lappend found [list $pin $limit $value]
    }
    return $found
}

# Drivers of the pins over a fraction of their limit take the next stronger
# cell of their family, a round at a time, timed on the wires as they are.
# Pins of macros and hardened blocks have no limit of their own and are
# left out. Returns the pins still over the fraction.
proc upsize_drivers {check fraction rounds keep} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set drivers [dict create]
        set left {}
        foreach item [limit_violators $check $fraction] {
            lassign $item name limit value
            set pin [find_named_pin $name]
            if {$pin eq "NULL"} {
                error "$check report names pin $name, which is not found"
            }
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
                continue
            }
            if {$inst eq "NULL" || [sta::pin_direction $pin] ne "output"} {
                set pin [get_pins -quiet -of_objects [$pin net] -filter "direction == output"]
                if {[llength $pin] != 1} {
                    lappend left $item
                    continue
                }
                set inst [sta::sta_to_db_inst [$pin instance]]
            }
            set master [[$inst getMaster] getName]
            set stronger [stronger_cells $master]
            if {[dict exists $keep [$inst getName]] || ![llength $stronger]} {
                lappend left $item
                continue
            }
            dict set drivers [get_full_name [$pin instance]] [lindex $stronger 0]
        }
        if {![dict size $drivers]} {
            return $left
        }
        dict for {name master} $drivers {
            replace_cell $name [lindex [get_lib_cells */$master] 0]
        }
        puts "$check round $round: [dict size $drivers] drivers upsized, [llength $left] pins left"
    }
    return [limit_violators $check $fraction]
}

# Liberty of one corner for timing a mode. The clock gate's clock arcs hold
# a condition on the enable and the test enable, and with either held at 1
# the timer passes no rising edge through the gate, which leaves the
# registers behind it untimed in shift. Run-time copies of the sequential
# views drop that condition.
proc mode_libraries {corner folder} {
    file mkdir $folder
    set libs {}
    foreach lib [cell_libs $corner] {
        if {[string match *_SEQ_* [file tail $lib]]} {
            set copy $folder/[file tail $lib]
            set channel [open $lib]
            set text [read $channel]
            close $channel
            set condition {when : "(ENA) + (!ENA * SE)";}
            if {![string match *$condition* $text]} {
                error "$lib: no clock gate condition '$condition'"
            }
            set channel [open $copy w]
            puts -nonewline $channel [string map [list $condition ""] $text]
            close $channel
            set lib $copy
        }
        lappend libs $lib
    }
    foreach master $::macro_masters {
        lappend libs [macro_lib $master $corner]
    }
    return $libs
}
