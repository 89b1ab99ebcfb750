set top policer
set hardened_blocks {sketch_row}
set macro_masters {fakeram7_128x64 fakeregfile_128x64 fakeram7_64x28 sketch_row}
set sdc_signoff constraints/policer.func.sdc

# FLOW CONSTRAINTS
# With both corners in one session, the generated axi_clk took the slow
# corner's latency at the fast one and the fast latency at the slow one,
# so the flow saw -252.6 ps of hold where each corner alone gives -67.9
# and -69.8 (run R24). The flow reads the sign-off constraints without
# axi_clk: its registers take clk through their gate, which gives every
# path between the two clocks the same setup and hold edges. Paths inside
# the AXI clock get one clk cycle instead of two, and the AXI ports keep
# their 720 ps against an AXI register's clock pin.
set sdc_func build/policer/flow.func.sdc
set file [open $sdc_signoff]
set flow_constraints [read $file]
close $file
foreach {old new times} {
    "create_generated_clock -name axi_clk -source \[get_ports clk\] -edges {1 2 5} \\\n    \[get_pins u_clock_reset.axi_clock_gate.u_cell/GCLK\]\n" "" 1
    "\[get_clocks {clk axi_clk}\]" "\[get_clocks clk\]" 2
    "\[at_mean_arrival axi_clk\]" "\[list -clock clk -reference_pin \[get_pins u_axi_regs.slave.read_ready/CLK\]\]" 1
    "-max 880 \$axi_inputs" "-max 80 \$axi_inputs" 1
    "-max 880 \$axi_outputs" "-max 80 \$axi_outputs" 1
} {
    set found [llength [regexp -all -inline -indices ***=$old $flow_constraints]]
    if {$found != $times} {
        error "flow constraints: found $found times, not $times, in $sdc_signoff: $old"
    }
    set flow_constraints [string map [list $old $new] $flow_constraints]
}
file mkdir [file dirname $sdc_func]
set file [open $sdc_func w]
puts -nonewline $file $flow_constraints
close $file
set sdc_shift constraints/policer.shift.sdc
# Inputs with a bounded delay and no clock, as the constraints set them.
set asynchronous_inputs {rst_n s_axi_aresetn}

# SYNTHESIS
# The cones behind the SRAMs' read data and the rows' outputs are mapped
# alone, for the time left after the register file's 240 ps read or the
# rows' 300 ps output budget: mapped with the rest, the exact table's state
# read kept a ripple subtraction and missed by 47 ps after placement (run
# R9), and the gather's pairwise minimum took 560 ps behind the rows'
# outputs and missed by 202 ps after the clock tree (run R23).
set abc_read_delay_ps 300
# The exact table's addend subtracts the drain's two halves from the
# length in two chained adders. With the default Brent-Kung carries, the
# mapping kept a ripple of nine MAJ cells in the second and took 714 ps of
# cells in 24 levels (run R50). Kogge-Stone carries take it to 18 levels.
set synth_extra_maps {+/choices/kogge-stone.v}
# The row bus has a valid, sweep, charge and reset register for each row,
# so that each is placed by its row. With the same input and clock, the
# four copies were merged into one register, and the valid and sweep ones
# further into u_color's and u_exact_table's registers of the same input:
# row 3's op_valid then came from u_color through six buffers and missed
# setup by 7.8 ps (run R111). These sixteen are kept as written.
set synth_keep_registers {
    w:u_row_bus.op_valid w:u_row_bus.op_sweep w:u_row_bus.op_charge w:u_row_bus.row_rst_n
    %u %u %u %ci1:+[Q] t:$dff %i
}
set abc_delay_ps 600
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.9

# FLOORPLAN
# The die is sized from the rows and the tallest strip macro. Four rows
# along the north with 5 um channels set the width. The strip below them is
# just tall enough for the exact table's state macros (33.6 um, upright),
# and the channel between the strip and the rows takes what a 4:1 outline
# leaves, within 5 to 10 um. Rows stand on a 0.432 um grid in x, a multiple
# of both the site (0.054 um) and the M5 pitch (0.048 um) that their pins
# keep, and on the cell rows' 0.27 um in y. This gives 571.104 x 142.83 um
# with a 9.87 um channel above the strip.
set grid_x 0.432
set grid_y 0.27
set core_margin 1.08
set row_channel 5.0
set strip_channel {5.0 10.0}
set aspect 4.0
set macro_pin_channel 10.0
set macro_halo {2.0 1.08}
set tap_distance 25
# The floorplan stage stops if the rows' abstract or the state macro has
# another size.
set row_width 138.24
set row_height 97.2
set strip_height 33.6
# Sizes are rounded to the grid, less a nanometre for the floating point.
set row_x0 [expr {ceil($core_margin / $grid_x - 1e-6) * $grid_x}]
set row_pitch [expr {ceil(($row_width + $row_channel) / $grid_x - 1e-6) * $grid_x}]
set die_x1 [expr {2 * $row_x0 + 3 * $row_pitch + $row_width}]
lassign $strip_channel least most
set strip_top [expr {$core_margin + $strip_height}]
set row_y0 [expr {$die_x1 / $aspect - $row_height - $core_margin}]
set row_y0 [expr {min(max($row_y0, $strip_top + $least), $strip_top + $most)}]
set row_y0 [expr {ceil($row_y0 / $grid_y - 1e-6) * $grid_y}]
if {$row_y0 - $strip_top > $most + 1e-6} {
    set row_y0 [expr {$row_y0 - $grid_y}]
}
set die_y1 [expr {ceil(($row_y0 + $row_height + $core_margin) / $grid_y - 1e-6) * $grid_y}]
set die_area [list 0 0 $die_x1 $die_y1]
# No cell belongs in the channels between rows, so their rows go.
set min_row_width 14.0

# PINS
set pin_pitch 0.192

# PLACEMENT
# Runs R9 to R12 overflowed global route by 330,000 to 480,000 at every
# density from 0.40 to 0.20: the scan chains then ran along the strip,
# hopping 68 um a link. Stitched along columns, the same placement routes
# without overflow at 0.40, where the wires are shortest.
set place_density 0.40
set top_routing_layer M7

# SCAN
# The rows' own chains pass through the top on scan_in[23:0].
set scan_enable scan_en
set scan_chains 11
set scan_first_chain 24
set scan_in_format scan_in\[%d\]
set scan_out_format scan_out\[%d\]
set scan_max_length 700
set scan_synchronizers {
    u_clock_reset.core_reset_sync.first_stage u_clock_reset.core_reset_sync.second_stage
    u_clock_reset.axi_reset_sync.first_stage u_clock_reset.axi_reset_sync.second_stage
}
set scan_column_width 10.0
