module sketch_row_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import policer_model_pkg::*;

  logic         clk;
  logic         rst_n;
  logic         op_valid;
  logic         op_sweep;
  logic [127:0] op_key;
  logic [13:0]  op_len;
  logic [11:0]  op_now;
  logic         op_charge;
  logic [7:0]   op_byte_rate;
  logic [7:0]   op_pkt_rate;
  logic         res_valid;
  logic [23:0]  res_byte_level;
  logic [15:0]  res_pkt_level;
  logic         res_ecc_corr;
  logic         res_ecc_uncorr;
  logic         res_ready;
  logic         cfg_wr;
  logic         cfg_rd;
  logic [2:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [31:0]  cfg_rdata;
  logic         scan_en;
  logic [5:0]   scan_in;
  logic [5:0]   scan_out;

  sketch_row dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .op_valid       (op_valid),
    .op_sweep       (op_sweep),
    .op_key         (op_key),
    .op_len         (op_len),
    .op_now         (op_now),
    .op_charge      (op_charge),
    .op_byte_rate   (op_byte_rate),
    .op_pkt_rate    (op_pkt_rate),
    .res_valid      (res_valid),
    .res_byte_level (res_byte_level),
    .res_pkt_level  (res_pkt_level),
    .res_ecc_corr   (res_ecc_corr),
    .res_ecc_uncorr (res_ecc_uncorr),
    .res_ready      (res_ready),
    .cfg_wr         (cfg_wr),
    .cfg_rd         (cfg_rd),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCK

  real period_ns;

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // OPS AND EXPECTED RESULTS

  typedef struct {
    bit         valid;
    bit         sweep;
    bit [127:0] key;
    bit [13:0]  length;
    bit [11:0]  now;
    bit         charge;
    bit [7:0]   byte_rate;
    bit [7:0]   pkt_rate;
  } op_t;

  typedef struct {
    bit        known;
    bit        valid;
    bit [23:0] byte_level;
    bit [15:0] pkt_level;
    bit        corrected;
    bit        uncorrected;
  } result_t;

  // The injection word keeps bits 5:0, 13:8 and 16 of the INJECT register
  localparam bit [31:0] INJECT_FIELDS = 32'h0001_3f3f;
  localparam int RESET_LENGTH = 16;

  policer_model model;
  op_t          issued [16];
  result_t      expected [16];
  longint       cycle;
  longint       errors;
  longint       results_seen;
  longint       corrected_seen;
  longint       uncorrected_seen;
  longint       moved_before;
  longint       reset_fall;
  bit           in_reset;
  bit           was_ready;
  bit [10:0]    sweep_pointer;
  bit [11:0]    now;
  bit [31:0]    inject_word;

  // Configuration request of the current cycle
  bit           write_request;
  bit           read_request;
  bit [2:0]     request_address;
  bit [31:0]    request_data;

  // Read data, checked from the second cycle after the read until the next one
  bit           read_known;
  bit [31:0]    read_expected;
  longint       read_cycle;

  bit [127:0]   pool [12];

  function void error(string text);
    errors++;
    $display("ERROR: cycle %0d: %s", cycle, text);
    if (errors >= 5) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function bit [127:0] random_key();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // A key whose bucket in this row is the given one
  function bit [127:0] key_at(bit [10:0] index);
    bit [127:0] key;
    do key = random_key();
    while (row_index(model.seed[0], key) != index);
    return key;
  endfunction

  function bit [31:0] config_word(bit [2:0] address);
    if (address < 5) return model.seed[0][32 * address +: 32];
    if (address == 5) return inject_word;
    return '0;
  endfunction

  // MODEL OF ONE ROW
  // Row 0 of the reference model, in slot order, with the row's own sweep pointer
  function result_t apply(op_t op);
    result_t result;
    bucket_t word;
    longint corrected;
    longint uncorrected;
    int index;
    int removed;
    result = '{default: 0};
    if (in_reset) return result;
    result.known = 1;
    if (!op.valid && !op.sweep) return result;
    model.cycle = cycle;
    model.now = op.now;
    corrected = model.statistics.corrected;
    uncorrected = model.statistics.uncorrected;
    if (op.valid) begin
      index = row_index(model.seed[0], op.key);
      word = model.read_bucket(0, index);
      if (op.charge) begin
        model.drain_and_charge(word.byte_level, word.pkt_level, model.elapsed_since(word.stamp, word.removed),
                               {op.pkt_rate, op.byte_rate}, op.length);
        word.stamp = op.now;
        word.removed = '0;
      end
      model.write_bucket(0, index, word);
      result.valid = 1;
      result.byte_level = word.byte_level;
      result.pkt_level = word.pkt_level;
    end else begin
      word = model.read_bucket(0, sweep_pointer);
      removed = word.removed;
      if (model.age_out(word.stamp, removed, 31)) model.statistics.sweeps_moved++;
      word.removed = removed[4:0];
      model.write_bucket(0, sweep_pointer, word);
      sweep_pointer++;
    end
    result.corrected = model.statistics.corrected != corrected;
    result.uncorrected = model.statistics.uncorrected != uncorrected;
    if (model.ambiguous) error({"bench: ", model.ambiguous_reason});
    return result;
  endfunction

  // ONE CYCLE
  // Inputs change at the falling edge and outputs are sampled a quarter period
  // later, so that rising edge n sees the values of cycle n. Fields are random
  // while their valid is low.
  task automatic step(op_t op);
    op_t late;
    result_t result;
    @(negedge clk);
    late = issued[(cycle + 14) % 16];
    op_valid = op.valid;
    op_sweep = op.sweep;
    op_key = (op.valid || op.sweep) ? op.key : random_key();
    op_len = (op.valid || op.sweep) ? op.length : 14'($urandom);
    op_now = (op.valid || op.sweep) ? op.now : 12'($urandom);
    op_charge = late.valid ? late.charge : 1'($urandom);
    op_byte_rate = late.valid ? late.byte_rate : 8'($urandom);
    op_pkt_rate = late.valid ? late.pkt_rate : 8'($urandom);
    cfg_wr = write_request;
    cfg_rd = read_request;
    cfg_addr = (write_request || read_request) ? request_address : 3'($urandom);
    cfg_wdata = write_request ? request_data : $urandom;
    issued[cycle % 16] = op;
    expected[cycle % 16] = apply(op);

    // Configuration takes effect for later ops
    if (write_request) begin
      if (request_address < 5) model.seed[0][32 * request_address +: 32] = request_data;
      if (request_address == 5) begin
        inject_word = request_data & INJECT_FIELDS;
        model.write_register(12'h020, request_data & INJECT_FIELDS);
      end
    end
    if (read_request) begin
      read_known = 0;
      read_cycle = cycle;
      read_expected = config_word(request_address);
    end
    write_request = 0;
    read_request = 0;

    #(period_ns / 4.0);
    check();
    @(posedge clk);
    cycle++;
  endtask

  task automatic idle(int count);
    op_t nothing;
    nothing = '{default: 0};
    repeat (count) step(nothing);
  endtask

  // CHECKS
  function void check();
    result_t result;

    // Nothing is judged before the reset has reached every register
    if (in_reset) begin
      if (cycle >= reset_fall + 2) begin
        if (res_valid !== 1'b0) error("res_valid is not low in reset");
        if (res_ecc_corr !== 1'b0 || res_ecc_uncorr !== 1'b0) error("res_ecc_corr or res_ecc_uncorr is not low in reset");
        if (res_ready !== 1'b0) error("res_ready is not low in reset");
      end
      return;
    end

    if (!was_ready) begin
      if (res_ready === 1'b1) was_ready = 1;
      if (res_valid !== 1'b0) error("res_valid is high before res_ready");
      if (cycle - reset_fall > RESET_LENGTH + 150) error("res_ready did not rise within 150 cycles of the reset's end");
    end else if (res_ready !== 1'b1) begin
      error("res_ready fell outside reset");
    end

    result = expected[(cycle + 8) % 16];
    if (result.known) begin
      if (res_valid !== result.valid) error($sformatf("res_valid %0b, expected %0b", res_valid, result.valid));
      if (result.valid && (res_byte_level !== result.byte_level || res_pkt_level !== result.pkt_level)) begin
        error($sformatf("result levels bytes %0d packets %0d, expected %0d %0d",
                        res_byte_level, res_pkt_level, result.byte_level, result.pkt_level));
      end
      if (res_ecc_corr !== result.corrected || res_ecc_uncorr !== result.uncorrected) begin
        error($sformatf("res_ecc_corr %0b res_ecc_uncorr %0b, expected %0b %0b",
                        res_ecc_corr, res_ecc_uncorr, result.corrected, result.uncorrected));
      end
      if (result.valid) results_seen++;
      if (result.corrected) corrected_seen++;
      if (result.uncorrected) uncorrected_seen++;
    end else if (res_valid !== 1'b0) begin
      error("res_valid with no op eight cycles before");
    end

    if (cycle == read_cycle + 2) read_known = 1;
    if (read_known && cfg_rdata !== read_expected) begin
      error($sformatf("cfg_rdata 0x%08h, expected 0x%08h from the read in cycle %0d", cfg_rdata, read_expected, read_cycle));
    end
  endfunction

  // SCENARIO PRIMITIVES
  task automatic write_config(bit [2:0] address, bit [31:0] data);
    write_request = 1;
    request_address = address;
    request_data = data;
    idle(3);
  endtask

  task automatic read_config(bit [2:0] address);
    read_request = 1;
    request_address = address;
    idle(3);
  endtask

  function op_t packet(bit [127:0] key, int length, int byte_rate, int pkt_rate, bit charge = 1);
    op_t op;
    op.valid = 1;
    op.sweep = 0;
    op.key = key;
    op.length = 14'(length);
    op.now = now;
    op.charge = charge;
    op.byte_rate = 8'(byte_rate);
    op.pkt_rate = 8'(pkt_rate);
    return op;
  endfunction

  function op_t sweep();
    op_t op;
    op = '{default: 0};
    op.sweep = 1;
    op.key = random_key();
    op.length = 14'($urandom);
    op.now = now;
    return op;
  endfunction

  // A reset from any state: the pin falls now, and after RESET_LENGTH cycles
  // of the given traffic the row clears and the model starts again
  task automatic reset_row(int sweep_per_mille = 0);
    in_reset = 1;
    reset_fall = cycle;
    rst_n = 0;
    if (sweep_per_mille > 0) traffic(RESET_LENGTH, sweep_per_mille, 0);
    else idle(RESET_LENGTH);
    rst_n = 1;
    in_reset = 0;
    was_ready = 0;
    moved_before += model.statistics.sweeps_moved;
    model.reset();
    sweep_pointer = '0;
    inject_word = '0;
    read_known = 0;
    read_cycle = -10;
    for (int i = 0; i < 16; i++) begin
      issued[i] = '{default: 0};
      expected[i] = '{default: 0};
    end
    while (!was_ready) idle(1);
  endtask

  // Mixed ops on a small pool of keys, so that results forward at every distance
  task automatic traffic(int count, int sweep_per_mille, bit drain = 1);
    repeat (count) begin
      int choice;
      choice = $urandom_range(999);
      if ($urandom_range(3) == 0) now += 12'($urandom_range(2));
      if ($urandom_range(199) == 0) now += 12'($urandom_range(1500, 900));
      if (choice < sweep_per_mille) begin
        step(sweep());
      end else if (choice < 700) begin
        int length;
        int byte_rate;
        length = ($urandom_range(9) == 0) ? 16383 : $urandom_range(1500, 0);
        byte_rate = ($urandom_range(9) == 0) ? 255 : $urandom_range(64);
        step(packet(pool[$urandom_range(11)], length, byte_rate, $urandom_range(3), $urandom_range(5) != 0));
      end else begin
        idle(1);
      end
    end
    if (drain) idle(10);
  endtask

  // Arms an injection, fires it with an op on the key and reads the flipped
  // word more than 16 cycles later
  task automatic inject_and_read(bit [127:0] key, int first_bit, int second_bit, bit second_on);
    write_config(3'd5, {$urandom} & ~INJECT_FIELDS | {15'd0, second_on, 2'd0, 6'(second_bit), 2'd0, 6'(first_bit)});
    read_config(3'd5);
    idle(4);
    step(packet(key, 200, 1, 1));
    idle(30);
    step(packet(key, 100, 1, 1));
    idle(10);
  endtask

  // RUN
  initial begin
    int seed;
    bit [127:0] aged;
    bit [127:0] walk [16];
    bit [127:0] column [8];
    bit [31:0] value;
    rst_n = 1;
    op_valid = 0;
    op_sweep = 0;
    op_key = '0;
    op_len = '0;
    op_now = '0;
    op_charge = 0;
    op_byte_rate = '0;
    op_pkt_rate = '0;
    cfg_wr = 0;
    cfg_rd = 0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 0;
    scan_in = '0;
    cycle = 0;
    errors = 0;
    results_seen = 0;
    corrected_seen = 0;
    uncorrected_seen = 0;
    moved_before = 0;
    reset_fall = 0;
    in_reset = 1;
    was_ready = 0;
    now = '0;
    write_request = 0;
    read_request = 0;
    read_known = 0;
    read_cycle = -10;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    model = new;
    for (int i = 0; i < 16; i++) begin
      issued[i] = '{default: 0};
      expected[i] = '{default: 0};
    end

    // Power-on from whatever state the row holds
    reset_row();

    // Configuration words after reset, then written and read back
    for (int w = 0; w < 8; w++) read_config(3'(w));
    for (int w = 0; w < 5; w++) write_config(3'(w), $urandom);
    write_config(3'd5, $urandom);
    write_config(3'd6, $urandom);
    write_config(3'd7, $urandom);
    write_config(3'd0, $urandom);
    for (int w = 0; w < 8; w++) read_config(3'(w));

    // A new injection word replaces the one before, and another word's write
    // leaves it alone
    for (int i = 0; i < 12; i++) pool[i] = random_key();
    value = $urandom;
    value[16] = 1;
    value[13:8] = value[5:0] ^ 6'd33;
    write_config(3'd5, value);
    write_config(3'd2, ~value);
    read_config(3'd5);
    idle(4);
    step(packet(pool[4], 300, 1, 1));
    idle(30);
    step(packet(pool[4], 300, 1, 1));
    idle(10);
    traffic(400, 100);

    // Each bank's clocks pass an edge only when it reads or writes. The ops
    // walk the 16 banks back to back, then stay in one bank at eight
    // addresses, so that bank reads and writes in the same cycle. From the
    // second pass on, each op reads the word written 16 or 8 slots earlier
    // from the macro, past the forwarding window, and undrained levels show
    // a read or write that had no edge.
    for (int b = 0; b < 16; b++) walk[b] = key_at({4'(b), 7'($urandom)});
    repeat (3) for (int b = 0; b < 16; b++) step(packet(walk[b], 100 + b, 0, 0));
    idle(10);
    value = $urandom;
    for (int a = 0; a < 8; a++) column[a] = key_at({value[3:0], 3'(a), value[7:4]});
    repeat (3) for (int a = 0; a < 8; a++) step(packet(column[a], 200 + a, 0, 0));
    idle(10);

    // Single and double errors, in data and check bits
    inject_and_read(pool[0], 3, 0, 0);
    inject_and_read(pool[1], 60, 0, 0);
    inject_and_read(pool[2], 7, 45, 1);
    inject_and_read(pool[3], 63, 30, 1);

    // A sweep fires an injection, and a key of the swept bucket reads it
    write_config(3'd5, 32'h0000_0011);
    idle(4);
    step(sweep());
    idle(30);
    step(packet(key_at(sweep_pointer - 11'd1), 64, 0, 0));
    idle(10);

    // Mixed traffic with time jumps past 1,024 ticks
    traffic(2500, 150);

    // Removed time saturates at 31 units. Sweeps come back to back while time
    // moves 3,072 ticks a pass, so each visit adds three units.
    aged = key_at(sweep_pointer + 11'd40);
    repeat (4) step(packet(aged, 16383, 0, 0));
    idle(10);
    for (int s = 0; s < 2048 * 12; s++) begin
      if (s % 2 == 1) now += 12'd3;
      step(sweep());
    end
    idle(10);
    if (model.bucket[0][row_index(model.seed[0], aged)].removed != 31) error("bench: the aged bucket did not reach 31 units");
    step(packet(aged, 100, 1, 1));
    idle(10);

    // Reset in mid-traffic, then with an injection armed, which the clear
    // leaves unfired
    traffic(200, 100, 0);
    reset_row(100);
    step(packet(pool[5], 500, 2, 1));
    traffic(300, 100);
    write_config(3'd5, 32'h0000_0021);
    reset_row(100);

    // An op in the first cycle after res_ready, on the reset seed
    step(packet(pool[0], 500, 2, 1));
    for (int w = 0; w < 8; w++) read_config(3'(w));
    traffic(600, 100);

    $display("FIGURE cycles %0d", cycle);
    $display("%0d results checked, %0d corrected, %0d uncorrected, %0d sweeps moved a word",
             results_seen, corrected_seen, uncorrected_seen, moved_before + model.statistics.sweeps_moved);
    if (results_seen < 2000) error("bench: fewer than 2,000 results checked");
    if (corrected_seen < 3 || uncorrected_seen < 3) error("bench: too few injected errors seen");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // Watchdog on simulated time
  initial begin
    #(200us);
    $display("ERROR: watchdog: simulated time passed 200 us");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
