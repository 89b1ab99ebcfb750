foreach file {kit session checks report corners eco} {
    source flow/lib/$file.tcl
}
source flow/$::env(LEVEL)/setup.tcl
source flow/eco/views.tcl
source flow/eco/logic.tcl
open_routed_stage $::env(DB)

# NEAREST CLOCK GATE
# ECO (a)'s new register of the exact table moves to the input net of the
# clock gate nearest to it, as three registers of ECO (b) did in run HE15.
set block [ord::get_db_block]
set register [$block findInst $::env(REGISTER)]
lassign [$register getLocation] x y
set gate ""
set best 1e18
foreach name [clock_network_cells] {
    set inst [$block findInst $name]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] gate_x gate_y
    set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
    if {$distance < $best} {
        set best $distance
        set gate $inst
    }
}
set feed [[$gate findITerm CLK] getNet]
puts "[$register getName] moves to [$feed getName], the input of [$gate getName]"
[$register findITerm CLK] disconnect
[$register findITerm CLK] connect $feed

eco_check_clock_leaves [list [$register getName]]
