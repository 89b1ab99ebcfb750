# USEFUL SKEW AFTER ROUTING
# Row 0's packet level reaches the gather registers of rows 0 and 1 through
# the row's 487 ps from its clock pin and a compare of 14 cells, and missed
# setup by 13.2 ps at the slow corner once routed (run R64), while the
# gather registers' own paths out had 352 ps to spare. The gate of rows 0
# and 1 takes one clock buffer more in the repair after routing, about
# 20 ps (R117: 9.9 ps of setup left with it). The gate of rows 2 and 3 had
# one too until R117, where its paths in kept 35.4 ps with the buffer and
# its 40 registers stood 34.5 ps above the top's mean, past the clock
# tree's skew limit at the top. On R121's route the LVT buffer gave
# 20.9 ps and row 0's byte level still missed by 1.6 ps at
# gather_byte_level_s12[6], with every cell of the path SLVT; the RVT
# buffer is about 6 ps slower at that load.
# None since R128. On R128's route the RVT buffer gave 25.7 ps, the gate's
# 40 registers kept at least 34.0 ps of setup at the slow corner in the
# flow's views (gather_pkt_level_s12[4]), and gather_byte_level_s12[4], a
# port register behind it, stood 45.1 ps above the port registers' mean at
# sign-off (run R130), past the clock tree's limit of 40 ps at the top.
# The LVT buffer, about 6 ps faster, would still leave it near 39 ps.
set routed_useful_skew {}
set routed_useful_skew_buffer BUFx12_ASAP7_75t_R

# REPEATERS AFTER ROUTING
# None. Repeaters named on row 3's op_sweep net took flat setup at its
# first clock gate enable from -66.2 to -16.3 ps on R64's route (runs R92,
# R93), but on R97's route the net met setup without them, and the three
# repeaters put on it there cost 71.4 ps of setup at the row's pin. The
# list belongs to one placement.
set routed_repeaters {}

# CLOCK BALANCE AFTER ROUTING
# The tree stage balances on estimated wires, and once routed the top's own
# sinks of clk spread 54.2 ps at SS in the project's flat check (run R134),
# over the 50 ps that the top keeps of the skew budget. The earliest were
# the colour unit's request and east gates, its threshold macros and some
# leaves of the ungated registers in columns 2 and 3, 25 to 35 ps before
# the top's mean, while the latest gates had no setup to give at their
# registers' inputs. After routing, a gate or leaf whose earliest sink
# comes more than 45 ps of late arrival (about 43 ps without the derate)
# before the top's latest sink takes pads in front of it. The LVT BUFx12f
# added 15.1 ps at the request gate, 15.9 ps late. The sinks behind the AXI
# gate are the other clock's.
set routed_clock_spread 45.0
set routed_clock_pad BUFx12f_ASAP7_75t_L
set routed_clock_pad_delay 16.0
set routed_clock_other_gates {u_clock_reset.axi_clock_gate.u_cell}
