// Exact table set of a key: bit i is the parity of the key bits j with j mod 7 = i.
module exact_set_index (
  input  logic [127:0] key,
  output logic [6:0]   set
);

  always_comb begin
    set = 7'd0;
    for (int j = 0; j < 128; j++) begin
      set[j % 7] = set[j % 7] ^ key[j];
    end
  end

endmodule
