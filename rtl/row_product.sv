// Drain rate times elapsed time, left in carry-save form.
module row_product (
  input  logic [7:0]  rate,
  input  logic [15:0] elapsed,
  output logic [23:0] sum,
  output logic [23:0] carry
);

  // Partial products are never negative and their total stays below 2^24,
  // so no compressor level drops a carry at this width.
  logic [7:0][23:0] partial;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      partial[i] = rate[i] ? (24'(elapsed) << i) : 24'd0;
    end
  end

  // Level 1
  logic [23:0] sum_a;
  logic [23:0] carry_a;
  logic [23:0] sum_b;
  logic [23:0] carry_b;

  assign sum_a = partial[0] ^ partial[1] ^ partial[2];
  assign carry_a = ((partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2])) << 1;
  assign sum_b = partial[3] ^ partial[4] ^ partial[5];
  assign carry_b = ((partial[3] & partial[4]) | (partial[3] & partial[5]) | (partial[4] & partial[5])) << 1;

  // Level 2
  logic [23:0] sum_c;
  logic [23:0] carry_c;
  logic [23:0] sum_d;
  logic [23:0] carry_d;

  assign sum_c = sum_a ^ carry_a ^ sum_b;
  assign carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
  assign sum_d = carry_b ^ partial[6] ^ partial[7];
  assign carry_d = ((carry_b & partial[6]) | (carry_b & partial[7]) | (partial[6] & partial[7])) << 1;

  // Level 3
  logic [23:0] sum_e;
  logic [23:0] carry_e;

  assign sum_e = sum_c ^ carry_c ^ sum_d;
  assign carry_e = ((sum_c & carry_c) | (sum_c & sum_d) | (carry_c & sum_d)) << 1;

  // Level 4
  assign sum = sum_e ^ carry_e ^ carry_d;
  assign carry = ((sum_e & carry_e) | (sum_e & carry_d) | (carry_e & carry_d)) << 1;

endmodule
