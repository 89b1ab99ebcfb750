// Extended Hamming check bits for a 57-bit bucket or state word.
module secded_encode
  import secded_pkg::*;
(
  input  logic [56:0] data,
  output logic [63:0] word
);

  logic [5:0] check;
  logic       parity;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      check[j] = 1'b0;
      for (int i = 0; i < 57; i++) begin
        check[j] = check[j] ^ (data[i] && POSITION[6*i + j]);
      end
    end
  end

  // The overall parity folds in the six check bits, so it reduces to the
  // data bits whose position has an even number of ones.
  always_comb begin
    parity = 1'b0;
    for (int i = 0; i < 57; i++) begin
      parity = parity ^ (data[i] && !(^POSITION[6*i +: 6]));
    end
  end

  assign word = {parity, check, data};

endmodule
