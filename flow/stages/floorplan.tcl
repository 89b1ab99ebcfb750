foreach file {kit session checks layout scan report} {
    source flow/lib/$file.tcl
}
source flow/$::env(LEVEL)/setup.tcl
set out build/$::env(LEVEL)

# VIEWS AND NETLIST
foreach lef [all_lefs] {
    read_lef $lef
}
read_libraries SS
read_verilog $out/1_synth.v
link_design $top
read_constraints $sdc_func
set_parasitics
check_constraints $out/reports/1_synth_check_setup.txt $asynchronous_inputs

# DIE AND ROWS
lassign $die_area die_x0 die_y0 die_x1 die_y1
set core_area [list [expr {$die_x0 + $core_margin}] [expr {$die_y0 + $core_margin}] \
    [expr {$die_x1 - $core_margin}] [expr {$die_y1 - $core_margin}]]
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl

# MACROS AND PINS
source flow/$::env(LEVEL)/floorplan.tcl
check_macros

# TAPS
# Rows are cut around each macro by its keep-out, and segments narrower
# than the block's minimum are removed. The kit's tap cell also closes
# every segment, so a short one beside a macro still has a tap at each end.
lassign $macro_halo halo_x halo_y
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $min_row_width

# SCAN FLOPS
puts "scan flops [scan_replace $scan_enable]"

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supplies

report_design $out/reports/2_floorplan_design.txt
write_db $out/2_floorplan.odb
