# Port names of one or more buses, each in bit order.
proc port_names {args} {
    set names {}
    foreach pattern $args {
        set found {}
        foreach port [get_ports $pattern] {
            lappend found [get_full_name $port]
        }
        if {![llength $found]} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

# Place pins in a line along one edge of the die, from a start point on
# that edge and a step along it (negative steps run west or south).
proc place_pin_line {names edge start step layer} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set x_max [ord::dbu_to_microns [$die xMax]]
    set y_max [ord::dbu_to_microns [$die yMax]]
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set depth 0.24
    set position $start
    foreach name $names {
        switch $edge {
            south { set location [list $position 0]; set size [list $width $depth] }
            north { set location [list $position $y_max]; set size [list $width $depth] }
            west { set location [list 0 $position]; set size [list $depth $width] }
            east { set location [list $x_max $position]; set size [list $depth $width] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
    return $position
}

# Names of the instances of one master, in dictionary order, so that
# generate indices count up.
proc instances_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}
