// Two-flop reset synchronizer with a test-mode bypass.
module reset_sync (
  input  logic clk,
  input  logic reset_in,
  input  logic test_mode,
  output logic reset_out
);

  logic first_stage;
  logic second_stage;

  // SYNCHRONIZER
  // Neither stage has a reset of its own. Assertion and release of reset_in both pass through the two flops.
  always_ff @(posedge clk) begin
    first_stage <= reset_in;
    second_stage <= first_stage;
  end

  // TEST BYPASS
  assign reset_out = test_mode ? reset_in : second_stage;

endmodule
