foreach file {kit session checks} {
    source flow/lib/$file.tcl
}
source flow/$::env(LEVEL)/setup.tcl
set final $::env(FINAL)
set out $::env(OUT)
set view $::env(VIEW)

# A hardened block's timing views come from the revision being handed off,
# which keeps them beside its final database.
proc macro_lib {master corner} {
    if {$master in $::hardened_blocks} {
        return $::env(BLOCK_VIEWS)/${master}_$corner.lib
    }
    return $::platform_dir/lib/NLDM/$master.lib
}

# Every view is checked after it is written, since a writer can leave an
# empty file without an error.
proc check_written {args} {
    foreach file $args {
        if {![file exists $file] || [file size $file] == 0} {
            error "handoff: $file was not written"
        }
    }
}

# TOP TIMING MODEL
# The top's model is written in an sta session with both levels linked as
# their delivered netlists and parasitics. With the rows as their timing
# views, write_timing_model gave each clock tree arc only the latency to
# a row's clock pin and left out the row's own tree (326.8 ps at SS where
# row 0's earliest register comes at 506.5 ps, run HI2), as it did in R84.
# Timed flat, the rows' registers are the block's own clock sinks.
if {$view eq "lib" && [llength $hardened_blocks]} {
    set corner $::env(CORNER)
    set delivered $::env(DELIVERED)
    suppress_msg 1212
    foreach lib [cell_libs $corner] {
        read_liberty $lib
    }
    foreach master $macro_masters {
        if {$master ni $hardened_blocks} {
            read_liberty [macro_lib $master $corner]
        }
    }
    foreach master $hardened_blocks {
        read_verilog $delivered/$master/$master.v
    }
    read_verilog $out/$top.v
    link_design -no_black_boxes $top
    set blocks {}
    foreach master $hardened_blocks {
        foreach block [get_cells -quiet -filter "ref_name==$master" *] {
            if {![get_property $block is_hierarchical]} {
                error "handoff: [get_full_name $block] is not linked as the netlist of $master"
            }
            lappend blocks $block
        }
    }
    if {![llength $blocks]} {
        error "handoff: no instance of $hardened_blocks in $out/$top.v"
    }

    # The row's SPEF names inner nodes of its port nets in coupling
    # entries, which the timer cannot find as pins.
    suppress_msg 1652
    read_spef $out/${top}_$corner.spef
    foreach block $blocks {
        set master [get_property $block ref_name]
        read_spef -path [get_full_name $block] $delivered/$master/${master}_$corner.spef
    }

    # The model would count the ports' driving cell into every arc, the
    # clock's included, and this timer also keeps the constraints' 10 fF
    # output load in each clock-to-output arc under the reader's own load
    # (28 ps at verd_exact at SS), so both are left out. The reader adds
    # its own driver and load.
    rename set_driving_cell set_driving_cell_ignored
    proc set_driving_cell {args} {}
    rename set_load set_load_ignored
    proc set_load {args} {}

    # The model makes its check and clock-to-output arcs only against a
    # clock's source pins that are ports of the cell, so every AXI4-Lite
    # arc of the generated axi_clk, whose source is the clock gate's
    # output, was dropped (R120). The flow's constraints time those
    # registers on clk through their gate (flow/policer/setup.tcl), along
    # the same clock paths, so their arcs stand against the clk pin with
    # the margins that axi_clk gives. That these ports move only on every
    # other clk edge is left to the reader (integration notes, section
    # Delivered views).
    set ::clock_tree_built 1
    read_sdc $sdc_func
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
    check_written $out/${top}_$corner.lib
    exit
}

# A rectangle less another, as up to four rectangles.
proc rect_minus {rect cut} {
    lassign $rect x0 y0 x1 y1
    lassign $cut cx0 cy0 cx1 cy1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
        return [list $rect]
    }
    set pieces {}
    if {$cy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $cy0] }
    if {$cy1 < $y1} { lappend pieces [list $x0 $cy1 $x1 $y1] }
    set low [expr {max($y0, $cy0)}]
    set high [expr {min($y1, $cy1)}]
    if {$cx0 > $x0} { lappend pieces [list $x0 $low $cx0 $high] }
    if {$cx1 < $x1} { lappend pieces [list $cx1 $low $x1 $high] }
    return $pieces
}

# One shape of the level: its parts inside the pin bands, less the pins of
# its layer, join the band obstructions of that layer.
proc band_shape {layer x0 y0 x1 y1} {
    upvar #0 band_strips strips band_pins pins band_obstructions obstructions
    if {[$layer getType] ne "ROUTING"} {
        return
    }
    set name [$layer getName]
    foreach strip $strips {
        lassign $strip sx0 sy0 sx1 sy1
        set part [list [expr {max($x0, $sx0)}] [expr {max($y0, $sy0)}] [expr {min($x1, $sx1)}] [expr {min($y1, $sy1)}]]
        lassign $part px0 py0 px1 py1
        if {$px0 >= $px1 || $py0 >= $py1} continue
        set pieces [list $part]
        if {[dict exists $pins $name]} {
            foreach pin [dict get $pins $name] {
                set pieces [concat {*}[lmap piece $pieces {rect_minus $piece $pin}]]
            }
        }
        foreach piece $pieces {
            dict set obstructions $name $piece 1
        }
    }
}

# PIN ACCESS
# write_abstract_lef -bloat_occupied_layers covers each layer with one
# rectangle over the whole block, the pins included. The top keeps no band
# free along its edges and routes into its pins there, so on each edge
# that has pins the rectangle stops at the core margin, which holds no
# cell, and the obstructions in that band are the level's own wires, vias
# and supply shapes less its pins. The chip reaches each pin from outside
# the die along its layer.
proc open_pin_bands {block lef def band} {
    global band_strips band_pins band_obstructions
    set die [$block getDieArea]
    set dx0 [$die xMin]
    set dy0 [$die yMin]
    set dx1 [$die xMax]
    set dy1 [$die yMax]

    # Pins and the edges they sit on
    set band_pins {}
    set edges {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
                dict lappend band_pins [[$box getTechLayer] getName] [list $x0 $y0 $x1 $y1]
                if {$x0 == $dx0} { lappend edges west }
                if {$x1 == $dx1} { lappend edges east }
                if {$y0 == $dy0} { lappend edges south }
                if {$y1 == $dy1} { lappend edges north }
            }
        }
    }
    set edges [lsort -unique $edges]
    set strip_of [dict create \
        west [list $dx0 $dy0 [expr {$dx0 + $band}] $dy1] \
        east [list [expr {$dx1 - $band}] $dy0 $dx1 $dy1] \
        south [list $dx0 $dy0 $dx1 [expr {$dy0 + $band}]] \
        north [list $dx0 [expr {$dy1 - $band}] $dx1 $dy1]]
    set band_strips [lmap edge $edges {dict get $strip_of $edge}]

    # Cells in a band would bring their own shapes, which are not
    # collected.
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        foreach strip $band_strips {
            lassign $strip sx0 sy0 sx1 sy1
            if {[$box xMin] < $sx1 && [$box xMax] > $sx0 && [$box yMin] < $sy1 && [$box yMax] > $sy0} {
                error "$lef: [$inst getName] lies in the pin band"
            }
        }
    }

    # Wires, vias and supply shapes in the bands
    set band_obstructions {}
    set low_x [expr {$dx0 + $band}]
    set high_x [expr {$dx1 - $band}]
    set low_y [expr {$dy0 + $band}]
    set high_y [expr {$dy1 - $band}]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    lassign [$sbox getViaXY] x y
                    set via [$sbox getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getTechVia]
                    }
                    foreach box [$via getBoxes] {
                        band_shape [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
                    }
                } elseif {[$sbox xMin] < $low_x || [$sbox xMax] > $high_x || [$sbox yMin] < $low_y || [$sbox yMax] > $high_y} {
                    band_shape [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
                }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set paths [odb::new_dbWirePathItr]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape xMin] >= $low_x && [$shape xMax] <= $high_x && [$shape yMin] >= $low_y && [$shape yMax] <= $high_y} continue
                if {[$shape isVia]} {
                    set point [$path_shape cget -point]
                    set x [$point getX]
                    set y [$point getY]
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    foreach box [$via getBoxes] {
                        band_shape [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
                    }
                } else {
                    band_shape [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                }
            }
        }
        odb::delete_dbWirePathItr $paths
    }

    # The router's patches are rectangles at a point of a path, which the
    # path iterator leaves out and the wire decoder cannot return here, so
    # they are read from the level's DEF.
    set tech [[$block getDb] getTech]
    set file [open $def]
    set text [read $file]
    close $file
    set routing [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
    set patches 0
    foreach line [regexp -all -inline {[^\n]*RECT[^\n]*} $routing] {
        if {![regexp {(?:NEW|ROUTED) (\S+)(?: TAPER| TAPERRULE \S+| MASK \d+)* \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y left bottom right top]} {
            error "$def: unparsed patch: $line"
        }
        band_shape [$tech findLayer $layer] [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]
        incr patches
    }

    # Each routing layer's rectangle stops at the bands, and the band
    # shapes follow it.
    set file [open $lef]
    set text [read $file]
    close $file
    set obstructions [string first "  OBS" $text]
    set lines [split [string range $text 0 [expr {$obstructions - 1}]] \n]
    set layer ""
    set opened {}
    foreach line [split [string range $text $obstructions end] \n] {
        regexp {^\s*LAYER (\S+) ;} $line -> layer
        if {[dict exists $band_obstructions $layer] || [regexp {^M\d+$} $layer]} {
            if {[regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+) ;$} $line -> lead x0 y0 x1 y1]} {
                if {$layer in $opened} {
                    error "$lef: more than one obstruction on $layer"
                }
                lappend opened $layer
                lassign [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}] x0 y0 x1 y1
                if {"west" in $edges} { set x0 [expr {max($x0, $low_x)}] }
                if {"east" in $edges} { set x1 [expr {min($x1, $high_x)}] }
                if {"south" in $edges} { set y0 [expr {max($y0, $low_y)}] }
                if {"north" in $edges} { set y1 [expr {min($y1, $high_y)}] }
                set rects [list [list $x0 $y0 $x1 $y1]]
                if {[dict exists $band_obstructions $layer]} {
                    lappend rects {*}[lsort -dictionary [dict keys [dict get $band_obstructions $layer]]]
                }
                foreach rect $rects {
                    lappend lines "$lead[join [lmap value $rect {format %.3f [ord::dbu_to_microns $value]}]] ;"
                }
                continue
            }
        }
        lappend lines $line
    }
    foreach layer [dict keys $band_obstructions] {
        if {$layer ni $opened} {
            error "$lef: shapes in the pin band on $layer, which has no obstruction"
        }
    }
    set file [open $lef w]
    puts -nonewline $file [join $lines \n]
    close $file
    puts "pin bands of [ord::dbu_to_microns $band] um on [join $edges {, }], $patches patches read: [join [lmap layer $opened {format "%s %d" $layer [expr {[dict exists $band_obstructions $layer] ? [dict size [dict get $band_obstructions $layer]] : 0}]}] {, }] band obstructions"
}

read_db $final/9_final.odb

# LAYOUT VIEWS
# The plain netlist leaves out cells without a signal pin (taps and
# fillers). The netlist with supplies keeps every cell, as LVS of the GDS
# needs them.
if {$view eq "layout"} {
    set block [ord::get_db_block]
    set lef $out/$top.lef

    # A partition hands off the abstract stage's LEF, with which the level
    # above was placed, routed and signed off. Its obstructions start above
    # the pin band that the partition keeps free (flow/stages/abstract.tcl).
    if {[info exists pin_band]} {
        set file [open $::env(BLOCK_VIEWS)/$top.lef]
        set text [read $file]
        close $file
        set file [open $lef w]
        puts -nonewline $file $text
        close $file
    } else {
        write_abstract_lef -bloat_occupied_layers $lef
    }

    set physical {}
    foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
        set signals [lsearch -all -inline -not -regexp [lmap pin [$master getMTerms] { $pin getSigType }] {POWER|GROUND}]
        if {![llength $signals]} {
            lappend physical [$master getName]
        }
    }
    puts "cells without signal pins, left out of $top.v: [join $physical]"
    write_verilog -remove_cells $physical $out/$top.v
    write_verilog -include_pwr_gnd $out/$top.pg.v

    write_def $out/$top.def
    if {![info exists pin_band]} {
        open_pin_bands $block $lef $out/$top.def [ord::microns_to_dbu $core_margin]
    }
    check_written $out/$top.lef $out/$top.v $out/$top.pg.v $out/$top.def
    exit
}

# PARASITICS
# The kit has one set of extraction rules, so every corner's SPEF carries
# the same values. Extraction drops the router's patches from the database
# in memory, so it runs in a session that writes no layout view.
if {$view eq "spef"} {
    set corner $::env(CORNER)
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/${top}_$corner.spef
    check_written $out/${top}_$corner.spef
    exit
}

# PARTITION TIMING MODEL
# One corner a session: with several loaded, every view got the slow
# corner's clock-to-output. The partition's view gets the port tables of
# the abstract stage, so that the chip times the rows as the top's flow
# and sign-off do.
if {$view eq "lib"} {
    source flow/lib/port_timing.tcl
    set corner $::env(CORNER)
    read_libraries $corner
    write_level_view ${top}_$corner $top constraints/$top.func.sdc $out/${top}_$corner.spef \
        $out/${top}_$corner.lib $scan_enable
    check_written $out/${top}_$corner.lib
    exit
}

# CONSTRAINTS
# The project's constraints place each port budget at a reference pin near
# the mean clock arrival of the built tree. That pin is chosen here with
# every corner loaded, so that it serves all of them, and written out with
# the rest, so that the chip needs none of the project's Tcl. The kit's
# clock gates pass no clock under the shift mode's case analysis, so the
# sequential views are the copies without that arc condition, as in the
# project's flat timing.
if {$view eq "sdc"} {
    set mode $::env(MODE)
    suppress_message STA 1212
    define_corners SS TT FF
    foreach corner {SS TT FF} {
        foreach lib [cell_libs $corner] {
            if {[string match *_SEQ_* $lib]} {
                set lib build/kit/seq/[file tail $lib]
            }
            read_liberty -corner $corner $lib
        }
        foreach master $macro_masters {
            read_liberty -corner $corner [macro_lib $master $corner]
        }
    }
    foreach corner {SS TT FF} {
        read_spef -corner $corner $out/${top}_$corner.spef
    }
    set ::clock_tree_built 1
    read_constraints constraints/$top.$mode.sdc
    write_sdc -no_timestamp -digits 3 $out/$top.$mode.sdc
    check_written $out/$top.$mode.sdc
    exit
}

error "handoff: no view $view"
