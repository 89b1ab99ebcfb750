source flow/lib/clocks.tcl

# CLOCK TREE
# The tree is built with BUFx12 LVT buffers over the strip's registers and
# clock gates, from the clock port at the southwest corner. Clock wires are
# estimated on M5.
set clock_buffer BUFx12_ASAP7_75t_L

# REGIONS
# The coloring region has placed its stage. The cells that repair adds from
# here on belong to no group, and legalization failed on 36 hold buffers
# inside the region (run R21), so the region goes.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# MACROS OFF THE CLOCK NET
# Left on it, the rows and SRAMs got a macro tree of their own and the tree
# builder balanced it against the rows' views with chains of delay buffers,
# 2.5 ns of insertion (run R14).
set srams [concat [instances_of fakeram7_128x64] [instances_of fakeregfile_128x64] [instances_of fakeram7_64x28]]
set exact_srams [lsearch -all -inline $srams u_exact_table.*]
set exact_sram_clocks [detach_clock_pins $exact_srams {clk rclk wclk}]
set sram_clocks [detach_clock_pins [lsearch -all -inline -not $srams u_exact_table.*] {clk rclk wclk}]
set row_clocks [detach_clock_pins [instances_of sketch_row] {clk}]

# The kit's dummy load cell has no layout.
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable \
    -dont_use_dummy_load -no_insertion_delay

# ROOT AT THE PORT
# The builder puts its root buffer at the centre of the sinks, 300 um from
# the port, and the port's driver took 333 ps into that wire (run R19).
root_to_port clk

# MACROS ON THE REGISTER TREE
# The SRAMs hang three levels above the nearest leaf, as the row hangs its
# banks. The exact table's hang two levels up: their inputs come from gated
# registers some 240 ps later and missed by 64 ps, while their read paths
# had 108 ps to spare (run R24).
estimate_parasitics -placement
hang_on_tree $exact_sram_clocks 2 $clock_buffer exact_sram_clock
hang_on_tree $sram_clocks 3 $clock_buffer sram_clock

# Each row's pin hangs four levels above its nearest leaf, through a buffer
# beside the pin, so that the row's own tree of 225 ps ends near the strip's
# registers. One level up (run R24), the rows' registers came 636 ps after
# the port, past the 595 ps allowed, and the gather missed by 90 ps behind
# rows 0 and 3. Two rows share each feed, through a trunk buffer between
# them.
hang_on_tree $row_clocks 4 $clock_buffer row_clock

# LONG CLOCK WIRES
# The root's wire to the tree and the rows' feeds run 300 um and more, and
# unbuffered they took 277 and 469 ps (run R19).
estimate_parasitics -placement
repair_clock_nets

# FAR SINKS
# The builder left a few leaf nets with a register or clock gate more than
# 100 um from its buffer: promoted_count[4] took 189 ps of clock slew at
# the fast corner (run R27), where sign-off allows 60 ps at typical. Such
# sinks get a buffer for each group of them within 40 um of each other.
# One buffer at the centre of all far sinks of a net left promoted_count[4]
# 114 ps of clock slew, with its net's three far sinks 210 um apart (run
# R28).
set block [ord::get_db_block]
set far_distance [ord::microns_to_dbu 50.0]
set group_distance [ord::microns_to_dbu 40.0]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found driver_x driver_y

    # Far sinks in groups
    set groups {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match {SDFH*} [[$inst getMaster] getName]] && ![string match {ICG*} [[$inst getMaster] getName]]} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) <= $far_distance} continue
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] seed_x seed_y pins
            if {abs($pin_x - $seed_x) + abs($pin_y - $seed_y) <= $group_distance} {
                lappend pins [list $pin $pin_x $pin_y]
                lset groups $index [list $seed_x $seed_y $pins]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $pin_x $pin_y [list [list $pin $pin_x $pin_y]]]
        }
    }

    # One buffer a group
    foreach group $groups {
        set pins [lindex $group 2]
        set loads {}
        set x 0.0
        set y 0.0
        foreach entry $pins {
            lassign $entry pin pin_x pin_y
            lappend loads $pin
            set x [expr {$x + $pin_x}]
            set y [expr {$y + $pin_y}]
        }
        set count [llength $loads]
        puts "far sinks: $count on [$net getName]"
        estimate_parasitics -placement
        insert_buffer -buffer_cell $clock_buffer -net [$net getName] -load_pins $loads \
            -location [list [ord::dbu_to_microns [expr {round($x / $count)}]] [ord::dbu_to_microns [expr {round($y / $count)}]]] \
            -buffer_name far_sink_buffer -net_name far_sink
    }
}

# USEFUL SKEW
# The gather registers of rows 0 and 1 take their clock one buffer later:
# the compare behind row 0's outputs missed by 34 ps at global route (run
# R26), and the color stage after them had 28 ps to spare.
set gather_gate [$block findInst {u_row_bus.g_gather\[0\].u_gate_gather.u_cell}]
set gather_clock [[$gather_gate findITerm GCLK] getNet]
set loads {}
foreach iterm [$gather_clock getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
}
lassign [$gather_gate getLocation] x y
estimate_parasitics -placement
insert_buffer -buffer_cell $clock_buffer -net [$gather_clock getName] -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name gather_skew_buffer -net_name gather_skew
