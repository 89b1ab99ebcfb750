foreach file {kit session checks report} {
    source flow/lib/$file.tcl
}
source flow/$::env(LEVEL)/setup.tcl
set out build/$::env(LEVEL)
open_stage $out/2_floorplan.odb

source flow/$::env(LEVEL)/pdn.tcl
check_supplies 1

report_design $out/reports/3_pdn_design.txt
write_db $out/3_pdn.odb
