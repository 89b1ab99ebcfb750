# STRIP GRID
# Rails on M1 and M2 under every row of the strip, with M5 and M6 straps as
# in the rows. The M9 straps below are the top's supply pins, where the
# bumps land.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# MESH
# M8 and M9 cover the whole die at a 40 um pitch, VDD and VSS 20 um apart,
# so that every bump on the 40 um grid lands on a strap of its net.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 19.456 -pitch 40 -offset 9.2
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 18.4 -pitch 40 -offset 19.2
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 18.4 -pitch 40 -offset 19.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 and M8 run the same way, so M7 straps at the mesh's pitch join them.
# Stacks from M6 straight to M9 cannot pass an M8 strap of the other net,
# which left strap-free channels across the taller strip (PDN-0179), and
# stacks from M5 to M8 left rails unconnected (PSM-0069). The cut pitches
# keep the stacked vias apart by the deck's spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ROWS
# Via stacks from M9 down to the rows' M6 supply pins. The keep-outs meet
# across the 5 um channels, which hold no cells, so pdngen looks for no
# straps there.
define_pdn_grid -name rows -voltage_domains CORE -macro -cells sketch_row -orient {R0} -halo {4.0 1.0 4.0 4.0}
add_pdn_connect -grid rows -layers {M6 M9} -cut_pitch 0.114

# SRAMS
# Their M4 rails join the strip's M5 straps.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_128x64 fakeregfile_128x64 fakeram7_64x28} \
    -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# BUMPS
# The supply is fed at bumps on a 40 um grid, each on an M9 strap of its
# net. The list is written for the sign-off configuration's power sources.
set block [ord::get_db_block]
set die_y1 [ord::dbu_to_microns [[$block getDieArea] yMax]]
set file [open build/policer/reports/3_pdn_bumps.toml w]
foreach name {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            for {set y 20.0} {$y < $die_y1} {set y [expr {$y + 40.0}]} {
                lappend points [format {["M9", %.3f, %.1f]} $x $y]
            }
        }
    }
    puts $file "sources.$name = \[[join $points {, }]\]"
}
close $file
