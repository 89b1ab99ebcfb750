// Behavioural model of the fakeram7_128x64 single-port SRAM.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [128];

  // An unknown enable or address leaves the read data and any word it may
  // have written unknown. Read data during a write is unknown.
  always_ff @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if ((ce_in !== 1'b1) || (we_in === 1'bx) || ((^addr_in) === 1'bx)) begin
        rd_out <= 'x;
        if (we_in !== 1'b0) begin
          if ((^addr_in) === 1'bx) begin
            for (int i = 0; i < 128; i++) begin
              memory[i] <= 'x;
            end
          end else begin
            memory[addr_in] <= 'x;
          end
        end
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= 'x;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
