# CLOCK
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 24 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# Scan shift is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The banks have only a typical view, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# OPS, LATE GROUP AND CONFIGURATION
# These come from row_bus registers at the row's foot: the top needs a
# clock-to-output, a few microns of wire across the channel and its share
# of skew, about 150 ps. It keeps 300 ps, and the row has the remaining
# 476 ps to its edge registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set registered_inputs [get_ports {rst_n op_* cfg_wr cfg_rd cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -max 300 $registered_inputs
set_input_delay {*}$outside -min 0 $registered_inputs

# RESULTS
# Levels and res_valid go to the gather registers between two rows, about
# 80 um of wire and a 24-bit minimum away, so the top takes 400 ps. The
# error flags, res_ready and cfg_rdata land in row_bus registers at the
# foot and take 300 ps like the inputs.
set gathered [get_ports {res_valid res_byte_level* res_pkt_level*}]
set_output_delay {*}$outside -max 400 $gathered
set_output_delay {*}$outside -min 0 $gathered
set registered_outputs [get_ports {res_ecc_corr res_ecc_uncorr res_ready cfg_rdata*}]
set_output_delay {*}$outside -max 300 $registered_outputs
set_output_delay {*}$outside -min 0 $registered_outputs

# SCAN PORTS
# They carry no data in this mode but are timed like the other ports.
set_input_delay {*}$outside -max 300 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
