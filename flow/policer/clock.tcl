source flow/lib/clocks.tcl
source flow/lib/clock_structure.tcl

# CLOCK TREE
# The clock enters at the south-west corner. A trunk of LVT buffers runs
# east along the channel above the strip to the centre of the rows' clock
# pins. From there an H-tree of equal wires reaches each row's pin and the
# roots of the clock gates and of the ungated registers in the strip's
# column under that row. The tree builder makes only the trees below those
# roots and below the gates. Every register, gated or not, and every SRAM
# clock pin is then brought to one latency, and each row's pin to that
# latency less the row's own insertion. Clock wires are estimated on M5
# (see the session's parasitics).
set clock_buffer BUFx12_ASAP7_75t_L
# The trunk, the H-tree and the column roots take a stronger buffer of
# another master: the tree builder skips a listed net that a buffer of its
# own list drives (CTS-0105).
set structure_buffer BUFx16f_ASAP7_75t_L
set block [ord::get_db_block]

# MACROS OFF THE CLOCK NET
# Left on it, the rows and SRAMs got a macro tree of their own and the tree
# builder balanced it against the rows' views with chains of delay buffers,
# 2.5 ns of insertion (run R14). They join the finished tree below.
# An SRAM clock pin that is the only load of its own clock gate stays, and
# is timed as that gate's register.
set srams [concat [instances_of fakeram7_128x64] [instances_of fakeregfile_128x64] [instances_of fakeram7_64x28]]
set shared {}
foreach sram $srams {
    foreach pin {clk rclk wclk} {
        set iterm [[$block findInst $sram] findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [llength [load_pins [$iterm getNet]]] > 1} {
            lappend shared $sram
            break
        }
    }
}
set sram_clocks [detach_clock_pins $shared {clk rclk wclk}]
set rows [instances_of sketch_row]
set row_pins {}
foreach row $rows {
    lassign [[[$block findInst $row] findITerm clk] getAvgXY] found x y
    lappend row_pins [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
detach_clock_pins $rows {clk}

# CLOCK GATES NEAR THEIR REGISTERS
# A gate's registers spread up to 200 um along the strip (the key delay
# line), and the gated tree then took up to 210 ps after the gate (run
# R41). Each group of a gate's registers within 25 um gets a gate of its
# own beside it. The AXI clock gate stays whole, since the constraints
# define axi_clk on its output.
lassign [clone_far_gates ICG* 25.0 {u_clock_reset.axi_clock_gate.u_cell}] clones moved
puts "clock gates cloned: $clones, moved beside their registers: $moved"

# LVT GATES
# The gates pass the clock, so they take the clock buffers' flavour.
# Synthesis maps them to the RVT cell.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(ICGx1_ASAP7_75t)_(R|SL)$} $name found base]} {
        $inst swapMaster [[ord::get_db] findMaster ${base}_L]
        incr swapped
    }
}
puts "clock gates to LVT: $swapped"

# SRAM CLOCK GATES
# A gate whose only load is an SRAM's clock pin drives the pin's 25 fF
# itself. As ICGx1 it took 148.5 ps at 315 ps of slew into the exact
# table's state read clock, was moved up onto its column's root for it,
# and the pin came 52 ps after the target at global route (run R50). These
# gates take the kit's ICGx3 in LVT, as the row's bank gates do, and are
# brought to the target like every other gate.
set sram_gate_cell ICGx3_ASAP7_75t_L
set strong 0
foreach sram $srams {
    if {$sram in $shared} continue
    foreach pin {clk rclk wclk} {
        set iterm [[$block findInst $sram] findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
        replace_cell [[$driver getInst] getName] [lindex [get_lib_cells */$sram_gate_cell] 0]
        incr strong
    }
}
puts "SRAM clock gates to $sram_gate_cell: $strong"

# ROW INSERTION
# The rows' registers sit between the minimum and the maximum clock tree
# path of the row's slow view after its pin. The pin is fed so that the
# middle of that spread falls on the strip's latency.
lassign [block_clock_latency [macro_lib sketch_row SS] clk] row_latency_min row_latency_max
set row_latency [expr {($row_latency_min + $row_latency_max) / 2.0}]
puts [format "row clock insertion %.1f to %.1f ps, middle %.1f" $row_latency_min $row_latency_max $row_latency]

# COLUMNS
# Each row's pin heads a column of the strip, bounded halfway to the next
# pin. Every sink left on the clock net is a register or a clock gate.
set pin_xs {}
foreach pin $row_pins {
    lappend pin_xs [lindex $pin 0]
}
set bounds {}
for {set index 1} {$index < [llength $pin_xs]} {incr index} {
    lappend bounds [expr {([lindex $pin_xs $index-1] + [lindex $pin_xs $index]) / 2.0}]
}
set clock_net [[$block findBTerm clk] getNet]
set column_gates {}
set column_registers {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set column 0
    foreach bound $bounds {
        if {[ord::dbu_to_microns $x] > $bound} {
            incr column
        }
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict lappend column_gates $column $pin
    } else {
        dict lappend column_registers $column $pin
    }
}

# TRUNK
# Buffers at most 150 um apart from the port to the centre of the row pins,
# along the middle of the channel between the strip and the rows.
set trunk_y [expr {($core_margin + $strip_height + $row_y0) / 2.0}]
set centre_x [expr {[tcl::mathop::+ {*}$pin_xs] / [llength $pin_xs]}]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set all_sinks [load_pins $clock_net]
estimate_parasitics -placement
insert_buffer -buffer_cell $structure_buffer -net clk -load_pins $all_sinks -location [list $port_x 2.0] \
    -buffer_name clock_root -net_name clock_trunk_net
set trunk_step 150.0
set stages [expr {int(ceil(($centre_x - $port_x) / $trunk_step))}]
for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$port_x + ($centre_x - $port_x) * $stage / $stages}]
    estimate_parasitics -placement
    insert_buffer -buffer_cell $structure_buffer -net [get_full_name [get_nets -of_objects [lindex $all_sinks 0]]] \
        -load_pins $all_sinks -location [list $x $trunk_y] -buffer_name clock_trunk -net_name clock_trunk_net
}

# H-TREE
# The centre buffer drives one branch buffer midway between each pair of
# row pins, and each branch net reaches its two pins, so the wires from the
# centre to every row pin are equal because the rows are spaced evenly. A
# tap buffer at each pin cost the rows 35 ps more (run R41).
set columns [lsort -integer [lsort -unique [concat [dict keys $column_gates] [dict keys $column_registers]]]]
set branch_nets {}
foreach half {0 1} {
    set loads {}
    foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
        foreach kind {column_gates column_registers} {
            if {[dict exists [set $kind] $column]} {
                lappend loads {*}[dict get [set $kind] $column]
            }
        }
    }
    set x [expr {([lindex $pin_xs [expr {2 * $half}]] + [lindex $pin_xs [expr {2 * $half + 1}]]) / 2.0}]
    estimate_parasitics -placement
    insert_buffer -buffer_cell $structure_buffer -net [get_full_name [get_nets -of_objects [lindex $loads 0]]] \
        -load_pins $loads -location [list $x $trunk_y] -buffer_name clock_branch_$half -net_name clock_branch_${half}_net
    foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
        dict set branch_nets $column [get_full_name [get_nets -of_objects [lindex $loads 0]]]
    }
}

# COLUMN ROOTS
# Each column's clock gates and its ungated registers get a root of their
# own under the row's pin, at the end of the H-tree. The gated registers
# come one gate and one more tree later than the rest, so the gates are fed
# by two levels of buffers: the root, then one buffer for each group of at
# most 16 gates within 30 um along the strip, beside them. A tree from the
# builder took the gates three to four levels and 140 ps (run R41). The
# ungated registers get the builder's tree and are delayed to the target
# once the trees stand.
set gate_group_span 30.0
set gate_group_size 16
set root_nets {}
set root_buffers {}
foreach column $columns {
    set location [list [lindex $pin_xs $column] $trunk_y]
    foreach kind {gates registers} {
        set loads [dict get [set column_$kind] $column]
        estimate_parasitics -placement
        set root [insert_buffer -buffer_cell $structure_buffer -net [dict get $branch_nets $column] -load_pins $loads \
            -location $location -buffer_name clock_${kind}_$column -net_name clock_${kind}_${column}_net]
        dict set root_buffers $column $kind [get_full_name $root]
    }
    lappend root_nets [get_full_name [get_nets -of_objects [lindex [dict get $column_registers $column] 0]]]
    foreach group [groups_along_x [dict get $column_gates $column] $gate_group_span $gate_group_size] {
        estimate_parasitics -placement
        insert_buffer -buffer_cell $clock_buffer -net [get_full_name [get_nets -of_objects [lindex $group 0]]] \
            -load_pins $group -location [pins_centre $group] -buffer_name clock_gate_feed_$column -net_name clock_gate_feed_${column}_net
    }
}

# TREES BELOW THE ROOTS
# Every gate's own clock net is listed, so that gated registers get a tree.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            lappend gated_nets [$net getName]
        }
    }
}
# The kit's dummy load cell has no layout. The builder splits its list of
# nets at spaces, so the names go to it joined, without Tcl's braces.
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable \
    -dont_use_dummy_load -clk_nets [join [concat $root_nets $gated_nets] " "]

# ROWS ON THEIR BRANCHES
foreach row $rows column $columns {
    [[$block findInst $row] findITerm clk] connect [$block findNet [dict get $branch_nets $column]]
}
set_propagated_clock [all_clocks]

# FAR REGISTERS
# A register more than 50 um from the leaf buffer that the builder gave it
# hangs, through a buffer beside it, on the net that feeds that leaf. The
# verdict register at the east end sat 82 um from its leaf at 105 ps of
# slew, 21 ps after its column's registers (R111's placement, run HC13).
set far_span [ord::microns_to_dbu 50.0]
set far 0
foreach column $columns {
    set root [$block findInst [dict get $root_buffers $column registers]]
    foreach sink [tree_sinks [[$root findITerm Y] getNet] BUF*] {
        set pin [sta::find_pin $sink]
        set iterm [sta::sta_to_db_pin $pin]
        set leaf [[[$iterm getNet] getFirstOutput] getInst]
        if {$leaf eq $root} continue
        lassign [$iterm getAvgXY] found x y
        lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
        if {abs($x - $leaf_x) + abs($y - $leaf_y) <= $far_span} continue
        $iterm disconnect
        $iterm connect [[$leaf findITerm A] getNet]
        estimate_parasitics -placement
        insert_buffer -buffer_cell $clock_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $pin] \
            -location [beside_pin [$iterm getInst] $iterm] -buffer_name clock_far_register -net_name clock_far_register_net
        incr far
    }
}
puts "far registers hung one level up: $far"
estimate_parasitics -placement

# ONE LATENCY
# The target is the median over the clock gates of their registers' mean
# arrival, or the rows' pins plus the rows' insertion where that is later.
# A gate whose registers come more than 15 ps after the target moves one
# level up, from its feed buffer to the net that feeds the buffer. Every
# earlier group is then delayed by buffers in front of its root until it
# is within half a buffer of the target. All arrivals are the slow
# corner's, late, with estimated wires.
# The balance and the rest of the stage estimate the clock wires on M6
# and M7. The long nets below go there, and estimated on M5 the gate
# roots' far loads came 7 ps later and their near loads 5 ps earlier than
# at global route, 24 ps apart over the gates' groups (R111). The trees
# below the gates are short, so their wires' layer matters little.
set_wire_rc -clock -layers {M6 M7}
estimate_parasitics -placement
set gate_sinks {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set sinks [tree_sinks $net BUF*]
    if {[llength $sinks]} {
        dict set gate_sinks [$inst getName] $sinks
    }
}
set register_sinks {}
set leaf_sinks {}
foreach column $columns {
    set root [$block findInst [dict get $root_buffers $column registers]]
    dict set register_sinks $column [tree_sinks [[$root findITerm Y] getNet] BUF*]
    set groups {}
    foreach sink [dict get $register_sinks $column] {
        set leaf [[[[sta::sta_to_db_pin [sta::find_pin $sink]] getNet] getFirstOutput] getInst]
        dict lappend groups [$leaf getName] $sink
    }
    dict set leaf_sinks $column $groups
}
set gate_latencies {}
dict for {gate sinks} $gate_sinks {
    lappend gate_latencies [mean_arrival $sinks]
}
set gate_latencies [lsort -real $gate_latencies]
set target [lindex $gate_latencies [expr {[llength $gate_latencies] / 2}]]
foreach row $rows {
    set target [expr {max($target, [arrival $row/clk] + $row_latency)}]
}
puts [format "clock target latency %.1f ps at the slow corner" $target]

set moved 0
dict for {gate sinks} $gate_sinks {
    if {[mean_arrival $sinks] <= $target + 15.0} continue
    set clock_iterm [[$block findInst $gate] findITerm CLK]
    set feed [[$clock_iterm getNet] getFirstOutput]
    if {$feed eq "NULL" || ![string match clock_gate_feed* [[$feed getInst] getName]]} continue
    set above [[[$feed getInst] findITerm A] getNet]
    $clock_iterm disconnect
    $clock_iterm connect $above
    incr moved
}
puts "clock gates moved one level up: $moved"

# Pads only delay, so a gate left after the target raises it, by at most
# the 15 ps that a gate may keep without moving. Such a gate came 13 ps
# after the median, 68 um from its feed (R111's placement, run HC13).
# Uncapped, one gate raised the target by 35 ps (run HC14).
estimate_parasitics -placement
set latest_gate ""
set latest [expr {$target - 1.0}]
dict for {gate sinks} $gate_sinks {
    if {[mean_arrival $sinks] > $latest} {
        set latest_gate $gate
        set latest [mean_arrival $sinks]
    }
}
set target [expr {min(max($target, $latest), $target + 15.0)}]
puts [format "clock target latency %.1f ps after the moves, latest gate %s at %.1f ps" $target $latest_gate $latest]

# The last pad of each row and register root, and the pads of a gate but
# the first, take the master whose delay lands nearest to the target. A whole pad is
# 23 ps, so the groups were up to 12 ps off the target besides what the
# count missed.
set pad_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Rows first, since a pad in front of a row pin unloads its branch net:
# padded after the register roots, the rows left every column's ungated
# registers 12 to 29 ps under the target (R111's tree).
foreach row $rows {
    set pin [sta::find_pin $row/clk]
    lassign [pad_to_target [list $row/clk] $pin [expr {$target - $row_latency}] $clock_buffer clock_row 15.0] count
    set master [tune_last_pad [list $row/clk] $pin [expr {$target - $row_latency}] $pad_masters]
    puts [format "%s: %d pad buffers, last %s, pin at %.1f ps" $row $count $master [arrival $row/clk]]
}

# Each column's root is padded until its latest leaf buffer's registers
# reach the target, and the earlier leaves are padded below as the gates
# are. The builder's leaves under one root came up to 30 ps apart, a leaf
# of 6 registers beside one of 15 over 110 um in column 3 (R111).
set steps {}
dict for {column sinks} $register_sinks {
    set latest_leaf {}
    set latest_mean -1e9
    dict for {leaf leaf_registers} [dict get $leaf_sinks $column] {
        if {[mean_arrival $leaf_registers] > $latest_mean} {
            set latest_leaf $leaf_registers
            set latest_mean [mean_arrival $leaf_registers]
        }
    }
    set root [sta::find_pin [dict get $root_buffers $column registers]/A]
    lassign [pad_to_target $latest_leaf $root $target $clock_buffer clock_registers_${column} 15.0] count step
    lappend steps $step
    set master [tune_last_pad $latest_leaf $root $target $pad_masters]
    puts [format "column %s registers: %d pad buffers, last %s, latest leaf %.1f ps, mean %.1f ps" $column $count $master \
        [mean_arrival $latest_leaf] [mean_arrival $sinks]]
}

# The gates are delayed by the mean step measured on the registers' roots,
# then timed again and set to the nearest step twice, since a pad in front
# of one gate changes the load on its neighbours' feed.
set step [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
estimate_parasitics -placement
set early {}
dict for {gate sinks} $gate_sinks {
    dict set early $gate [mean_arrival $sinks]
}
set padded 0
dict for {gate now} $early {
    incr padded [pad_by_step [sta::find_pin $gate/CLK] $now $target $step $clock_buffer clock_gate]
}
estimate_parasitics -placement
puts [format "clock gates: %d pad buffers of %.1f ps" $padded $step]
foreach pass {1 2} {
    lassign [trim_gate_pads $gate_sinks $target $step $clock_buffer clock_gate] added removed
    puts "clock gates, pass $pass: $added pad buffers added, $removed removed"
}
set deltas [pad_master_deltas $gate_sinks $pad_masters 4]
puts "pad masters' change in delay: $deltas"
foreach pass {1 2} {
    lassign [fit_gate_pads $gate_sinks $target $step $deltas $clock_buffer clock_gate] added removed changed
    puts "clock gates, fit $pass: $added pad buffers added, $removed removed, $changed of another master"
}
set means {}
dict for {gate sinks} $gate_sinks {
    lappend means [mean_arrival $sinks]
}
puts [format "clock gates: registers' means %.1f to %.1f ps" [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]

set leaves {}
dict for {column leaf_groups} $leaf_sinks {
    dict for {leaf sinks} $leaf_groups {
        if {$leaf ne [dict get $root_buffers $column registers]} {
            dict set leaves $leaf $sinks
        }
    }
}
estimate_parasitics -placement
set early {}
dict for {leaf sinks} $leaves {
    dict set early $leaf [mean_arrival $sinks]
}
set padded 0
dict for {leaf now} $early {
    incr padded [pad_by_step [sta::find_pin $leaf/A] $now $target $step $clock_buffer clock_leaf]
}
puts "register leaves: $padded pad buffers"
foreach pass {1 2} {
    lassign [fit_gate_pads $leaves $target $step $deltas $clock_buffer clock_leaf] added removed changed
    puts "register leaves, fit $pass: $added pad buffers added, $removed removed, $changed of another master"
}
set means {}
dict for {leaf sinks} $leaves {
    lappend means [mean_arrival $sinks]
}
puts [format "register leaves: means %.1f to %.1f ps" [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]

# SRAMS ON THE TREE
# Each SRAM's clock pins hang, through a buffer beside them, on the net
# that feeds the leaf buffer nearest to them under the net that they came
# from, so that they see about the target.
hang_on_leaves $sram_clocks $clock_buffer sram_clock
dict for {sram pins} $sram_clocks {
    foreach pin [dict keys $pins] {
        puts [format "%s/%s %.1f ps" $sram $pin [arrival $sram/$pin]]
    }
}

# LONG NETS ON THE UPPER LAYERS
# The nets of the trunk, the H-tree and the gate side of the column roots
# run 95 to 290 um each, and took M4 with pieces on M2 to M5 in the clock
# range, 60 to 70 ps later at the taps than this stage's estimate (runs
# HC1 to HC5). They are given M6 and M7, where a wire has about 40% less
# resistance than on M4, and the global route stage routes them there
# alone. The rest of the tree keeps the clock range.
set long_net_layers M6-M7
foreach inst [$block getInsts] {
    if {[regexp {^clock_(root|trunk|branch_\d|gates_\d)\d+$} [$inst getName]]} {
        odb::dbStringProperty_create [[$inst findITerm Y] getNet] routing_layers $long_net_layers
    }
}
