# CLOCK TREE
# The tree is built with BUFx12 LVT buffers and balanced to the flops. The
# clock wires are estimated on M5 (see the session's parasitics).
set clock_buffer BUFx12_ASAP7_75t_L
set banks [instances_of fakeregfile_128x64]
set bank_clock_pins {rclk wclk}

# BANKS OFF THE CLOCK NET
# The tree builder would put the banks on a macro tree of their own, clocked
# ahead of the flops (DR-15). Their clock pins leave their net until the
# register tree stands.
set block [ord::get_db_block]
set bank_nets {}
foreach bank $banks {
    foreach pin $bank_clock_pins {
        set iterm [[$block findInst $bank] findITerm $pin]
        dict set bank_nets $bank [[$iterm getNet] getName]
        $iterm disconnect
    }
}

# The kit's dummy load cell has no layout.
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable -balance_levels \
    -dont_use_dummy_load

# BANKS ON THE REGISTER TREE
# Each bank's two clock pins (50 fF together, as much as a hundred flops)
# get a buffer of their own beside the pins. The banks' buffers share a
# trunk buffer, which hangs on the tree of the banks' own clock, through no
# clock gate, four levels above the nearest leaf buffer. The two buffers
# and their long wires then match the four levels that they replace,
# without loading the register tree's own branches.
proc tree_leaves {net_name buffer} {
    set leaves {}
    set nets [list [[ord::get_db_block] findNet $net_name]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq $buffer} {
                lappend nets [[$inst findITerm Y] getNet]
                lappend leaves $inst
            }
        }
    }
    set found {}
    foreach inst $leaves {
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                lappend found $inst
                break
            }
        }
    }
    if {![llength $found]} {
        error "no leaf buffer under $net_name drives a flop"
    }
    return $found
}

# The net that the tree buffer a number of levels above a net reads.
proc net_above {net levels buffer} {
    for {set level 0} {$level < $levels} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $buffer} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

set feeds {}
foreach bank $banks {
    set leaves [tree_leaves [dict get $bank_nets $bank] $clock_buffer]
    set inst [$block findInst $bank]
    lassign [[$inst findITerm rclk] getAvgXY] found pin_x pin_y
    set nearest ""
    set best_distance 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best_distance} {
            set nearest $leaf
            set best_distance $distance
        }
    }
    set feed [net_above [[$nearest findITerm A] getNet] 3 $clock_buffer]
    set loads {}
    foreach pin $bank_clock_pins {
        [$inst findITerm $pin] connect $feed
        lappend loads [sta::find_pin $bank/$pin]
    }
    # Macro pins face the channel, so the buffer goes into the row beside it.
    set side [expr {[$inst getOrient] eq "MY" ? 2.0 : -2.0}]
    set location [list [expr {[ord::dbu_to_microns $pin_x] + $side}] [ord::dbu_to_microns $pin_y]]
    insert_buffer -buffer_cell $clock_buffer -net [$feed getName] -load_pins $loads -location $location \
        -buffer_name bank_clock_buffer -net_name bank_clock
    dict lappend feeds [$feed getName] $location
}

# TRUNKS
# One for each net that bank buffers hang on, at their centre.
dict for {feed locations} $feeds {
    set loads {}
    foreach iterm [[$block findNet $feed] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match bank_clock_buffer* [$inst getName]]} {
            lappend loads [sta::find_pin [$inst getName]/A]
        }
    }
    set x 0.0
    set y 0.0
    foreach location $locations {
        set x [expr {$x + [lindex $location 0] / [llength $locations]}]
        set y [expr {$y + [lindex $location 1] / [llength $locations]}]
    }
    insert_buffer -buffer_cell $clock_buffer -net $feed -load_pins $loads -location [list $x $y] \
        -buffer_name bank_clock_trunk_buffer -net_name bank_clock_trunk
}
