// Saturating drain-then-charge of one exact level, behind the forwarding select of its loop.
module exact_update #(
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

  logic [WIDTH-1:0] current;
  logic             covered;
  logic [WIDTH:0]   total;
  logic [WIDTH-1:0] saturated;

  assign current = forward ? forward_level : own_level;

  // A level that covers the drain never goes negative, so the top bit of
  // the sum is an overflow. One that does not is left with the charge alone.
  assign covered = !drain_over && (current >= drain);
  assign total = {1'b0, current} + addend;
  assign saturated = total[WIDTH] ? {WIDTH{1'b1}} : total[WIDTH-1:0];

  assign level = covered ? saturated : charge;

endmodule
