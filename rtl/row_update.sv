// Saturating update of one bucket level, with the forwarding select of the loop.
module row_update #(
  parameter int WIDTH = 24
) (
  input  logic             forward,
  input  logic [WIDTH-1:0] forward_level,
  input  logic [WIDTH-1:0] own_level,
  input  logic [WIDTH-1:0] drain,
  input  logic             drain_over,
  input  logic [WIDTH:0]   addend,          // charge minus drain, two's complement
  input  logic [WIDTH-1:0] charge,
  output logic [WIDTH-1:0] level
);

  // When the level covers the drain the sum is never negative, so its top
  // bit flags an overflow.
  function automatic logic [WIDTH-1:0] update(
    input logic [WIDTH-1:0] current,
    input logic [WIDTH-1:0] drain_amount,
    input logic             over,
    input logic [WIDTH:0]   signed_addend,
    input logic [WIDTH-1:0] charge_alone
  );
    logic [WIDTH:0] total;
    total = {1'b0, current} + signed_addend;
    if (over || (current < drain_amount)) begin
      return charge_alone;
    end
    if (total[WIDTH]) begin
      return {WIDTH{1'b1}};
    end
    return total[WIDTH-1:0];
  endfunction

  // Both levels are updated and the forward select comes last, so its wide
  // fanout stays off the loop from forward_level back to the register.
  logic [WIDTH-1:0] forward_result;
  logic [WIDTH-1:0] own_result;

  assign forward_result = update(forward_level, drain, drain_over, addend, charge);
  assign own_result = update(own_level, drain, drain_over, addend, charge);
  assign level = forward ? forward_result : own_result;

endmodule
