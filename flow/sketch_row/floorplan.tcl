# BANKS
# Sixteen banks fill the north edge in two stacked rows of eight. They
# stand in facing pairs, the left one mirrored, so that the pin edges of a
# pair share one channel. The back gaps and the margins at the core's edge
# take what the banks and the pin channels leave of the width.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

set banks [instances_of fakeregfile_128x64]
if {[llength $banks] != 16} {
    error "expected 16 banks, found [llength $banks]"
}

set master [[ord::get_db] findMaster fakeregfile_128x64]
set bank_width [ord::dbu_to_microns [$master getWidth]]
set bank_height [ord::dbu_to_microns [$master getHeight]]
set gap [expr {($core_x1 - $core_x0 - 8 * $bank_width - 4 * $bank_pin_channel) / 5.0}]
if {$gap > 10.0} {
    error "bank gaps of $gap um exceed the 10 um channel limit"
}

# place_macro moves a bank up onto the M4 track grid of its pins, so the
# top row starts one track below the core's edge.
set track [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]
set y [expr {$core_y1 - $bank_height - $track}]
set index 0
foreach stack {upper lower} {
    set x [expr {$core_x0 + $gap}]
    for {set pair 0} {$pair < 4} {incr pair} {
        place_macro -macro_name [lindex $banks $index] -location [list $x $y] -orientation MY
        set right [expr {$x + $bank_width + $bank_pin_channel}]
        place_macro -macro_name [lindex $banks [expr {$index + 1}]] -location [list $right $y] -orientation R0
        set x [expr {$right + $bank_width + $gap}]
        incr index 2
    }
    set placed [[$block findInst [lindex $banks [expr {$index - 1}]]] getBBox]
    set y [expr {[ord::dbu_to_microns [$placed yMin]] - $bank_height}]
}

# PINS
# Ops and their late group run west of the clock, configuration, test and
# results east of it, so the top's row_bus slice sees the same order under
# every row.
set west_pins [port_names op_valid op_sweep op_key* op_len* op_now* op_charge op_byte_rate* op_pkt_rate*]
set east_pins [port_names rst_n scan_en scan_in* scan_out* cfg_wr cfg_rd cfg_addr* cfg_wdata* cfg_rdata* \
    res_valid res_byte_level* res_pkt_level* res_ecc_corr res_ecc_uncorr res_ready]

set centre [expr {([ord::dbu_to_microns [[$block getDieArea] xMax]]) / 2.0}]
place_pin_line {clk} south $centre 0 $pin_layer
place_pin_line [lreverse $west_pins] south [expr {$centre - $pin_pitch}] -$pin_pitch $pin_layer
place_pin_line $east_pins south [expr {$centre + $pin_pitch}] $pin_pitch $pin_layer
