# COLOR REGION
# The compare of the coloring stage reads the threshold macros at the east
# end, and its registers on both sides of it, the chosen units, the verdict
# and the request, are held to the east 110 um of the strip. Left free, the
# placer put the units and the request towards the west, and the stage
# missed by 72 ps on two long wires (run R17). The centre minimum and the
# delay lines from the west stay free.
set block [ord::get_db_block]
set core [$block getCoreArea]
# The box reaches the die's edges, so that the verdict ports' buffers,
# which placement puts at the pins, fall in it and join the group. It also
# covers row 3 above it: a repair buffer that placement put just inside the
# row's edge belonged to no group and could not leave the region (DPL-0036,
# run R42).
set color_width [ord::microns_to_dbu 110.0]
set die [$block getDieArea]
set region [odb::dbRegion_create $block color]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {[$core xMax] - $color_width}] [$die yMin] [$die xMax] [$die yMax]
set group [odb::dbGroup_create $region color]
set members {u_color.*_s15* u_color.u_gate_east.* u_color.u_gate_request.* u_color.fill_count* u_color.command_pending*
    u_color.execute* verd_* request_s16* request_byte_level_s16* request_pkt_level_s16*}
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $members {
        if {[string match $pattern $name]} {
            $group addInst $inst
            break
        }
    }
}
puts "region color holds [llength [$group getInsts]] cells"

# GATHER REGIONS
# The gather registers of each pair of rows take the smaller of the two
# rows' results. Left free, the placer pulled those of rows 0 and 1 east to
# the centre registers (x up to 263 um, row 0's pins near 83 um and row 1's
# near 226 um), and the compare behind row 0 missed by 41.5 ps at global
# route (run R50). The registers, their gate and the compare before them
# are held in the channel under the two rows, centred on the mean x of the
# rows' result pins. Held without the compare, the registers pulled it out
# of the strip's middle, the exact table's late stages moved east and the
# write-back into its state macros crossed the strip (run R51). The wire
# from the gather to the centre registers has no logic and 396 ps of slack.
set gather_half_width [ord::microns_to_dbu 12.0]
set result_bits {byte 24 pkt 16}
foreach pair {0 1} {
    set xs {}
    set pin_y 0
    foreach row [list u_row[expr {2 * $pair}] u_row[expr {2 * $pair + 1}]] {
        foreach iterm [[$block findInst $row] getITerms] {
            if {![string match res_*_level* [[$iterm getMTerm] getName]]} continue
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            set pin_y $y
        }
    }
    set centre_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set members {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^gather_(byte|pkt)_level_s12\\?\[([0-9]+)\\?\]$} $name found kind bit]} {
            if {$bit / [dict get $result_bits $kind] == $pair} {
                lappend members $inst
            }
        } elseif {[regexp {^u_row_bus\.g_gather\\?\[([0-9])\\?\]\.} $name found gate_pair] && $gate_pair == $pair} {
            lappend members $inst
        }
    }

    # Compare cells
    # Each register's and the gate's inputs are followed back through the
    # logic to a register, a macro or a port. Tie cells are shared by the
    # whole top and stay free.
    set nets {}
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {D E}} {
                lappend nets [$iterm getNet]
            }
        }
    }
    set compare {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [string match {*DFF*} $master] || [regexp {^(SDF|ICG|TIE|DHL|DLL|fake)} $master]} continue
        if {[dict exists $compare [$inst getName]]} continue
        dict set compare [$inst getName] $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }

    set region [odb::dbRegion_create $block gather_$pair]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {$centre_x - $gather_half_width}] [ord::microns_to_dbu $strip_top] \
        [expr {$centre_x + $gather_half_width}] $pin_y
    set group [odb::dbGroup_create $region gather_$pair]
    set area 0.0
    foreach inst [concat $members [dict values $compare]] {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    puts [format "region gather_%d at x %.1f um holds %d cells (%d of the compare), %.1f um2" $pair \
        [ord::dbu_to_microns $centre_x] [llength [$group getInsts]] [dict size $compare] $area]
}
