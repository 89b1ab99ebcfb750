foreach file {kit session checks report corners scan eco} {
    source flow/lib/$file.tcl
}
source flow/$::env(LEVEL)/setup.tcl
source flow/eco/views.tcl
source flow/eco/logic.tcl
set out $::env(OUT)
set tag $::env(TAG)

# Where the new cells go, if not beside their nets
set eco_anchor ""
# The signal layers of the nets that the ECO routes again, if not the
# level's own range
set eco_signal_layers ""
# Share of the slew limit that a pin of the patch may take on estimated
# wires, and the buffer for a long new net whose driver has no stronger
# cell (none if empty)
set eco_slew_share 0.9
set eco_slew_buffer ""
if {[info exists ::env(SETTINGS)] && $::env(SETTINGS) ne ""} {
    source $::env(SETTINGS)
}

open_routed_stage $::env(START)

# CHANGED LOGIC
# Both netlists are simulated on 16,384 random patterns, with each register,
# macro output and input port a shared random variable.
source $::env(LOGIC)
set db_logic [eco_read_logic]
set masters {}
foreach logic [list $eco_new_logic $db_logic] {
    dict for {name cell} [lindex $logic 0] {
        dict set masters [lindex $cell 0] 1
    }
}
set functions [eco_cell_functions [dict keys $masters]]
expr {srand(1)}
set eco_patterns 16384
set eco_ones [expr {(1 << $eco_patterns) - 1}]
puts "eco: [eco_simulate {*}$eco_new_logic $functions new_values] logic cells simulated in the new netlist"
puts "eco: [eco_simulate {*}$db_logic $functions db_values] logic cells simulated in the database"

# The global router records what the edits below change.
if {![info exists ::env(PLAN_ONLY)]} {
    source flow/$::env(LEVEL)/routing.tcl
    if {$eco_signal_layers ne ""} {
        set_routing_layers -signal $eco_signal_layers -clock M4-M7
        puts "eco: nets routed again on $eco_signal_layers"
    }
    global_route -start_incremental
}

# Named nets first, round by round, the database simulated again each
# time as rewired.
set eco_touched {}
set rewired {}
for {set round 1} {$round <= 24} {incr round} {
    set created [eco_rewire $eco_new_logic $db_logic $functions new_values db_values ${tag}_$round $scan_enable]
    if {![llength $created] && !$eco_loads_moved} break
    lappend rewired {*}$created
    set db_logic [eco_read_logic]
    puts "eco: round $round, [llength $created] cells rebuild named nets; [eco_simulate {*}$db_logic $functions db_values] logic cells simulated again"
}

set plan [eco_plan $eco_new_logic $db_logic $functions new_values db_values]
foreach root [dict get $plan roots] {
    puts "eco: changed input [lindex $root 0]/[lindex $root 1]"
}
foreach root [dict get $plan ports] {
    puts "eco: changed output [lindex $root 0]"
}
puts "eco: [llength [dict get $plan roots]] changed inputs, [llength [dict get $plan ports]] changed outputs,\
    [dict size [dict get $plan cuts]] new registers, [llength [dict get $plan removed]] registers gone,\
    [llength [dict get $plan copied]] cells copied, [llength [dict get $plan inverted]] inverters"
set kinds {}
foreach entry [dict get $plan copied] {
    dict incr kinds [lindex $entry 1]
}
puts "eco: copied cells by master: $kinds"

# A plan alone (PLAN_ONLY set) ends here, before any edit is kept.
puts "eco: [expr {[llength $rewired] + [llength [dict get $plan copied]] + [llength [dict get $plan inverted]] + [dict size [dict get $plan cuts]]}] cells to add"
if {[info exists ::env(PLAN_ONLY)]} {
    exit
}

# PATCH
set created [concat $rewired [eco_apply $plan $tag $scan_enable]]
set swept [eco_sweep $functions]
puts "eco: [llength $created] cells added, $swept cells swept"

# PLACEMENT, CLOCK AND SCAN
set fill_taken [eco_place $created $eco_anchor]
eco_clock [lindex $eco_new_logic 0]
eco_check_clock_leaves [dict keys $::eco_new_flops]
eco_scan

# HOLD OF THE NEW PATHS
# Bit 2 of the length plus 20 is the inverse of bit 2, so ECO (a) left
# length_s5[2] reading length_s4[2]'s output with no gate between, and
# sign-off read -4.9 ps of hold there at FF in both modes and -0.5 ps at
# the scan input of the new length_s5[14] (run HE4). The finish stage
# only swaps flavours. Before the route, on wires estimated from
# placement, an endpoint whose hold path runs through a cell, net or
# changed input of the patch and reads under the floor, with the
# estimate's error, takes delay cells right before its pin. The weakest
# delay cell that brings it over the floor and margin is kept, and a
# second or third only where the strongest is short, while its setup
# slack allows.
# The session times the functional mode at SS and FF. HE4's sign-off
# read the same -4.9 ps at FF as the flow's session, in both modes; the
# margin covers the estimate of the new wires, TT and the shift mode.
# The estimate read -3.3 ps at length_s5[2], where sign-off read the
# routed -4.9 ps (trial of run HE6).
set hold_floor 2.0
set estimate_error 2.0
set hold_margin 8.0
set setup_guard 200.0
set cell_limit 150
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
estimate_parasitics -placement

set eco_cells [dict create]
foreach inst $created {
    dict set eco_cells [$inst getName] 1
}
set eco_roots [dict create]
foreach root [dict get $plan roots] {
    dict set eco_roots [lindex $root 0]/[lindex $root 1] 1
}
set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max [expr {$hold_floor + $estimate_error}]] {
    set pin [get_property $path endpoint]
    if {[$pin instance] eq "NULL" || [get_full_name [$pin instance]] eq ""} continue
    if {[string match ICG* [get_name [[$pin instance] cell]]]} continue
    set ours 0
    foreach path_pin [[$path path] pins] {
        if {[sta::is_clock $path_pin]} continue
        set iterm [sta::sta_to_db_pin $path_pin]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        set inst_name [[$iterm getInst] getName]
        if {[dict exists $eco_cells $inst_name] || [dict exists $eco_roots $inst_name/[[$iterm getMTerm] getName]]
            || ($net ne "NULL" && [dict exists $eco_touched [$net getName]])} {
            set ours 1
            break
        }
    }
    if {$ours} {
        lappend ends $pin
    }
}

# The paths are read before any edit, which invalidates them.
set pads {}
foreach pin $ends {
    set before [get_property $pin slack_min]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set added {}
    while {[llength $added] < 3 && [get_property $pin slack_min] < $hold_floor + $hold_margin
        && [get_property $pin slack_max] >= $setup_guard} {
        if {[llength $created] + [llength $pads] >= $cell_limit} {
            error "a delay cell at [get_full_name $pin] would take the ECO over $cell_limit cells"
        }
        set new [insert_buffer -buffer_cell [lindex $delay_cells 0] -net [get_full_name [$pin net]] -load_pins [list $pin] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${tag}_hold_pad \
            -net_name ${tag}_hold_pad_net]
        foreach delay_cell [lrange $delay_cells 1 end] {
            if {[get_property $pin slack_min] >= $hold_floor + $hold_margin} break
            replace_cell [get_full_name $new] [lindex [get_lib_cells */$delay_cell] 0]
        }
        lappend pads [sta::sta_to_db_inst $new]
        lappend added [get_name [$new cell]]
    }
    puts [format "eco: hold at %s %.1f ps, %.1f ps after delay cells %s, setup %.1f ps" [get_full_name $pin] \
        $before [get_property $pin slack_min] [join [concat $added] {, }] \
        [get_property $pin slack_max]]
}

# The delay cells are placed beside their nets like the patch's cells.
if {[llength $pads]} {
    incr fill_taken [eco_place $pads ""]
    lappend created {*}$pads
    estimate_parasitics -placement
}
foreach pin $ends {
    puts [format "eco: hold at %s %.1f ps once placed" [get_full_name $pin] [get_property $pin slack_min]]
}

# SLEW OF THE NEW NETS
# HE4 read 347.5 ps at length_s5[14]/D at SS (limit 320 ps), on the wire
# of a register placed 70 um from its logic. A pin of a net that the patch
# made or touched, over 90% of the limit on estimated wires, has its
# driver take the next stronger cell of its family when the patch added
# that driver; the database's own cells keep their size. The stronger
# cells are placed again.
foreach inst $pads {
    dict set eco_cells [$inst getName] 1
}
set upsized [dict create]
set slew_left {}
for {set round 1} {$round <= 4} {incr round} {
    set drivers [dict create]
    set slew_left {}
    foreach item [limit_violators max_slew $eco_slew_share] {
        lassign $item name limit value
        set pin [find_named_pin $name]
        if {$pin eq "NULL" || [sta::is_clock $pin]} continue
        set net [$pin net]
        if {$net eq "NULL"} continue
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set iterm [sta::sta_to_db_pin $driver]
        if {$iterm eq "NULL"} continue
        set ours [dict exists $eco_touched [[$iterm getNet] getName]]
        foreach other [[$iterm getNet] getITerms] {
            if {[dict exists $eco_cells [[$other getInst] getName]]} {
                set ours 1
            }
        }
        if {!$ours} continue
        set inst [$iterm getInst]
        set stronger [stronger_cells [[$inst getMaster] getName]]
        if {![dict exists $eco_cells [$inst getName]] || ![llength $stronger]} {
            lappend slew_left $item
            continue
        }
        dict set drivers [$inst getName] [lindex $stronger 0]
    }
    if {![dict size $drivers]} break
    dict for {name master} $drivers {
        replace_cell $name [lindex [get_lib_cells */$master] 0]
        dict set upsized $name 1
    }
    puts "eco: slew round $round, [dict size $drivers] new cells upsized"
}
if {[dict size $upsized]} {
    set block [ord::get_db_block]
    incr fill_taken [eco_place [lmap name [dict keys $upsized] {$block findInst $name}] ""]
    estimate_parasitics -placement
}

# A slew buffer in front of loads of one net, halfway between the net's
# driver and the loads' centre.
proc slew_buffer {pins cell tag} {
    set net [[lindex $pins 0] net]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
    set load_x 0
    set load_y 0
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set load_x [expr {$load_x + $x / [llength $pins]}]
        set load_y [expr {$load_y + $y / [llength $pins]}]
    }
    set new [insert_buffer -buffer_cell $cell -net [get_full_name $net] -load_pins $pins \
        -location [list [ord::dbu_to_microns [expr {($driver_x + $load_x) / 2}]] [ord::dbu_to_microns [expr {($driver_y + $load_y) / 2}]]] \
        -buffer_name ${tag}_slew_buffer -net_name ${tag}_slew_net]
    return [sta::sta_to_db_inst $new]
}

# A pin still over, whose driver the patch added, takes a buffer in front
# of it, placed between the two (HE28: 442 ps at SS on a new net of 173 um
# whose driver, OA21x2, has no stronger cell). The driver's output pin is
# listed too and is left out, or its buffer drives against it (HE30).
set slew_buffers {}
if {$eco_slew_buffer ne ""} {
    set still_left {}
    set old_driver_loads [dict create]
    foreach item $slew_left {
        lassign $item name limit value
        set pin [find_named_pin $name]
        # A driver's own pin is mended by the buffer of its far load.
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set driver [get_pins -of_objects [$pin net] -filter "direction == output"]
        set driver_inst [sta::sta_to_db_inst [$driver instance]]
        if {![dict exists $eco_cells [$driver_inst getName]]} {
            if {[dict exists $eco_cells [get_name [$pin instance]]]} {
                dict lappend old_driver_loads [get_full_name [$pin net]] $pin
            } else {
                lappend still_left $item
            }
            continue
        }
        if {[llength $created] + [llength $slew_buffers] >= $cell_limit} {
            error "a buffer at $name would take the ECO over $cell_limit cells"
        }
        lappend slew_buffers [slew_buffer [list $pin] $eco_slew_buffer $tag]
    }

    # A database net that the patch stretched to a far new load takes one
    # buffer for the patch's loads over the limit, halfway to them, so that
    # its own loads see one pin more (HE45: eco_b_2, 125 um from the
    # inverter of _00936_, read 379 ps at SS, and the net's own loads up to
    # 324 ps on estimated wires).
    dict for {net_name pins} $old_driver_loads {
        if {[llength $created] + [llength $slew_buffers] >= $cell_limit} {
            error "a buffer on $net_name would take the ECO over $cell_limit cells"
        }
        lappend slew_buffers [slew_buffer $pins $eco_slew_buffer $tag]
        puts "eco: buffer on $net_name for [llength $pins] loads of the patch: [lmap pin $pins {get_full_name $pin}]"
    }
    set slew_left $still_left
    if {[llength $slew_buffers]} {
        incr fill_taken [eco_place $slew_buffers ""]
        lappend created {*}$slew_buffers
        estimate_parasitics -placement
        foreach inst $slew_buffers {
            dict set eco_cells [$inst getName] 1
        }
    }
    set over [dict create]
    foreach item [limit_violators max_slew $eco_slew_share] {
        dict set over [lindex $item 0] $item
    }
    set slew_left [lmap item $slew_left {
        if {![dict exists $over [lindex $item 0]]} continue
        dict get $over [lindex $item 0]
    }]
    foreach item [dict values $over] {
        set pin [find_named_pin [lindex $item 0]]
        if {$pin eq "NULL" || [$pin net] eq "NULL"} continue
        set driver [get_pins -quiet -of_objects [$pin net] -filter "direction == output"]
        if {[llength $driver] == 1 && [dict exists $eco_cells [get_name [$driver instance]]]} {
            puts "eco: slew over [expr {round(100 * $eco_slew_share)}]% of the limit after [llength $slew_buffers] buffers: $item"
        }
    }
}
foreach item $slew_left {
    puts "eco: slew over [expr {round(100 * $eco_slew_share)}]% of the limit on a net of the patch, no new driver to upsize: $item"
}
puts "eco: [llength $pads] delay cells, [llength $slew_buffers] slew buffers, [llength $created] cells added,\
    [expr {$cell_limit - [llength $created]}] left of the specification's $cell_limit"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# ROUTING
# Every net that gained or lost a pin is routed again, globally and then in
# detail; other wires stay.
set block [ord::get_db_block]
set rerouted 0
foreach inst $created {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set eco_touched [$net getName] 1
        }
    }
}

# Stubs that the base's route left over pins are routed again. The pin is
# connected anew, which marks the net for the incremental global route.
foreach stub [pin_stub_nets] {
    lassign $stub name pin x y layer
    dict set eco_touched $name 1
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin in the database"
    }
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    puts "eco: $name routed again, its wire ends at ($x, $y) um on $layer over $pin"
}

dict for {name -} $eco_touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental

# Guides above the range
# The router's grid reaches the top of the signal and clock ranges, and
# inside it a net's own range does not hold: with the clock on M4 to M7,
# 41 of HE25's 150 new nets and 42 of its rewired ones got guides on M6
# (run EL1). With both ranges held in that route the grid ends at the
# range, and a replay of HE25 aborted in the router's removeWireUsage
# (EL4). So the nets with guides above the range, rewired ones that kept
# the base's guides included, are routed again alone on a grid that ends
# at the range (EL5). The router routes a net again only when its pins
# move on the grid, so one pin of each is held off across the start.
set eco_top_level 0
if {$eco_signal_layers ne ""} {
    set eco_top_level [[[ord::get_db_tech] findLayer [lindex [split $eco_signal_layers -] 1]] getRoutingLevel]
    proc nets_above {names level} {
        set block [ord::get_db_block]
        set found {}
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} continue
            foreach guide [$net getGuides] {
                if {[[$guide getLayer] getRoutingLevel] > $level} {
                    lappend found $net
                    break
                }
            }
        }
        return $found
    }
    set above [nets_above [dict keys $eco_touched] $eco_top_level]
    puts "eco: [llength $above] nets routed again have guides above $eco_signal_layers"
    if {[llength $above]} {
        set_routing_layers -signal $eco_signal_layers -clock $eco_signal_layers
        set held {}
        foreach net $above {
            set iterm [lindex [$net getITerms] end]
            $iterm disconnect
            lappend held $iterm $net
        }
        global_route -start_incremental
        foreach {iterm net} $held {
            $iterm connect $net
        }
        global_route -end_incremental
        set above [nets_above [dict keys $eco_touched] $eco_top_level]
        if {[llength $above]} {
            error "[llength $above] nets routed again keep guides above $eco_signal_layers:\
                [lmap net $above {$net getName}]"
        }
        puts "eco: their guides now end at $eco_signal_layers"
    }
}

# The detailed route reads every net's guide, so it takes the level's own
# range back (DRT-0155 on a guide of the base's on M6 otherwise).
if {$eco_signal_layers ne ""} {
    source flow/$::env(LEVEL)/routing.tcl
}

# The clock nets' non-default rules are set aside for the route, as in
# the repair stage (run HE2).
route_without_clock_rules $out/reports/eco_route_drc.rpt $out/eco_markers.odb
check_antennas -report_file $out/reports/eco_antennas.txt

# Wire above the range
# The detailed router leaves the guides where it repairs, on any layer up
# to the level's top (HE25: 11.5 um on M6 and M7 of six nets routed again
# whose guides end at M5), so its detours are counted here.
proc wire_above {net level} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set length 0
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [odb::dbWirePathShape_shape_get $shape]
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $level} {
                incr length [expr {max([$box getDX], [$box getDY])}]
            }
        }
    }
    return $length
}
if {$eco_top_level} {
    set nets_above 0
    set length_above 0
    dict for {name -} $eco_touched {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set length [wire_above $net $eco_top_level]
        if {$length} {
            incr nets_above
            incr length_above $length
        }
    }
    puts [format "eco: %d of %d nets routed again have %.1f um of wire above %s" $nets_above $rerouted \
        [ord::dbu_to_microns $length_above] $eco_signal_layers]
}

# EXTRACTED TIMING
# The database is written before extraction, which drops the router's
# patches. Timing, fill and the final views follow in a session of their
# own.
write_db $out/8_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/8_route.spef
