// Saturating drain-then-charge of one exact level, with the forwarding select of its loop last.
module exact_update #(
  parameter int WIDTH = 24,
  parameter int CHARGE = 15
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

  // A level that covers the drain never goes negative, and one that does
  // not is left with the charge alone. A positive addend is below
  // 2^CHARGE, so only a level with every bit from CHARGE up set can
  // overflow, and the carry out of its low bits tells when. This keeps
  // the long carry off the saturation select.
  function automatic logic [WIDTH-1:0] update(input logic [WIDTH-1:0] current);
    logic            covered;
    logic [CHARGE:0] low_total;
    logic            overflow;
    covered = !drain_over && (current >= drain);
    low_total = {1'b0, current[CHARGE-1:0]} + {1'b0, addend[CHARGE-1:0]};
    overflow = !addend[WIDTH] && (&current[WIDTH-1:CHARGE]) && low_total[CHARGE];
    if (!covered) begin
      return charge;
    end
    if (overflow) begin
      return {WIDTH{1'b1}};
    end
    return current + addend[WIDTH-1:0];
  endfunction

  // Both levels are updated and the forward select comes last, so that the
  // forwarded level goes straight into the add and the compare.
  logic [WIDTH-1:0] forward_result;
  logic [WIDTH-1:0] own_result;

  assign forward_result = update(forward_level);
  assign own_result = update(own_level);
  assign level = forward ? forward_result : own_result;

endmodule
