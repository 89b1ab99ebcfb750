foreach file {kit session checks} {
    source flow/lib/$file.tcl
}
source flow/$::env(LEVEL)/setup.tcl
set out build/$::env(LEVEL)
set corner $::env(CORNER)

read_db $out/5_place.odb
read_libraries $corner

# The timing model would count the port's driving cell into every arc,
# clock included, so the constraints are read here without it.
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
read_constraints $sdc_func
set_parasitics
estimate_parasitics -placement

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $out/abstract/$top.lef
} else {
    write_timing_model -library_name ${top}_$corner -cell_name $top $out/abstract/${top}_$corner.lib
}
