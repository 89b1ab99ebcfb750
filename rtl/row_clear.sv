// Post-reset clear of every bucket, sixteen banks at a time.
module row_clear (
  input  logic       clk,
  input  logic       reset,
  output logic       write,
  output logic [6:0] address,
  output logic       ready
);

  always_ff @(posedge clk) begin
    if (reset) begin
      address <= 7'd0;
      ready <= 1'b0;
    end else if (!ready) begin
      address <= address + 7'd1;
      if (address == 7'd127) begin
        ready <= 1'b1;
      end
    end
  end

  assign write = !ready && !reset;

endmodule
