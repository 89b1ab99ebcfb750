// Correction of the read bucket word, forwarding of timestamps and the new timestamp.
module row_correct (
  input  logic [56:0]      raw_word,
  input  logic [5:0]       syndrome,
  input  logic             odd,
  input  logic             raw_clean,       // raw_word is a forwarded word without errors
  input  logic [4:1]       match,           // bucket written by the op 1 to 4 slots ahead
  input  logic [4:1][16:0] ahead_time,      // removed and timestamp written by those ops
  input  logic [39:0]      ahead_level,     // levels written by the op 4 slots ahead
  input  logic [11:0]      now,
  input  logic             sweep,
  input  logic             charged,
  output logic [39:0]      level,
  output logic [11:0]      age,
  output logic [4:0]       removed,
  output logic [16:0]      time_out,
  output logic             single_error,
  output logic             double_error
);

  // CORRECTION

  logic [56:0] corrected;

  secded_correct u_correct (
    .stored       (raw_word),
    .syndrome     (syndrome),
    .odd          (odd),
    .data         (corrected),
    .single_error (single_error),
    .double_error (double_error)
  );

  logic [56:0] stored;

  always_comb begin
    stored = corrected;
    if (double_error) begin
      stored = {5'd0, now, 16'hffff, 24'hffffff};
    end
    if (raw_clean) begin
      stored = raw_word;
    end
  end

  // YOUNGEST TIMESTAMP

  logic [16:0] time_in;

  always_comb begin
    time_in = stored[56:40];
    for (int d = 4; d >= 1; d--) begin
      if (match[d]) begin
        time_in = ahead_time[d];
      end
    end
  end

  assign removed = time_in[16:12];
  assign age = now - time_in[11:0];

  // SWEEP

  // The swept timestamp is now minus the age modulo 1024, which needs only
  // the borrow of the low ten bits. The removed sums are formed beside the
  // subtraction and picked by its top bits.
  logic       low_borrow;
  logic [4:0] removed_plus [4];
  logic [16:0] swept_time;

  assign low_borrow = time_in[9:0] > now[9:0];

  always_comb begin
    for (int units = 0; units < 4; units++) begin
      removed_plus[units] = (removed > 5'(31 - units)) ? 5'd31 : removed + 5'(units);
    end
  end

  assign swept_time[16:12] = removed_plus[age[11:10]];
  assign swept_time[11:10] = low_borrow ? now[11:10] - 2'd1 : now[11:10];
  assign swept_time[9:0] = time_in[9:0];

  // NEW TIMESTAMP

  always_comb begin
    time_out = time_in;
    if (sweep) begin
      time_out = swept_time;
    end
    if (charged) begin
      time_out = {5'd0, now};
    end
  end

  assign level = match[4] ? ahead_level : stored[39:0];

endmodule
