# CLOCK
# The AXI clock gate is open in test mode, so one clock shifts every chain
# and axi_clk needs no clock of its own.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 24 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# Scan shift: every flop takes its scan input, every clock gate is open and
# the reset pins pass around their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have only a typical view, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64 */fakeram7_64x28}]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# SCAN PORTS
# The tester's budget, a fifth of the shift cycle each way.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# The functional budgets, all on clk, which hold with room at this period.
set inputs [get_ports {desc_valid desc_key* desc_len* desc_class* s_axi_aclken s_axi_awvalid s_axi_awaddr* \
    s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set_input_delay {*}$outside -max 880 $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {verd_valid verd_color* verd_exact s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* \
    s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_output_delay {*}$outside -max 880 $outputs
set_output_delay {*}$outside -min 0 $outputs

# RESETS
# In test mode the reset pins reach every flop's reset logic around the
# synchronizers. The tester holds them during shift, so half the shift
# cycle bounds them, and hold does not apply to an asynchronous input.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
