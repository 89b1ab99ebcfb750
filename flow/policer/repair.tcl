# USEFUL SKEW AFTER ROUTING
# None. A clock gate named here takes one clock buffer more in front of it
# in the repair after routing. The one candidate is the gather gate of rows
# 0 and 1: row 0's packet level reaches its registers through the row's
# 487 ps from its clock pin and a compare of 14 cells, while their own
# paths out have over 340 ps to spare. With the RVT buffer (25.7 ps) a port
# register behind that gate, gather_byte_level_s12[4], stood 45.1 ps above
# the port registers' mean at sign-off (run R130), past the top's port skew
# limit of 40 ps; the LVT buffer, about 6 ps faster, would leave it near
# 39 ps. Routed setup is met without it.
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
# The tree stage balances on estimated wires. Without pads, the routed
# top's own sinks of clk spread 54.2 ps at SS in the project's flat check
# (run R134), over the 50 ps that the top keeps of the skew budget. The
# earliest are the colour unit's request and east gates, its threshold
# macros and some leaves of the ungated registers in columns 2 and 3, 25
# to 35 ps before the top's mean, while the latest gates have no setup to
# give at their registers' inputs. After routing, a gate or leaf whose
# earliest sink comes more than 45 ps of late arrival (about 43 ps without
# the derate) before the top's latest sink takes pads in front of it. The
# LVT BUFx12f added 15.1 ps at the request gate, 15.9 ps late. The sinks
# behind the AXI gate are the other clock's.
set routed_clock_spread 45.0
set routed_clock_pad BUFx12f_ASAP7_75t_L
set routed_clock_pad_delay 16.0
set routed_clock_other_gates {u_clock_reset.axi_clock_gate.u_cell}
