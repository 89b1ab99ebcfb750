# CORE GRID
# Rails on M1 and M2 under every row, and M5 and M6 straps over the whole
# core, banks included. The M6 straps are the row's supply pins. M5 runs at
# half the M6 pitch, so each bank is crossed by three pairs.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# BANKS
# The banks' M4 rails join the M5 straps that cross them.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 -orient {R0 MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
