# The timer's pins of a net's loads, optionally only those of cells whose
# master matches a pattern.
proc load_pins {net {master_pattern *}} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match $master_pattern [[$inst getMaster] getName]]} continue
        lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    }
    return $pins
}

# The sinks under a clock net, through the tree's buffers: each sink as
# its instance and pin name.
proc tree_sinks {net buffer_pattern} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match $buffer_pattern [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $sinks
}

# Late rising arrival at a pin of the timer, in ps.
proc arrival {pin_name} {
    return [get_property [sta::find_pin $pin_name] arrival_max_rise]
}

proc mean_arrival {pin_names} {
    set sum 0.0
    foreach name $pin_names {
        set sum [expr {$sum + [arrival $name]}]
    }
    return [expr {$sum / [llength $pin_names]}]
}

# Minimum and maximum clock insertion of a hardened block's clock pin, from
# its Liberty view's clock tree arcs (rising).
proc block_clock_latency {lib_file pin} {
    set handle [open $lib_file]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "no pin $pin in $lib_file"
    }
    set end [string first "pin(" $text [expr {$start + 1}]]
    set body [string range $text $start $end]
    set latency {}
    foreach kind {min max} {
        set arc [string first "timing_type : ${kind}_clock_tree_path;" $body]
        if {$arc < 0 || ![regexp {cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} [string range $body $arc end] found value]} {
            error "no ${kind}_clock_tree_path on $pin in $lib_file"
        }
        lappend latency $value
    }
    return $latency
}

# A chain of buffers in front of some loads of a net, the first at a
# location and each further one beside it. Returns the net that the loads
# are on afterwards.
proc pad_loads {net_name loads count buffer location name} {
    for {set index 0} {$index < $count} {incr index} {
        estimate_parasitics -placement
        set new_net [insert_buffer -buffer_cell $buffer -net $net_name -load_pins $loads -location $location \
            -buffer_name ${name}_pad -net_name ${name}_pad_net]
        set net_name [get_full_name [get_nets -of_objects [lindex $loads 0]]]
    }
    return $net_name
}

# Centre of a list of the timer's pins, in microns.
proc pins_centre {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / [llength $pins]}]
        set y [expr {$y + $pin_y / [llength $pins]}]
    }
    return [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]]
}

# Buffers in front of one pin, beside it, until the mean arrival at some
# sinks behind it is within half a buffer's delay of a target. The first
# buffer's delay is taken as the given step until one has been measured.
# Returns the number of buffers and the last measured step.
proc pad_to_target {sinks pin target buffer name step} {
    set count 0
    estimate_parasitics -placement
    set now [mean_arrival $sinks]
    set location [pins_centre [list $pin]]
    while {$target - $now > $step / 2.0 && $count < 12} {
        set net [get_full_name [get_nets -of_objects $pin]]
        insert_buffer -buffer_cell $buffer -net $net -load_pins [list $pin] -location $location \
            -buffer_name ${name}_pad -net_name ${name}_pad_net
        estimate_parasitics -placement
        set before $now
        set now [mean_arrival $sinks]
        set step [expr {max($now - $before, 1.0)}]
        incr count
    }
    return [list $count $step]
}

# As many buffers in front of one pin as a buffer's delay divides into the
# time from an arrival to a target, rounded, without timing each. Returns
# the number of buffers.
proc pad_by_step {pin now target step buffer name} {
    set count [expr {int(round(($target - $now) / $step))}]
    set location [pins_centre [list $pin]]
    for {set index 0} {$index < $count} {incr index} {
        set net [get_full_name [get_nets -of_objects $pin]]
        insert_buffer -buffer_cell $buffer -net $net -load_pins [list $pin] -location $location \
            -buffer_name ${name}_pad -net_name ${name}_pad_net
    }
    return [expr {max($count, 0)}]
}

# The pad that drives a pin is tried in each of some masters, and the one
# that brings the mean arrival at some sinks nearest to a target is kept.
# A pin without a pad in front of it is left. Returns the master kept.
proc tune_last_pad {sinks pin target masters} {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match *_pad* [[$driver getInst] getName]]} {
        return ""
    }
    set inst [[$driver getInst] getName]
    set best ""
    set best_error 1e9
    foreach master $masters {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
        estimate_parasitics -placement
        set error [expr {abs([mean_arrival $sinks] - $target)}]
        if {$error < $best_error} {
            set best $master
            set best_error $error
        }
    }
    replace_cell $inst [lindex [get_lib_cells */$best] 0]
    estimate_parasitics -placement
    return $best
}

# The clock input of a gate, or of a buffer of a tree.
proc clock_input {inst_name} {
    if {[[[ord::get_db_block] findInst $inst_name] findITerm CLK] ne "NULL"} {
        return CLK
    }
    return A
}

# The change in the mean arrival behind a pad when the pad takes each of
# some masters, the median over a few pads in front of gates, in ps. Only
# a pad that another pad drives is sampled, since a pad on a shared net
# also moves its neighbours. Every pad goes back to its own master.
proc pad_master_deltas {gate_sinks masters count} {
    set block [ord::get_db_block]
    set samples {}
    dict for {gate sinks} $gate_sinks {
        set driver [[[$block findInst $gate] findITerm [clock_input $gate]] getNet]
        set driver [$driver getFirstOutput]
        if {$driver eq "NULL" || ![string match *_pad* [[$driver getInst] getName]]} continue
        set above [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        if {$above ne "NULL" && [string match *_pad* [[$above getInst] getName]]} {
            lappend samples [list [[$driver getInst] getName] $sinks]
        }
        if {[llength $samples] >= $count} break
    }
    set changes {}
    foreach sample $samples {
        lassign $sample inst sinks
        set own [[[$block findInst $inst] getMaster] getName]
        estimate_parasitics -placement
        set before [mean_arrival $sinks]
        foreach master $masters {
            replace_cell $inst [lindex [get_lib_cells */$master] 0]
            estimate_parasitics -placement
            dict lappend changes $master [expr {[mean_arrival $sinks] - $before}]
        }
        replace_cell $inst [lindex [get_lib_cells */$own] 0]
    }
    estimate_parasitics -placement
    set deltas {}
    dict for {master values} $changes {
        set values [lsort -real $values]
        dict set deltas $master [lindex $values [expr {[llength $values] / 2}]]
    }
    return $deltas
}

# Each gate, or buffer of a register tree, gets the pads and pad masters
# whose measured changes in delay bring its registers' mean arrival
# nearest to a target: its own pads, one more or one fewer, each pad but
# the first taking in turn the master that leaves the least error. The
# first pad stays the buffer's master, since it loads a net that other
# gates share: changing every pad's master moved whole feeds, and two
# passes left the gates 29 ps apart (run HC15). Every mean is read before
# the first change. Returns the numbers of pads added, removed and given
# another master.
proc fit_gate_pads {gate_sinks target step deltas buffer name} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set plans {}
    dict for {gate sinks} $gate_sinks {
        set pads 0
        set need [expr {$target - [mean_arrival $sinks]}]
        set pin [[$block findInst $gate] findITerm [clock_input $gate]]
        while {1} {
            set driver [[$pin getNet] getFirstOutput]
            if {$driver eq "NULL" || ![string match ${name}_pad* [[$driver getInst] getName]]} break
            incr pads
            set master [[[$driver getInst] getMaster] getName]
            if {[dict exists $deltas $master]} {
                set need [expr {$need + [dict get $deltas $master]}]
            }
            set pin [[$driver getInst] findITerm A]
        }
        set best_error 1e9
        foreach count [list $pads [expr {$pads + 1}] [expr {$pads - 1}]] {
            if {$count < 0} continue
            set rest [expr {$need - ($count - $pads) * $step}]
            set masters {}
            for {set index 1} {$index < $count} {incr index} {
                set choice ""
                set choice_error 1e9
                dict for {master delta} $deltas {
                    if {abs($rest - $delta) < $choice_error} {
                        set choice $master
                        set choice_error [expr {abs($rest - $delta)}]
                    }
                }
                if {$choice eq ""} break
                lappend masters $choice
                set rest [expr {$rest - [dict get $deltas $choice]}]
            }
            if {$count > 0} {
                lappend masters $buffer
            }
            if {abs($rest) < $best_error - 0.5} {
                set best_error [expr {abs($rest)}]
                set best [list $count $masters]
            }
        }
        lappend plans [list $gate $pads {*}$best]
    }

    set added 0
    set removed 0
    set changed 0
    foreach plan $plans {
        lassign $plan gate pads count masters
        set clock_iterm [[$block findInst $gate] findITerm [clock_input $gate]]
        if {$count < $pads} {
            set pad_net [$clock_iterm getNet]
            set pad [[$pad_net getFirstOutput] getInst]
            set above [[$pad findITerm A] getNet]
            $clock_iterm disconnect
            $clock_iterm connect $above
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $pad_net
            incr removed
        }
    }
    estimate_parasitics -placement
    foreach plan $plans {
        lassign $plan gate pads count masters
        if {$count > $pads} {
            incr added [pad_by_step [sta::find_pin $gate/[clock_input $gate]] 0.0 $step $step $buffer $name]
        }
    }
    foreach plan $plans {
        lassign $plan gate pads count masters
        set pin [[$block findInst $gate] findITerm [clock_input $gate]]
        foreach master $masters {
            set pad [[[$pin getNet] getFirstOutput] getInst]
            if {[[$pad getMaster] getName] ne $master} {
                replace_cell [$pad getName] [lindex [get_lib_cells */$master] 0]
                incr changed
            }
            set pin [$pad findITerm A]
        }
    }
    estimate_parasitics -placement
    return [list $added $removed $changed]
}

# Gates whose registers' mean arrival is more than half a step from a
# target get pads added in front of their clock pin, or lose pads that an
# earlier pass put there, by the rounded number of steps. Returns the
# numbers of pads added and removed.
proc trim_gate_pads {gate_sinks target step buffer name} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set counts {}
    dict for {gate sinks} $gate_sinks {
        dict set counts $gate [expr {int(round(($target - [mean_arrival $sinks]) / $step))}]
    }

    # Removals first, since the resizer inserts only on fresh estimates
    set removed 0
    dict for {gate count} $counts {
        set clock_iterm [[$block findInst $gate] findITerm [clock_input $gate]]
        while {$count < 0} {
            set pad_net [$clock_iterm getNet]
            set pad [$pad_net getFirstOutput]
            if {$pad eq "NULL" || ![string match ${name}_pad* [[$pad getInst] getName]]} break
            set pad [$pad getInst]
            set above [[$pad findITerm A] getNet]
            $clock_iterm disconnect
            $clock_iterm connect $above
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $pad_net
            incr removed
            incr count
        }
    }
    estimate_parasitics -placement
    set added 0
    dict for {gate count} $counts {
        if {$count > 0} {
            incr added [pad_by_step [sta::find_pin $gate/[clock_input $gate]] 0.0 [expr {$count * $step}] $step $buffer $name]
        }
    }
    estimate_parasitics -placement
    return [list $added $removed]
}

# Each macro's detached clock pins get a buffer beside them, on the net
# that feeds the leaf buffer nearest to them under the net that they came
# from, or on that net itself where it has no buffer. Every buffer under
# that net counts as part of the tree.
proc hang_on_leaves {detached buffer name} {
    set block [ord::get_db_block]
    dict for {inst_name pins} $detached {
        set inst [$block findInst $inst_name]
        set first_pin [lindex [dict keys $pins] 0]
        set iterm [$inst findITerm $first_pin]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set feed [$block findNet [dict get $pins $first_pin]]
        set nets [list $feed]
        set best_distance -1
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set leaf [$load getInst]
                if {![string match BUF* [[$leaf getMaster] getName]]} continue
                set output [[$leaf findITerm Y] getNet]
                lappend nets $output
                set drives_register 0
                foreach sink [$output getITerms] {
                    if {[$sink isInputSignal] && [string match SDF* [[[$sink getInst] getMaster] getName]]} {
                        set drives_register 1
                    }
                }
                if {!$drives_register} continue
                lassign [$leaf getLocation] x y
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set feed $net
                    set best_distance $distance
                }
            }
        }
        set loads {}
        foreach pin [dict keys $pins] {
            [$inst findITerm $pin] connect $feed
            lappend loads [sta::find_pin $inst_name/$pin]
        }
        estimate_parasitics -placement
        insert_buffer -buffer_cell $buffer -net [$feed getName] -load_pins $loads -location [beside_pin $inst $iterm] \
            -buffer_name ${name}_buffer -net_name $name
    }
}

# Clock gates whose registers lie further apart along x than a span get a
# clone for each further group of them within that span, at the group's
# centre, with the same clock, enable and test enable. The gate keeps the
# group nearest to it and moves to that group's centre. The gates named in
# keep are left whole. Returns the numbers of clones and of gates moved.
proc clone_far_gates {master_pattern span keep} {
    set block [ord::get_db_block]
    set limit [ord::microns_to_dbu $span]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match $master_pattern [[$inst getMaster] getName]] && [$inst getName] ni $keep} {
            lappend gates $inst
        }
    }
    set clones 0
    set moved 0
    foreach gate $gates {
        set output [[$gate findITerm GCLK] getNet]
        if {$output eq "NULL"} continue
        set sinks {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend sinks [list $x $y $iterm]
            }
        }
        set groups {}
        set group {}
        foreach sink [lsort -integer -index 0 $sinks] {
            if {[llength $group] && [lindex $sink 0] - $start > $limit} {
                lappend groups $group
                set group {}
            }
            if {![llength $group]} {
                set start [lindex $sink 0]
            }
            lappend group $sink
        }
        lappend groups $group

        # A gate with one group moves beside it when it sits further away
        # than the span: one placed at 287 um, 68 um from its registers,
        # took the column east of theirs (R111's placement, run HC13).
        if {[llength $groups] < 2} {
            set x 0.0
            set y 0.0
            foreach sink $group {
                set x [expr {$x + [lindex $sink 0] / double([llength $group])}]
                set y [expr {$y + [lindex $sink 1] / double([llength $group])}]
            }
            lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y
            if {abs($x - $gate_x) + abs($y - $gate_y) > $limit} {
                $gate setLocation [expr {round($x)}] [expr {round($y)}]
                incr moved
            }
            continue
        }

        # Group centres
        lassign [$gate getLocation] gate_x gate_y
        set centres {}
        set kept 0
        set best -1
        foreach group $groups {
            set x 0.0
            set y 0.0
            foreach sink $group {
                set x [expr {$x + [lindex $sink 0] / double([llength $group])}]
                set y [expr {$y + [lindex $sink 1] / double([llength $group])}]
            }
            set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
            if {$best < 0 || $distance < $best} {
                set kept [llength $centres]
                set best $distance
            }
            lappend centres [list [expr {round($x)}] [expr {round($y)}]]
        }

        # Clones
        set index 0
        foreach group $groups centre $centres {
            incr index
            if {$index - 1 == $kept} {
                $gate setLocation {*}$centre
                continue
            }
            set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
            set net [odb::dbNet_create $block "[$output getName]_clone$index"]
            $net setSigType CLOCK
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$clone findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $net
            }
            $clone setLocation {*}$centre
            $clone setPlacementStatus PLACED
            incr clones
        }
    }
    return [list $clones $moved]
}

# The timer's pins in groups along x, each within a span and of at most a
# number of pins, in order of x.
proc groups_along_x {pins span most} {
    set placed {}
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend placed [list [ord::dbu_to_microns $x] $pin]
    }
    set groups {}
    set group {}
    foreach entry [lsort -real -index 0 $placed] {
        lassign $entry x pin
        if {[llength $group] && ($x - $start > $span || [llength $group] >= $most)} {
            lappend groups $group
            set group {}
        }
        if {![llength $group]} {
            set start $x
        }
        lappend group $pin
    }
    if {[llength $group]} {
        lappend groups $group
    }
    return $groups
}
