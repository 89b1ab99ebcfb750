// Exact table drain rate times elapsed time, left in carry-save form.
module exact_product (
  input  logic [7:0]  rate,
  input  logic [14:0] elapsed,
  output logic [22:0] sum,
  output logic [22:0] carry
);

  // The product stays below 2^23 and no term is negative, so a carry shifted
  // out of bit 22 is always zero.
  logic [7:0][22:0] partial;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      partial[i] = rate[i] ? (23'(elapsed) << i) : 23'd0;
    end
  end

  // Eight rows to six
  logic [22:0] first_sum;
  logic [22:0] first_carry;
  logic [22:0] second_sum;
  logic [22:0] second_carry;

  assign first_sum = partial[0] ^ partial[1] ^ partial[2];
  assign first_carry = ((partial[0] & partial[1]) | (partial[1] & partial[2]) | (partial[0] & partial[2])) << 1;
  assign second_sum = partial[3] ^ partial[4] ^ partial[5];
  assign second_carry = ((partial[3] & partial[4]) | (partial[4] & partial[5]) | (partial[3] & partial[5])) << 1;

  // Six rows to four
  logic [22:0] third_sum;
  logic [22:0] third_carry;
  logic [22:0] fourth_sum;
  logic [22:0] fourth_carry;

  assign third_sum = first_sum ^ first_carry ^ second_sum;
  assign third_carry = ((first_sum & first_carry) | (first_carry & second_sum) | (first_sum & second_sum)) << 1;
  assign fourth_sum = second_carry ^ partial[6] ^ partial[7];
  assign fourth_carry = ((second_carry & partial[6]) | (partial[6] & partial[7]) | (second_carry & partial[7])) << 1;

  // Four rows to three
  logic [22:0] fifth_sum;
  logic [22:0] fifth_carry;

  assign fifth_sum = third_sum ^ third_carry ^ fourth_sum;
  assign fifth_carry = ((third_sum & third_carry) | (third_carry & fourth_sum) | (third_sum & fourth_sum)) << 1;

  // Three rows to two
  assign sum = fifth_sum ^ fifth_carry ^ fourth_carry;
  assign carry = ((fifth_sum & fifth_carry) | (fifth_carry & fourth_carry) | (fifth_sum & fourth_carry)) << 1;

endmodule
