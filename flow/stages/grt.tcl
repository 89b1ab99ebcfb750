foreach file {kit session checks report corners} {
    source flow/lib/$file.tcl
}
source flow/$::env(LEVEL)/setup.tcl
set out build/$::env(LEVEL)
open_routed_stage $out/6_cts.odb
set_dont_use $resize_dont_use
source flow/$::env(LEVEL)/routing.tcl

# GLOBAL ROUTE
# The clock's wider rule costs the upper layers tracks, and at a fifth held
# back on M4 to M6 the router did not end. Detailed routing starts only from
# a route without overflow.
set_global_routing_layer_adjustment M4-M6 0.1
global_route -congestion_iterations 30 -verbose -congestion_report_file $out/reports/7_grt_congestion.rpt

# ANTENNAS
# The kit's technology LEF has no antenna rules and the kit no diode, so the
# check must find nothing.
check_antennas -report_file $out/reports/7_grt_antennas.txt
if {[ant::antenna_violation_count]} {
    error "[ant::antenna_violation_count] antenna violations, and the kit has no diode"
}

# TIMING REPAIR ON ROUTED WIRES
# New cells are legalized and their nets routed again incrementally.
estimate_parasitics -global_routing
report_corners
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/reports/7_grt_incremental_congestion.rpt

# SUPPLIES OF THE NEW CELLS
global_connect
check_supplies 1

# REPORTS
estimate_parasitics -global_routing
check_constraints $out/reports/7_grt_check_setup.txt $asynchronous_inputs
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_corners
report_design $out/reports/7_grt_design.txt
report_corner_paths $out/reports/7_grt_paths.txt
write_db $out/7_grt.odb
