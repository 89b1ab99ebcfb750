// Final add of the drain products and the signed addends of the update.
module row_drain (
  input  logic [23:0] byte_sum,
  input  logic [23:0] byte_carry,
  input  logic [23:0] packet_sum,
  input  logic [23:0] packet_carry,
  input  logic [14:0] length,
  input  logic        charged,
  output logic [23:0] byte_drain,
  output logic [24:0] byte_addend,
  output logic [14:0] byte_charge,
  output logic [15:0] packet_drain,
  output logic        packet_over,
  output logic [16:0] packet_addend
);

  // CHARGE
  assign byte_charge = charged ? length : 15'd0;

  // BYTES
  assign byte_drain = byte_sum + byte_carry;
  assign byte_addend = 25'(byte_charge) - 25'(byte_sum) - 25'(byte_carry);

  // PACKETS

  // A drain of 2^16 packets or more empties any level, so only its low bits
  // and an overflow flag go on to the update.
  logic [23:0] packet_total;

  assign packet_total = packet_sum + packet_carry;
  assign packet_drain = packet_total[15:0];
  assign packet_over = packet_total[23:16] != 8'd0;
  assign packet_addend = 17'(charged) - 17'(packet_sum) - 17'(packet_carry);

endmodule
