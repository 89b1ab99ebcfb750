# Liberty of the cells and macros at one corner. Standard cells come
# first, so that the SDC is read in their units (ps and fF).
proc read_libraries {corner} {
    # The kit's SIMPLE views carry timing groups on output pins, which the
    # timer ignores, once per cell.
    suppress_message STA 1212
    foreach lib [cell_libs $corner] {
        read_liberty $lib
    }
    foreach master $::macro_masters {
        read_liberty [macro_lib $master $corner]
    }
}

# Wire parasitics for estimates before routing. The platform's clock wire
# (51 ohm/um) is the M1-M3 average, but the tree is routed on M5 and above.
proc set_parasitics {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}

# A stage that starts from the previous stage's database, timed in the
# functional mode at the slow corner.
proc open_stage {database} {
    read_db $database
    read_libraries SS
    read_constraints $::sdc_func
    set_parasitics
}
