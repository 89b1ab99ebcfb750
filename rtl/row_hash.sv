// Toeplitz hash bits of a key that form the bucket index.
module row_hash (
  input  logic [127:0] key,
  input  logic [137:0] seed,
  output logic [10:0]  index
);

  always_comb begin
    for (int i = 0; i < 11; i++) begin
      index[i] = ^(key & seed[i +: 128]);
    end
  end

endmodule
