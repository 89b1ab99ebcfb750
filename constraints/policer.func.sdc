# CLOCKS
create_clock -name clk -period 800 [get_ports clk]
# The AXI clock is clk passed by the clock gate in every other cycle, so it
# rises with clk, stays high for half a clk cycle and repeats every two.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_clock_reset.axi_clock_gate.u_cell/GCLK]
set_clock_uncertainty -setup 24 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk axi_clk}]

# MODE
# Scan shift is off and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# DESCRIPTOR AND VERDICT
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set descriptor [get_ports {desc_valid desc_key* desc_len* desc_class*}]
set_input_delay {*}$core_outside -max 320 $descriptor
set_input_delay {*}$core_outside -min 0 $descriptor
set verdict [get_ports {verd_valid verd_color* verd_exact}]
set_output_delay {*}$core_outside -max 400 $verdict
set_output_delay {*}$core_outside -min 0 $verdict

# AXI CLOCK ENABLE
# The chip's divider flop sits beside the clock entry at the southwest
# corner and launches at the spine's latency, while the AXI clock gate near
# the root samples it some 300 ps before the registers' mean arrival. The
# divider's clock-to-output and wire fit in 200 ps.
set_input_delay {*}$core_outside -max 200 [get_ports s_axi_aclken]
set_input_delay {*}$core_outside -min 0 [get_ports s_axi_aclken]

# AXI4-LITE
set axi_outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready \
    s_axi_arvalid s_axi_araddr* s_axi_rready}]
set_input_delay {*}$axi_outside -max 880 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid \
    s_axi_rdata* s_axi_rresp*}]
set_output_delay {*}$axi_outside -max 880 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# RESETS
# Both reset pins are asynchronous and go only to their synchronizers' first
# stages here. One clk cycle bounds the wire from the pin, and hold does not
# apply to an asynchronous input.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]

# SCAN PORTS
# They carry no data in this mode but are timed like the other ports.
set_input_delay {*}$core_outside -max 300 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 300 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
