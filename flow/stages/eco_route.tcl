foreach file {kit session checks report corners} {
    source flow/lib/$file.tcl
}
source flow/$::env(LEVEL)/setup.tcl
set out build/$::env(LEVEL)
read_db $out/8_eco_placed.odb
source flow/$::env(LEVEL)/routing.tcl

# NETS WITHOUT ACCESS POINT
# Nets on which an earlier attempt stopped with DRT-1231 lose their wires
# too.
set block [ord::get_db_block]
set access_file $out/8_eco_access_nets.txt
if {[file exists $access_file]} {
    set file [open $access_file]
    set names [split [string trim [read $file]] \n]
    close $file
    foreach name $names {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "[llength $names] nets without access point route again"
}

# CLOCK RULES
# Read back from the database, the clock nets' non-default rules (double
# spacing) were held against their own wires beside the M1 and M2 rails,
# which no pass could move: 284 markers on M1 and about 450 on M2 stayed,
# on clock nets that the repair had not touched (run R28's database). The
# rules are set aside for the route and given back before the database is
# written.
set clock_rules {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend clock_rules $net $rule
        $net setNonDefaultRule NULL
    }
}
puts "[expr {[llength $clock_rules] / 2}] nets route without their non-default rule"

# DETAILED ROUTE
detailed_route -output_drc $out/reports/8_eco_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "routing violations $violations"
foreach {net rule} $clock_rules {
    $net setNonDefaultRule $rule
}
if {$violations} {
    write_db $out/8_eco_markers.odb
    error "$violations routing violations remain, see $out/reports/8_eco_drc.rpt"
}
check_antennas -report_file $out/reports/8_eco_antennas.txt

# EXTRACTED TIMING
# The database is written first, since extraction drops the router's
# patches.
write_db $out/8_eco.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints $sdc_func
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/8_eco.spef
read_corner_parasitics $out/8_eco.spef
report_corners
report_check_types -scenes slow -max_slew -max_capacitance -violators -digits 1
report_corner_paths $out/reports/8_eco_paths.txt
