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
