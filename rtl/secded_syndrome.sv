// Syndrome and overall parity of a 64-bit stored word.
module secded_syndrome
  import secded_pkg::*;
(
  input  logic [63:0] word,
  output logic [5:0]  syndrome,
  output logic        odd
);

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      syndrome[j] = word[57 + j];
      for (int i = 0; i < 57; i++) begin
        syndrome[j] = syndrome[j] ^ (word[i] && POSITION[6*i + j]);
      end
    end
  end

  assign odd = ^word;

endmodule
