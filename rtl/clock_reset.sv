// AXI clock gate and the synchronized core and AXI resets.
module clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic s_axi_aresetn,
  input  logic s_axi_aclken,
  input  logic test_mode,
  output logic axi_clk,
  output logic core_reset,
  output logic axi_reset
);

  // AXI CLOCK
  clock_gate axi_clock_gate (
    .clk         (clk),
    .enable      (s_axi_aclken),
    .test_enable (test_mode),
    .gated_clk   (axi_clk)
  );

  // CORE RESET
  reset_sync core_reset_sync (
    .clk       (clk),
    .reset_in  (~rst_n),
    .test_mode (test_mode),
    .reset_out (core_reset)
  );

  // AXI RESET
  reset_sync axi_reset_sync (
    .clk       (axi_clk),
    .reset_in  (~s_axi_aresetn),
    .test_mode (test_mode),
    .reset_out (axi_reset)
  );

endmodule
