// Correction of the data bits of a stored word from its syndrome.
module secded_correct
  import secded_pkg::*;
(
  input  logic [56:0] stored,
  input  logic [5:0]  syndrome,
  input  logic        odd,
  output logic [56:0] data,
  output logic        single_error,
  output logic        double_error
);

  // A data bit flips on the syndrome alone, so the correction does not wait
  // for the 64-bit parity. After a double error the data is not used.
  always_comb begin
    for (int i = 0; i < 57; i++) begin
      data[i] = stored[i] ^ (syndrome == POSITION[6*i +: 6]);
    end
  end

  assign single_error = odd;
  assign double_error = !odd && (syndrome != 6'd0);

endmodule
