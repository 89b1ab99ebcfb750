# CELL FUNCTIONS
# Each logic cell's outputs as Tcl expressions over its input pins, from
# the Liberty functions. A cell with an output that Liberty gives no plain
# function (flops, clock gates, macros, hardened blocks) is a cut: its
# outputs are free variables and its inputs are compared.
proc eco_cell_functions {masters} {
    set functions {}
    foreach master $masters {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        if {$cell eq ""} {
            dict set functions $master cut
            continue
        }
        set outputs {}
        set cut 0
        set ports [$cell liberty_port_iterator]
        while {[$ports has_next]} {
            set port [$ports next]
            if {[$port is_pwr_gnd]} continue
            set function [$port function]
            if {$function eq ""} continue
            if {[regexp {IQ|IQN|CLK} $function]} {
                set cut 1
                continue
            }
            dict set outputs [$port name] [eco_expression $function]
        }
        $ports finish
        if {$cut || ![dict size $outputs]} {
            dict set functions $master cut
        } else {
            dict set functions $master $outputs
        }
    }
    return $functions
}

# A Liberty function as a Tcl expression on values held in the array v,
# every bit of a value being one pattern.
proc eco_expression {function} {
    set text [string map {! ~ * & + | ' ""} $function]
    regsub -all {\m([A-Za-z_][A-Za-z0-9_]*)\M} $text {$v(\1)} text
    regsub -all {\m1\M} $text {$::eco_ones} text
    return "($text) & \$::eco_ones"
}

# BLOCK LOGIC
# The logic of the block in the session: cells as name -> {master pins},
# pins as pin -> net name, and ports as name -> {direction net}. Physical
# cells (taps, fill) and unconnected pins are left out.
proc eco_read_logic {} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            dict set pins [[$iterm getMTerm] getName] [$net getName]
        }
        dict set cells [$inst getName] [list [$master getName] $pins]
    }
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        dict set ports [$bterm getName] [list [$bterm getIoType] [$net getName]]
    }
    return [list $cells $ports]
}

# Output pin names of a master, from the database.
proc eco_outputs {master_name} {
    if {![info exists ::eco_outputs($master_name)]} {
        set master [[ord::get_db] findMaster $master_name]
        set outputs {}
        if {$master ne "NULL"} {
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                    lappend outputs [$mterm getName]
                }
            }
        }
        set ::eco_outputs($master_name) $outputs
    }
    return $::eco_outputs($master_name)
}

# RANDOM SIMULATION
# A free variable (a port, a cut cell's output) gets the same random
# patterns in every netlist, keyed by its name. The patterns come in
# blocks of 64, and in each block the bits of one bus are 1 with one
# chance, drawn for that bus and block from 1/2, 1/4, 3/4, 1/16, 15/16,
# 1/32 and 31/32. Uniform patterns take an adder's carry out of its top
# bits too rarely: ECO (a)'s addend bits 15 to 24 differ only for lengths
# of 16,364 bytes and more against a small drain, and 4,096 uniform
# patterns missed them (run R55).
proc eco_variable {key} {
    if {![info exists ::eco_variables($key)]} {
        regsub {\\?\[[0-9]+\\?\]} $key {} bus
        set value 0
        for {set block 0} {$block < $::eco_patterns / 64} {incr block} {
            if {![info exists ::eco_bias($bus,$block)]} {
                set ::eco_bias($bus,$block) [lindex {{1 and} {2 and} {2 or} {4 and} {4 or} {5 and} {5 or}} [expr {int(rand() * 7)}]]
            }
            lassign $::eco_bias($bus,$block) depth kind
            foreach half {0 1} {
                set word [eco_word]
                for {set k 1} {$k < $depth} {incr k} {
                    if {$kind eq "and"} {
                        set word [expr {$word & [eco_word]}]
                    } else {
                        set word [expr {$word | [eco_word]}]
                    }
                }
                set value [expr {($value << 32) | $word}]
            }
        }
        set ::eco_variables($key) $value
    }
    return $::eco_variables($key)
}

proc eco_word {} {
    return [expr {int(rand() * 4294967296.0)}]
}

# Values of every net of one netlist (cells, ports) into the array named
# values, evaluated in topological order. Tie cells give constants, and a
# net that nothing drives reads 0.
proc eco_simulate {cells ports functions values_name} {
    upvar 1 $values_name values
    array unset values
    set driver {}
    set waiting {}
    set readers {}
    dict for {name cell} $cells {
        lassign $cell master pins
        set function [dict get $functions $master]
        set outputs [eco_outputs $master]
        if {$function eq "cut"} {
            foreach pin $outputs {
                if {[dict exists $pins $pin]} {
                    set values([dict get $pins $pin]) [eco_variable $name/$pin]
                }
            }
            continue
        }
        foreach pin $outputs {
            if {[dict exists $pins $pin]} {
                dict set driver [dict get $pins $pin] $name
            }
        }
    }
    dict for {port entry} $ports {
        lassign $entry direction net
        if {$direction eq "INPUT" && ![dict exists $driver $net]} {
            set values($net) [eco_variable port/$port]
        }
    }

    # Kahn's order over the logic cells
    set ready {}
    dict for {name cell} $cells {
        lassign $cell master pins
        set function [dict get $functions $master]
        if {$function eq "cut"} continue
        set count 0
        set outputs [eco_outputs $master]
        foreach {pin net} $pins {
            if {$pin in $outputs} continue
            if {[dict exists $driver $net] && ![info exists values($net)]} {
                incr count
                dict lappend readers $net $name
            }
        }
        dict set waiting $name $count
        if {!$count} {
            lappend ready $name
        }
    }
    set evaluated 0
    while {[llength $ready]} {
        set next {}
        foreach name $ready {
            lassign [dict get $cells $name] master pins
            set outputs [eco_outputs $master]
            array unset v
            set expressions [dict get $functions $master]
            foreach pin [eco_function_inputs $master $expressions] {
                set v($pin) 0
            }
            foreach {pin net} $pins {
                if {$pin in $outputs} continue
                if {[info exists values($net)]} {
                    set v($pin) $values($net)
                } else {
                    set v($pin) 0
                }
            }
            dict for {pin expression} $expressions {
                if {![dict exists $pins $pin]} continue
                set net [dict get $pins $pin]
                set values($net) [eco_evaluate $expression v]
                if {[dict exists $readers $net]} {
                    foreach reader [dict get $readers $net] {
                        dict incr waiting $reader -1
                        if {[dict get $waiting $reader] == 0} {
                            lappend next $reader
                        }
                    }
                }
            }
            incr evaluated
        }
        set ready $next
    }
    set loops 0
    dict for {name count} $waiting {
        if {$count > 0} {
            incr loops
        }
    }
    if {$loops} {
        error "$loops logic cells lie on combinational loops or read undriven logic"
    }
    return $evaluated
}

proc eco_evaluate {expression array_name} {
    upvar 1 $array_name v
    return [expr $expression]
}

# Input pins that a master's functions read, each set to 0 before its
# connected pins are given, since an open input reads 0.
proc eco_function_inputs {master expressions} {
    if {![info exists ::eco_function_inputs($master)]} {
        set inputs {}
        foreach {pin expression} $expressions {
            foreach {- input} [regexp -all -inline {\$v\(([A-Za-z0-9_]+)\)} $expression] {
                if {$input ni $inputs} {
                    lappend inputs $input
                }
            }
        }
        set ::eco_function_inputs($master) $inputs
    }
    return $::eco_function_inputs($master)
}

# A value is trusted for matching only if it is neither almost always 0
# nor almost always 1, since a wide AND of unrelated inputs would match
# any other.
proc eco_informative {value} {
    set ones 0
    set rest $value
    while {$rest} {
        set word [expr {$rest & 0xffffffff}]
        set rest [expr {$rest >> 32}]
        while {$word} {
            set word [expr {$word & ($word - 1)}]
            incr ones
        }
    }
    set margin [expr {$::eco_patterns / 64}]
    return [expr {$ones > $margin && $ones < $::eco_patterns - $margin}]
}

# PATCH PLAN
# Registers, clock gates, macros and output ports of the new netlist whose
# input values differ from the database's, or that the database lacks, are
# the roots. Each root's fan-in cone in the new netlist is copied, except
# where a net's values equal (or invert) those of a database net, which is
# then used instead. The database's values are in db_values, the new
# netlist's in new_values, both arrays of the caller.
proc eco_plan {new_logic db_logic functions new_values_name db_values_name} {
    upvar 1 $new_values_name new_values $db_values_name db_values
    lassign $new_logic new_cells new_ports
    lassign $db_logic db_cells db_ports

    eco_index $new_cells $new_ports $db_cells db_values

    set ::eco_map {}
    set ::eco_root_refs {}
    set ::eco_copied {}
    set ::eco_inverted {}
    set ::eco_new_cuts {}
    set roots {}
    set removed {}

    # The tree builder clones clock gates (NAME_cloneN), which the new
    # netlist lacks. A clone stays and takes its original's changed inputs.
    # Taken for a register gone, it would stop the patch, which takes out
    # only flops (R58's top holds 157 clones).
    set clones {}
    dict for {name cell} $db_cells {
        if {[regexp {^(.*)_clone[0-9]+$} $name -> original] && [dict exists $new_cells $original]} {
            dict lappend clones $original $name
        }
    }

    # changed and new cut cells
    dict for {name cell} $new_cells {
        lassign $cell master pins
        if {[dict get $functions $master] ne "cut"} continue
        set outputs [eco_outputs $master]
        set exists [dict exists $db_cells $name]
        if {!$exists} {
            dict set ::eco_new_cuts $name $cell
        }
        foreach {pin net} $pins {
            if {$pin in $outputs || $pin eq "CLK"} continue
            if {$exists} {
                set db_pins [lindex [dict get $db_cells $name] 1]
                if {[dict exists $db_pins $pin]} {
                    set db_net [dict get $db_pins $pin]
                    if {[info exists db_values($db_net)] && [info exists new_values($net)]
                        && $db_values($db_net) == $new_values($net)} continue
                }
            }
            lappend roots [list $name $pin $net]
            if {[dict exists $clones $name]} {
                foreach clone [dict get $clones $name] {
                    lappend roots [list $clone $pin $net]
                }
            }
        }
    }
    set cloned [concat {*}[dict values $clones]]
    dict for {name cell} $db_cells {
        lassign $cell master pins
        if {[dict get $functions $master] ne "cut" || $name in $cloned} continue
        if {![dict exists $new_cells $name]} {
            lappend removed $name
        }
    }

    # changed output ports, but for the scan outputs that the RTL ties low
    set port_roots {}
    set scan_outputs [string map {\[ \\[ \] \\] %d *} $::scan_out_format]
    dict for {port entry} $new_ports {
        lassign $entry direction net
        if {$direction ne "OUTPUT" || [string match $scan_outputs $port]} continue
        set db_net [lindex [dict get $db_ports $port] 1]
        if {[info exists db_values($db_net)] && [info exists new_values($net)]
            && $db_values($db_net) == $new_values($net)} continue
        lappend port_roots [list $port $net]
    }

    # cones
    foreach root $roots {
        lassign $root name pin net
        lappend ::eco_root_refs [list $name $pin [eco_need $net $new_cells $db_cells $db_ports $functions new_values db_values]]
    }
    set port_refs {}
    foreach root $port_roots {
        lassign $root port net
        lappend port_refs [list $port [eco_need $net $new_cells $db_cells $db_ports $functions new_values db_values]]
    }
    return [dict create roots $::eco_root_refs ports $port_refs removed $removed \
        copied $::eco_copied inverted $::eco_inverted cuts $::eco_new_cuts]
}

# Lookups that the plan and the rewiring share: database nets by the low
# bits of their values, drivers and input ports of the new netlist, and the
# database's tie nets.
proc eco_index {new_cells new_ports db_cells db_values_name} {
    upvar 1 $db_values_name db_values
    # database nets by the low bits of their values
    array unset ::eco_by_key
    foreach net [array names db_values] {
        lappend ::eco_by_key([expr {$db_values($net) & 0x3fffffffffffffff}]) $net
    }

    # drivers in the new netlist
    set ::eco_new_driver {}
    dict for {name cell} $new_cells {
        lassign $cell master pins
        foreach pin [eco_outputs $master] {
            if {[dict exists $pins $pin]} {
                dict set ::eco_new_driver [dict get $pins $pin] [list $name $pin]
            }
        }
    }
    set ::eco_new_port_net {}
    dict for {port entry} $new_ports {
        lassign $entry direction net
        if {$direction eq "INPUT"} {
            dict set ::eco_new_port_net $net $port
        }
    }

    set ::eco_db_tie {}
    set ::eco_db_buffered {}
    dict for {name cell} $db_cells {
        lassign $cell master pins
        if {[string match TIE* $master]} {
            foreach {pin net} $pins {
                dict set ::eco_db_tie $net $name
            }
        }
        if {[regexp {^(BUF|HB)} $master] && [dict exists $pins A] && [dict exists $pins Y]} {
            dict set ::eco_db_buffered [dict get $pins Y] [dict get $pins A]
        }
    }
}

# Buffers between a database net and the logic that drives it.
proc eco_buffer_depth {net} {
    set depth 0
    while {[dict exists $::eco_db_buffered $net] && $depth < 64} {
        set net [dict get $::eco_db_buffered $net]
        incr depth
    }
    return $depth
}

# Of the database nets that carry one value, the one with the fewest
# buffers ahead of it. The first found could be a repair buffer's output
# at the far end of a chain: in R58's top the addend's new bits hung behind
# two buffers, 47 ps later than the net that feeds them.
proc eco_nearest {candidates value values_name} {
    upvar 1 $values_name values
    set best ""
    foreach candidate $candidates {
        if {$values($candidate) != $value} continue
        if {$best eq "" || [eco_buffer_depth $candidate] < [eco_buffer_depth $best]} {
            set best $candidate
        }
    }
    return $best
}

# The database net (db:NAME) or new net (new:NAME) that carries a net of
# the new netlist.
proc eco_need {net new_cells db_cells db_ports functions new_values_name db_values_name} {
    upvar 1 $new_values_name new_values $db_values_name db_values
    if {[dict exists $::eco_map $net]} {
        return [dict get $::eco_map $net]
    }

    # A net that an earlier round built is used again, never driven twice
    # (R57 drove three nets twice).
    if {[info exists ::eco_nets] && [dict exists $::eco_nets $net]} {
        dict set ::eco_map $net new:$net
        return new:$net
    }

    # free variables
    if {[dict exists $::eco_new_port_net $net]} {
        set port [dict get $::eco_new_port_net $net]
        set reference db:[lindex [dict get $db_ports $port] 1]
        dict set ::eco_map $net $reference
        return $reference
    }
    if {![dict exists $::eco_new_driver $net]} {
        error "net $net of the new netlist has no driver"
    }
    lassign [dict get $::eco_new_driver $net] driver driver_pin
    set master [lindex [dict get $new_cells $driver] 0]
    if {[dict get $functions $master] eq "cut"} {
        if {[dict exists $db_cells $driver]} {
            set db_pins [lindex [dict get $db_cells $driver] 1]
            if {![dict exists $db_pins $driver_pin]} {
                error "$driver/$driver_pin has no net in the database"
            }
            set reference db:[dict get $db_pins $driver_pin]
        } else {
            set reference new:$net
        }
        dict set ::eco_map $net $reference
        return $reference
    }

    # an equal or inverted database net, or a tie cell's
    set value $new_values($net)
    if {$value == 0 || $value == $::eco_ones} {
        foreach {tie_net tie} $::eco_db_tie {
            if {$db_values($tie_net) == $value} {
                dict set ::eco_map $net db:$tie_net
                return db:$tie_net
            }
        }
    } elseif {[eco_informative $value]} {
        set key [expr {$value & 0x3fffffffffffffff}]
        if {[info exists ::eco_by_key($key)]} {
            set candidate [eco_nearest $::eco_by_key($key) $value db_values]
            if {$candidate ne ""} {
                dict set ::eco_map $net db:$candidate
                return db:$candidate
            }
        }
        set inverse [expr {~$value & $::eco_ones}]
        set key [expr {$inverse & 0x3fffffffffffffff}]
        if {[info exists ::eco_by_key($key)]} {
            set candidate [eco_nearest $::eco_by_key($key) $inverse db_values]
            if {$candidate ne ""} {
                lappend ::eco_inverted [list $candidate $net]
                dict set ::eco_map $net new:$net
                return new:$net
            }
        }
    }

    # A buffer of the new netlist is left out: its net is its input's.
    lassign [dict get $new_cells $driver] master pins
    set expressions [dict get $functions $master]
    if {[dict size $expressions] == 1 && [lindex $expressions 1] eq {($v(A)) & $::eco_ones} && [dict exists $pins A]} {
        set reference [eco_need [dict get $pins A] $new_cells $db_cells $db_ports $functions new_values db_values]
        dict set ::eco_map $net $reference
        return $reference
    }

    # the driver is copied
    set outputs [eco_outputs $master]
    foreach {pin out} $pins {
        if {$pin in $outputs} {
            dict set ::eco_map $out new:$out
        }
    }
    set references {}
    foreach {pin in} $pins {
        if {$pin in $outputs} {
            lappend references $pin new:$in
        } else {
            lappend references $pin [eco_need $in $new_cells $db_cells $db_ports $functions new_values db_values]
        }
    }
    lappend ::eco_copied [list $driver $master $references]
    return [dict get $::eco_map $net]
}

# PATCH
# The plan applied to the database: new nets and cells, new registers as
# their scan twins on the same nets, roots moved to their new nets, and
# registers that the new netlist lacks taken out. Returns the new
# instances and the nets whose pins changed.
proc eco_apply {plan tag scan_enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set created {}
    set count 0

    # A round that only moves loads to database nets makes no net.
    if {![info exists ::eco_nets]} {
        set ::eco_nets {}
    }

    # copied cells
    foreach entry [dict get $plan copied] {
        lassign $entry source master references
        set inst [odb::dbInst_create $block [$db findMaster $master] ${tag}_[incr count]]
        foreach {pin reference} $references {
            [$inst findITerm $pin] connect [eco_net $reference $tag]
        }
        lappend created $inst
    }
    foreach entry [dict get $plan inverted] {
        lassign $entry db_net net
        set inst [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] ${tag}_[incr count]]
        [$inst findITerm A] connect [eco_net db:$db_net $tag]
        [$inst findITerm Y] connect [eco_net new:$net $tag]
        lappend created $inst
    }

    # new registers
    set ::eco_new_flops {}
    dict for {name cell} [dict get $plan cuts] {
        lassign $cell master pins
        if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
            error "$name ($master): only plain flops can be added"
        }
        set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
        if {[dict exists $pins QN]} {
            [$inst findITerm QN] connect [eco_net new:[dict get $pins QN] $tag]
        }
        [$inst findITerm SE] connect [port_net $scan_enable]
        lappend created $inst
        dict set ::eco_new_flops $name [dict get $pins CLK]
    }

    # roots
    foreach root [dict get $plan roots] {
        lassign $root name pin reference
        set iterm [[$block findInst $name] findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $iterm disconnect
            dict set ::eco_touched [$old getName] 1
        }
        $iterm connect [eco_net $reference $tag]
    }
    foreach root [dict get $plan ports] {
        lassign $root port reference
        set bterm [$block findBTerm $port]
        set old [$bterm getNet]
        $bterm disconnect
        dict set ::eco_touched [$old getName] 1
        $bterm connect [eco_net $reference $tag]
    }

    # registers taken out, each chain closed over the gap
    foreach name [dict get $plan removed] {
        set inst [$block findInst $name]
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            error "$name ([[$inst getMaster] getName]) is gone from the new netlist and is no register"
        }
        set scan_in [[$inst findITerm SI] getNet]
        set output [[$inst findITerm QN] getNet]
        if {$output ne "NULL"} {
            foreach iterm [$output getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    $iterm disconnect
                    $iterm connect $scan_in
                }
            }
            foreach bterm [$output getBTerms] {
                $bterm disconnect
                $bterm connect $scan_in
            }
            dict set ::eco_touched [$output getName] 1
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                dict set ::eco_touched [$net getName] 1
            }
        }
        odb::dbInst_destroy $inst
    }
    dict for {name -} $::eco_nets {
        dict set ::eco_touched $name 1
    }
    return $created
}

# A database net from a plan's reference, made for a new one.
proc eco_net {reference tag} {
    if {![info exists ::eco_nets]} {
        set ::eco_nets {}
    }
    set block [ord::get_db_block]
    regexp {^(db|new):(.*)$} $reference -> kind name
    if {$kind eq "db"} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "no net $name in the database"
        }
        return $net
    }
    if {![dict exists $::eco_nets $name]} {
        set net [odb::dbNet_create $block ${tag}_net_[expr {[dict size $::eco_nets] + 1}]]
        dict set ::eco_nets $name [$net getName]
    }
    return [$block findNet [dict get $::eco_nets $name]]
}

# DEAD LOGIC
# Cells whose outputs no longer reach a load are removed, over and over,
# starting from the nets that lost a pin. Registers, macros, clock cells
# and ties of other loads stay.
proc eco_sweep {functions} {
    set block [ord::get_db_block]
    set removed 0
    set queue [dict keys $::eco_touched]
    while {[llength $queue]} {
        set next {}
        foreach name $queue {
            set net [$block findNet $name]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]]} continue
            set loads 0
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {$loads} continue
            if {$driver eq ""} {
                odb::dbNet_destroy $net
                continue
            }
            set master [[$driver getMaster] getName]
            if {![dict exists $functions $master] || [dict get $functions $master] eq "cut"} continue
            set used 0
            foreach iterm [$driver getITerms] {
                if {![$iterm isOutputSignal]} continue
                set out [$iterm getNet]
                if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} {
                    set used 1
                }
            }
            if {$used} continue
            foreach iterm [$driver getITerms] {
                set in [$iterm getNet]
                if {$in eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
                if {[$iterm isOutputSignal]} {
                    $iterm disconnect
                    odb::dbNet_destroy $in
                } else {
                    lappend next [$in getName]
                    dict set ::eco_touched [$in getName] 1
                }
            }
            puts "eco: removed [$driver getName] ($master)"
            odb::dbInst_destroy $driver
            incr removed
        }
        set next [lsort -unique $next]
        set queue $next
    }
    return $removed
}

# PLACEMENT
# Each new cell starts at the centre of the cells that it shares a net
# with. New registers start at the centre of the anchor cells where the
# level's settings name them, and the logic between follows.
# Fill is taken out around each new cell's start, in a square that grows
# until it frees twice the new cells' area, and the legalizer places them with every other cell
# locked.
proc eco_place {created anchor} {
    set block [ord::get_db_block]
    set created_names {}
    foreach inst $created {
        dict set created_names [$inst getName] 1
    }
    set targets {}
    if {$anchor ne ""} {
        set x 0.0
        set y 0.0
        set found 0
        foreach inst [$block getInsts] {
            if {[string match $anchor [$inst getName]] && ![dict exists $created_names [$inst getName]]} {
                lassign [$inst getLocation] inst_x inst_y
                set x [expr {$x + $inst_x}]
                set y [expr {$y + $inst_y}]
                incr found
            }
        }
        if {!$found} {
            error "the anchor $anchor matches no cell"
        }
        puts "eco: anchor $anchor, $found cells"
        foreach inst $created {
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                dict set targets [$inst getName] [list [expr {$x / $found}] [expr {$y / $found}]]
            }
        }
    }
    set anchored [dict keys $targets]
    for {set pass 0} {$pass < 4} {incr pass} {
        foreach inst $created {
            if {[$inst getName] in $anchored} continue
            set x 0.0
            set y 0.0
            set found 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                if {[llength [$net getITerms]] > 24} continue

                # A new register's scan enable is the port's own net, whose
                # eight loads sit by the port on the south edge. It drew the
                # top's two registers to about (265, 9) um, 70 um from the
                # centre of their logic (run HE3).
                if {[[$iterm getMTerm] getName] in {SE SI}} continue
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} continue
                    set other_name [$other_inst getName]
                    if {[dict exists $created_names $other_name]} {
                        if {![dict exists $targets $other_name]} continue
                        lassign [dict get $targets $other_name] other_x other_y
                    } else {
                        lassign [$other_inst getLocation] other_x other_y
                    }
                    set x [expr {$x + $other_x}]
                    set y [expr {$y + $other_y}]
                    incr found
                }
            }
            if {$found} {
                dict set targets [$inst getName] [list [expr {$x / $found}] [expr {$y / $found}]]
            }
        }
    }

    # window of fill
    set area 0
    foreach inst $created {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        if {![dict exists $targets [$inst getName]]} {
            error "[$inst getName] has no placed neighbour"
        }
        lassign [dict get $targets [$inst getName]] x y
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
    }
    set fillers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            lappend fillers $inst
        }
    }
    set step [ord::microns_to_dbu 0.5]
    set free 0
    set taken 0
    set freed {}
    for {set margin $step} {$free < 2 * $area && $margin < 100 * $step} {incr margin $step} {
        set kept {}
        foreach inst $fillers {
            lassign [$inst getLocation] x y
            set near 0
            foreach inst_target [dict values $targets] {
                lassign $inst_target target_x target_y
                if {abs($x - $target_x) <= $margin && abs($y - $target_y) <= $margin} {
                    set near 1
                    break
                }
            }
            if {$near} {
                set master [$inst getMaster]
                set free [expr {$free + double([$master getWidth]) * [$master getHeight]}]
                lappend freed [list $x $y [$master getWidth]]
                odb::dbInst_destroy $inst
                incr taken
            } else {
                lappend kept $inst
            }
        }
        set fillers $kept
    }
    set margin [expr {$margin - $step}]
    puts "eco: $taken fill cells taken out within [ord::dbu_to_microns $margin] um of the new cells"

    # room for wide cells
    # The window above frees gaps about twice the margin wide, which can be
    # narrower than a new register (1.35 um), and the legalizer then finds
    # no site for it. Such a cell widens a window of its own until one row
    # in it holds a free run twice as wide as the cell, as the window above
    # frees twice the cells' area.
    # The anchored registers share one target, so each one also needs a
    # free slot of its width for every anchored register placed before it.
    # Without that, ECO (b) on HE41 freed 2.0 um around its first register
    # only, and six of its eleven found no site (DPL-0036, run HE43).
    set stacked 0
    foreach inst $created {
        set width [[$inst getMaster] getWidth]
        lassign [dict get $targets [$inst getName]] target_x target_y
        set cell_margin $margin
        set before $taken
        set slots 0
        if {[$inst getName] in $anchored} {
            incr stacked
            set slots [expr {2 * $stacked}]
        }
        while {[eco_free_run $freed $target_x $target_y $width $cell_margin] < 2 * $width ||
               [eco_free_slots $freed $target_x $target_y $width $cell_margin] < $slots} {
            incr cell_margin $step
            if {$cell_margin > 100 * $step} {
                error "[$inst getName]: no free run of its width within [ord::dbu_to_microns $cell_margin] um"
            }
            set kept {}
            foreach filler $fillers {
                lassign [$filler getLocation] x y
                if {$x >= $target_x - $cell_margin && $x <= $target_x + $width + $cell_margin && abs($y - $target_y) <= $cell_margin} {
                    lappend freed [list $x $y [[$filler getMaster] getWidth]]
                    odb::dbInst_destroy $filler
                    incr taken
                } else {
                    lappend kept $filler
                }
            }
            set fillers $kept
        }
        if {$taken > $before} {
            puts "eco: [$inst getName] took out [expr {$taken - $before}] more fill cells within [ord::dbu_to_microns $cell_margin] um"
        }
    }

    # legalization with the rest locked
    set status {}
    foreach inst [$block getInsts] {
        if {[dict exists $created_names [$inst getName]]} continue
        dict set status [$inst getName] [$inst getPlacementStatus]
        if {[$inst isPlaced]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name placement} $status {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus $placement
        }
    }
    set moved 0.0
    foreach inst $created {
        lassign [dict get $targets [$inst getName]] x y
        lassign [$inst getLocation] placed_x placed_y
        set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
    }
    puts "eco: [llength $created] new cells placed, at most [format %.1f [ord::dbu_to_microns [expr {int($moved)}]]] um from their targets"
    return $taken
}

# Free runs of sites in each row of a window around a cell's target, as
# {left right} pairs with touching runs joined: freed holds each taken
# fill cell's origin and width.
proc eco_free_runs {freed target_x target_y width margin} {
    set rows {}
    foreach entry $freed {
        lassign $entry x y length
        if {$x >= $target_x - $margin && $x <= $target_x + $width + $margin && abs($y - $target_y) <= $margin} {
            dict lappend rows $y [list $x [expr {$x + $length}]]
        }
    }
    set joined {}
    dict for {y runs} $rows {
        set start ""
        foreach run [lsort -integer -index 0 $runs] {
            lassign $run left right
            if {$start eq "" || $left > $end} {
                if {$start ne ""} {
                    lappend joined [list $start $end]
                }
                set start $left
                set end $right
            } else {
                set end [expr {max($end, $right)}]
            }
        }
        lappend joined [list $start $end]
    }
    return $joined
}

# Longest free run in the window.
proc eco_free_run {freed target_x target_y width margin} {
    set longest 0
    foreach run [eco_free_runs $freed $target_x $target_y $width $margin] {
        lassign $run start end
        set longest [expr {max($longest, $end - $start)}]
    }
    return $longest
}

# Cells of one width that the free runs of the window hold side by side.
proc eco_free_slots {freed target_x target_y width margin} {
    set slots 0
    foreach run [eco_free_runs $freed $target_x $target_y $width $margin] {
        lassign $run start end
        incr slots [expr {($end - $start) / $width}]
    }
    return $slots
}

# CLOCK AND SCAN
# A new register takes the clock leaf of the nearest register of the
# database that shares its clock in the new netlist. A leaf is a net that a
# cell of the clock network drives and whose loads are registers alone. A
# clock gate shares the ungated clock in the new netlist too, and taking
# its input net put three registers of ECO (b) on the net that feeds a
# gate, ahead of every leaf (run HE15).
proc eco_clock {new_cells} {
    set block [ord::get_db_block]
    set network [dict create]
    foreach name [clock_network_cells] {
        dict set network $name 1
    }
    dict for {name clock} $::eco_new_flops {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        set best ""
        set best_distance 1e18
        dict for {other cell} $new_cells {
            if {$other eq $name || [dict exists $network $other]} continue
            set pins [lindex $cell 1]
            if {![dict exists $pins CLK] || [dict get $pins CLK] ne $clock} continue
            set sibling [$block findInst $other]
            if {$sibling eq "NULL" || [dict exists $::eco_new_flops $other]} continue
            set sibling_clock [$sibling findITerm CLK]
            if {$sibling_clock eq "NULL" || [eco_leaf_fault [$sibling_clock getNet] $network] ne ""} continue
            lassign [$sibling getLocation] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $sibling
            }
        }
        if {$best eq ""} {
            error "$name: no register of the database on a clock leaf shares its clock $clock"
        }
        set leaf [[$best findITerm CLK] getNet]
        [$inst findITerm CLK] connect $leaf
        dict set ::eco_touched [$leaf getName] 1
        puts "eco: $name on clock leaf [$leaf getName] of [$best getName], [format %.1f [ord::dbu_to_microns [expr {int($best_distance)}]]] um away"
    }
}

# Why a net is no register clock leaf, or nothing if it is one: a cell of
# the clock network (the names in network) drives it, and every load is a
# register's clock pin.
proc eco_leaf_fault {net network} {
    if {$net eq "NULL"} {
        return "no net"
    }
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver [$inst getName]
        } elseif {[dict exists $network [$inst getName]]} {
            return "it feeds [$inst getName] ([[$inst getMaster] getName]) of the clock network"
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            incr registers
        }
    }
    if {$driver eq "" || ![dict exists $network $driver]} {
        return "no cell of the clock network drives it"
    }
    if {!$registers} {
        return "it reaches no register"
    }
    return ""
}

# Every new register must sit on a clock leaf; the stage stops otherwise.
proc eco_check_clock_leaves {names} {
    set block [ord::get_db_block]
    set network [dict create]
    foreach name [clock_network_cells] {
        dict set network $name 1
    }
    set faults {}
    foreach name $names {
        set net [[[$block findInst $name] findITerm CLK] getNet]
        set fault [eco_leaf_fault $net $network]
        if {$fault ne ""} {
            lappend faults "$name: clock net [expr {$net eq "NULL" ? "none" : [$net getName]}] is no register leaf, $fault"
        }
    }
    if {[llength $faults]} {
        error "new registers off the clock leaves:\n[join $faults \n]"
    }
    puts "eco: [llength $names] new registers on register clock leaves"
}

# A new register is spliced into the chain after the nearest chained
# register of the database: it takes that register's output as its scan
# input and hands its own output to the scan inputs that read it. New
# registers that pick the same register follow it in the order of the
# plan, each after the one before; spliced each right after the register,
# five of ECO (b) stood in the chain in reverse order (run HE15).
proc eco_scan {} {
    set block [ord::get_db_block]
    set chained {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $::eco_new_flops [$inst getName]]} continue
        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL"} continue
        foreach iterm [$output getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend chained $inst
                break
            }
        }
    }
    set groups [dict create]
    dict for {name clock} $::eco_new_flops {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        set best ""
        set best_distance 1e18
        foreach other $chained {
            lassign [$other getLocation] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $other
            }
        }
        set after $best
        if {[dict exists $groups [$best getName]]} {
            set after [$block findInst [lindex [dict get $groups [$best getName]] end]]
        }
        dict lappend groups [$best getName] $name
        set previous [[$after findITerm QN] getNet]
        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL"} {
            set output [pin_net $inst QN]
        }
        foreach iterm [$previous getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                $iterm disconnect
                $iterm connect $output
            }
        }
        [$inst findITerm SI] connect $previous
        dict set ::eco_touched [$previous getName] 1
        dict set ::eco_touched [$output getName] 1

        # The scan enable port's own net reached both new registers of the
        # top, placed by their logic, at 326.4 and 325.5 ps at SS (limit
        # 320 ps, run HE8), where their neighbours read a buffered branch.
        # A new register takes the scan enable of the chained register.
        set enable [[$best findITerm SE] getNet]
        set old_enable [[$inst findITerm SE] getNet]
        if {$enable ne "NULL" && $old_enable ne "NULL" && [$enable getName] ne [$old_enable getName]} {
            [$inst findITerm SE] disconnect
            [$inst findITerm SE] connect $enable
            dict set ::eco_touched [$old_enable getName] 1
            dict set ::eco_touched [$enable getName] 1
        }
        puts "eco: $name spliced into the chain after [$after getName], scan enable [[[$inst findITerm SE] getNet] getName]"
    }

    eco_check_chain_order $groups
}

# Each chained register of the database (a key of groups) must be followed
# in its chain by its new registers in the order given, then by the
# register that followed it before; the stage stops otherwise.
proc eco_check_chain_order {groups} {
    set block [ord::get_db_block]
    dict for {base names} $groups {
        set order [list $base]
        set net [[[$block findInst $base] findITerm QN] getNet]
        for {set k 0} {$k <= [llength $names]} {incr k} {
            set next {}
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend next [[$iterm getInst] getName]
                }
            }
            if {[llength $next] != 1} {
                error "the chain after $base reaches [llength $next] scan inputs at [$net getName]"
            }
            lappend order [lindex $next 0]
            set net [[[$block findInst [lindex $next 0]] findITerm QN] getNet]
        }
        if {[lrange $order 1 end-1] ne $names} {
            error "the chain after $base runs [join $order { -> }], not in the order spliced"
        }
        puts "eco: chain [join $order { -> }]"
    }
}

# NAMED NETS
# A net that keeps its RTL name in both netlists but changes its function
# is rebuilt from the new netlist, and the database's loads move to it, so
# that the logic behind it is kept rather than copied. Nets that synthesis
# or repair named are left alone. Returns the new cells.
proc eco_rewire {new_logic db_logic functions new_values_name db_values_name tag scan_enable} {
    upvar 1 $new_values_name new_values $db_values_name db_values
    lassign $new_logic new_cells new_ports
    lassign $db_logic db_cells db_ports
    eco_index $new_cells $new_ports $db_cells db_values
    set ::eco_loads_moved 0
    set db_driven {}
    dict for {name cell} $db_cells {
        lassign $cell master pins
        if {[dict get $functions $master] eq "cut"} continue
        foreach pin [eco_outputs $master] {
            if {[dict exists $pins $pin]} {
                dict set db_driven [dict get $pins $pin] 1
            }
        }
    }
    set ::eco_map {}
    set ::eco_copied {}
    set ::eco_inverted {}
    set ::eco_new_cuts {}
    set candidates {}
    dict for {net driver} $::eco_new_driver {
        if {[regexp {^(_|net[0-9]|place[0-9]|clknet|split|rebuffer|hold|wire[0-9]|eco_)} $net]} continue
        if {![dict exists $db_driven $net] || ![info exists db_values($net)]} continue
        if {[dict get $functions [lindex [dict get $new_cells [lindex $driver 0]] 0]] eq "cut"} continue
        if {$new_values($net) == $db_values($net)} continue
        if {[info exists ::eco_rewired] && [dict exists $::eco_rewired $net]} continue
        dict set candidates $net 1
    }

    # Only the first changed names along each path are rebuilt in a round,
    # since the logic behind them may then match again.
    set moves {}
    dict for {net -} $candidates {
        set ::eco_seen {}
        if {[eco_behind $net $net $candidates $new_cells $functions]} continue
        lappend moves [list $net [eco_need $net $new_cells $db_cells $db_ports $functions new_values db_values]]
    }
    if {![llength $moves]} {
        return {}
    }
    set plan [dict create roots {} ports {} removed {} copied $::eco_copied inverted $::eco_inverted cuts {}]
    set created [eco_apply $plan ${tag}_named $scan_enable]
    set block [ord::get_db_block]
    foreach move $moves {
        lassign $move name reference
        set old [$block findNet $name]
        set new [eco_net $reference ${tag}_named]
        if {$old eq $new || [llength [$old getBTerms]]} continue
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getInst] in $created} continue
            $iterm disconnect
            $iterm connect $new
        }
        dict set ::eco_touched $name 1
        dict set ::eco_rewired $name 1
        incr ::eco_loads_moved
        puts "eco: loads of $name moved to the rebuilt net [$new getName]"
    }
    return $created
}

# Whether another of the named candidates lies in a net's cone in the new
# netlist.
proc eco_behind {net start candidates new_cells functions} {
    if {[dict exists $::eco_seen $net]} {
        return 0
    }
    dict set ::eco_seen $net 1
    if {$net ne $start && [dict exists $candidates $net]} {
        return 1
    }
    if {![dict exists $::eco_new_driver $net]} {
        return 0
    }
    lassign [dict get $::eco_new_driver $net] driver driver_pin
    lassign [dict get $new_cells $driver] master pins
    if {[dict get $functions $master] eq "cut"} {
        return 0
    }
    set outputs [eco_outputs $master]
    foreach {pin in} $pins {
        if {$pin in $outputs} continue
        if {[eco_behind $in $start $candidates $new_cells $functions]} {
            return 1
        }
    }
    return 0
}

# Nets whose wire ends on a line of the global routing grid inside the
# bounding box of one of their own cell pins, each as net, pin, end and
# layer. Such an end is a stub that an earlier detailed route cut at a
# worker's edge and left over the pin, away from its access points. The
# router's workers have edges on those lines, and one that holds markers
# takes the pin in through the stub and stops if none of its access points
# lies inside: DRT-1231 at cfg_wdata[19]/SE in run HE15, where the base's
# stub ends at x = 352.26 um, the east edge of a worker of the second
# optimization iteration (seven gcells of 0.57 um from an offset of -5)
# that held new cells of ECO (b).
proc pin_stub_nets {} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set lines_x [dict create]
    set lines_y [dict create]
    foreach x [$grid getGridX] {
        dict set lines_x $x 1
    }
    foreach y [$grid getGridY] {
        dict set lines_y $y 1
    }
    set decoder [odb::dbWireDecoder]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
        $decoder begin [$net getWire]
        for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
            if {$op != $odb::dbWireDecoder_POINT_EXT} continue
            lassign [$decoder getPoint_ext] x y extension
            if {$extension != 0 || (![dict exists $lines_x $x] && ![dict exists $lines_y $y])} continue
            foreach iterm [$net getITerms] {
                if {![[[$iterm getInst] getMaster] isCore]} continue
                set box [$iterm getBBox]
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    lappend found [list [$net getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
                        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [[$decoder getLayer] getName]]
                }
            }
        }
    }
    return $found
}
