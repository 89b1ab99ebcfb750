// Registers, counters and row configuration access behind the AXI4-Lite slave, on the core clock.
module register_file (
  input  logic          clk,
  input  logic          core_reset,
  input  logic          scan_enable,
  // requests from the AXI side
  input  logic          request,
  input  logic          request_write,
  input  logic [9:0]    request_address,
  input  logic [31:0]   request_wdata,
  output logic          response_valid,
  output logic          response_error,
  output logic [31:0]   response_data,
  output logic          core_reset_recent,
  // configuration
  output logic [15:0]   tick_length,
  output logic [7:0]    free_byte_rate,
  output logic [7:0]    free_pkt_rate,
  output logic [1023:0] rate_table,
  output logic          flush_start,
  output logic          thr_command,
  output logic          thr_write,
  output logic          thr_table,
  output logic [5:0]    thr_class,
  output logic [27:0]   thr_wdata,
  input  logic          thr_done,
  input  logic [27:0]   thr_rdata,
  output logic          exact_inject,
  output logic          exact_inject_way,
  output logic [5:0]    inject_first_bit,
  output logic [5:0]    inject_second_bit,
  output logic          inject_second_on,
  // row configuration bus
  output logic [3:0]    cfg_wr,
  output logic [3:0]    cfg_rd,
  output logic [2:0]    cfg_addr,
  output logic [31:0]   cfg_wdata,
  input  logic [127:0]  cfg_rdata,
  // status and events
  input  logic          ready,
  input  logic          flush_busy,
  input  logic [11:0]   now,
  input  logic [10:0]   credit,
  input  logic [2:0]    ecc_corrected,
  input  logic [2:0]    ecc_uncorrected,
  input  logic          promoted
);

  localparam logic [9:0] CONTROL_WORD = 10'h000;
  localparam logic [9:0] STATUS_WORD = 10'h001;
  localparam logic [9:0] TICK_LEN_WORD = 10'h002;
  localparam logic [9:0] FREE_RATE_WORD = 10'h003;
  localparam logic [9:0] ECC_CORR_WORD = 10'h004;
  localparam logic [9:0] ECC_UNCORR_WORD = 10'h005;
  localparam logic [9:0] PROMOTED_WORD = 10'h006;
  localparam logic [9:0] NOW_WORD = 10'h007;
  localparam logic [9:0] INJECT_WORD = 10'h008;
  localparam logic [9:0] THR_ADDR_WORD = 10'h080;
  localparam logic [9:0] THR_WDATA_WORD = 10'h081;
  localparam logic [9:0] THR_RDATA_WORD = 10'h082;
  localparam logic [9:0] THR_CMD_WORD = 10'h083;

  localparam logic [2:0] INJECT_ROW_WORD = 3'd5;

  // The row's cfg_rdata is sampled in the eighth cycle after cfg_rd, which is the ninth after the operation.
  localparam logic [3:0] SEED_READ_WAIT = 4'd9;

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [2:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {14'd0, increment};
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  // REQUEST PULSE
  // The request flop on axi_clk is high for one AXI cycle. Its first core cycle is the access.
  logic request_seen;
  logic access;

  always_ff @(posedge clk) begin
    request_seen <= request;
  end

  assign access = request & ~request_seen;

  // RECENT CORE RESET
  // Held one cycle longer than core_reset so that the AXI side sees even a one-cycle reset at one of its edges.
  logic core_reset_delayed;

  always_ff @(posedge clk) begin
    core_reset_delayed <= core_reset;
  end

  assign core_reset_recent = core_reset | core_reset_delayed;

  // ADDRESS DECODE
  // The decode is registered in the access cycle and the operation runs in the next one. The address and
  // write data stay in the AXI side's flops until the transfer ends.
  logic       operation;
  logic       operation_write;
  logic       select_control;
  logic       select_status;
  logic       select_tick_length;
  logic       select_free_rate;
  logic       select_ecc_corrected;
  logic       select_ecc_uncorrected;
  logic       select_promoted;
  logic       select_now;
  logic       select_inject;
  logic       select_thr_address;
  logic       select_thr_wdata;
  logic       select_thr_rdata;
  logic       select_thr_cmd;
  logic       select_seed;
  logic       select_rate;
  logic [7:0] rate_high;
  logic [7:0] rate_low;
  logic [1:0] seed_row;
  logic [2:0] seed_word;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      operation <= 1'b0;
    end
    else begin
      operation <= access;
    end
  end

  always_ff @(posedge clk) begin
    operation_write <= request_write;
    select_control <= request_address == CONTROL_WORD;
    select_status <= request_address == STATUS_WORD;
    select_tick_length <= request_address == TICK_LEN_WORD;
    select_free_rate <= request_address == FREE_RATE_WORD;
    select_ecc_corrected <= request_address == ECC_CORR_WORD;
    select_ecc_uncorrected <= request_address == ECC_UNCORR_WORD;
    select_promoted <= request_address == PROMOTED_WORD;
    select_now <= request_address == NOW_WORD;
    select_inject <= request_address == INJECT_WORD;
    select_thr_address <= request_address == THR_ADDR_WORD;
    select_thr_wdata <= request_address == THR_WDATA_WORD;
    select_thr_rdata <= request_address == THR_RDATA_WORD;
    select_thr_cmd <= request_address == THR_CMD_WORD;
    select_seed <= (request_address[9:6] == 4'd0) & (request_address[5] ^ request_address[4]) & (request_address[2:0] <= 3'd4);
    select_rate <= request_address[9:6] == 4'd1;
    rate_high <= 8'd1 << request_address[5:3];
    rate_low <= 8'd1 << request_address[2:0];
  end

  assign seed_row = {request_address[5], request_address[3]};
  assign seed_word = request_address[2:0];

  // write strobes
  logic operation_read;
  logic operation_written;
  logic control_write;
  logic status_write;
  logic tick_length_write;
  logic free_rate_write;
  logic ecc_corrected_write;
  logic ecc_uncorrected_write;
  logic promoted_write;
  logic inject_write;
  logic rate_write;
  logic thr_address_write;
  logic thr_wdata_write;
  logic thr_cmd_write;
  logic seed_write;
  logic seed_read;

  assign operation_read = operation & ~operation_write;
  assign operation_written = operation & operation_write;
  assign control_write = operation_written & select_control;
  assign status_write = operation_written & select_status;
  assign tick_length_write = operation_written & select_tick_length;
  assign free_rate_write = operation_written & select_free_rate;
  assign ecc_corrected_write = operation_written & select_ecc_corrected;
  assign ecc_uncorrected_write = operation_written & select_ecc_uncorrected;
  assign promoted_write = operation_written & select_promoted;
  assign inject_write = operation_written & select_inject;
  assign rate_write = operation_written & select_rate;
  assign thr_address_write = operation_written & select_thr_address;
  assign thr_wdata_write = operation_written & select_thr_wdata;
  assign thr_cmd_write = operation_written & select_thr_cmd;
  assign seed_write = operation_written & select_seed;
  assign seed_read = operation_read & select_seed;

  // CONFIGURATION REGISTERS
  // Each gate also opens during the core reset, so that the synchronous reset reaches its flops.
  logic tick_length_clock;
  logic free_rate_clock;

  clock_gate tick_length_gate (
    .clk         (clk),
    .enable      (core_reset | tick_length_write),
    .test_enable (scan_enable),
    .gated_clk   (tick_length_clock)
  );

  always_ff @(posedge tick_length_clock) begin
    if (core_reset) begin
      tick_length <= 16'd125;
    end
    else begin
      tick_length <= request_wdata[15:0];
    end
  end

  clock_gate free_rate_gate (
    .clk         (clk),
    .enable      (core_reset | free_rate_write),
    .test_enable (scan_enable),
    .gated_clk   (free_rate_clock)
  );

  always_ff @(posedge free_rate_clock) begin
    if (core_reset) begin
      free_byte_rate <= 8'h01;
      free_pkt_rate <= 8'h01;
    end
    else begin
      free_byte_rate <= request_wdata[7:0];
      free_pkt_rate <= request_wdata[15:8];
    end
  end

  // RATE TABLE
  genvar c;

  for (c = 0; c < 64; c++) begin : rate
    logic        rate_clock;
    logic [15:0] rate_word;

    clock_gate rate_gate (
      .clk         (clk),
      .enable      (core_reset | (rate_write & rate_high[c/8] & rate_low[c%8])),
      .test_enable (scan_enable),
      .gated_clk   (rate_clock)
    );

    always_ff @(posedge rate_clock) begin
      if (core_reset) begin
        rate_word <= '0;
      end
      else begin
        rate_word <= request_wdata[15:0];
      end
    end

    assign rate_table[16*c +: 16] = rate_word;
  end

  // CONTROL AND STATUS
  logic sweep_backlog;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      flush_start <= 1'b0;
    end
    else begin
      flush_start <= control_write & request_wdata[0] & ~flush_busy & ready;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sweep_backlog <= 1'b0;
    end
    else if (credit[10]) begin
      sweep_backlog <= 1'b1;
    end
    else if (status_write & request_wdata[1]) begin
      sweep_backlog <= 1'b0;
    end
  end

  // EVENT COUNTERS
  logic [2:0]  corrected_events;
  logic [2:0]  uncorrected_events;
  logic        promoted_event;
  logic [15:0] ecc_corrected_count;
  logic [15:0] ecc_uncorrected_count;
  logic [15:0] promoted_count;

  // registered events
  always_ff @(posedge clk) begin
    if (core_reset) begin
      corrected_events <= '0;
      uncorrected_events <= '0;
      promoted_event <= 1'b0;
    end
    else begin
      corrected_events <= ecc_corrected;
      uncorrected_events <= ecc_uncorrected;
      promoted_event <= promoted;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset | ecc_corrected_write) begin
      ecc_corrected_count <= '0;
    end
    else begin
      ecc_corrected_count <= saturating_add(ecc_corrected_count, corrected_events);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset | ecc_uncorrected_write) begin
      ecc_uncorrected_count <= '0;
    end
    else begin
      ecc_uncorrected_count <= saturating_add(ecc_uncorrected_count, uncorrected_events);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset | promoted_write) begin
      promoted_count <= '0;
    end
    else begin
      promoted_count <= saturating_add(promoted_count, {2'd0, promoted_event});
    end
  end

  // ERROR INJECTION
  logic inject_row_write;
  logic inject_exact_write;

  assign inject_row_write = inject_write & ~request_wdata[24];
  assign inject_exact_write = inject_write & request_wdata[24];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      exact_inject <= 1'b0;
    end
    else begin
      exact_inject <= inject_exact_write;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_exact_write) begin
      exact_inject_way <= request_wdata[20];
      inject_first_bit <= request_wdata[5:0];
      inject_second_bit <= request_wdata[13:8];
      inject_second_on <= request_wdata[16];
    end
  end

  // ROW CONFIGURATION BUS
  logic [3:0] seed_row_select;
  logic [3:0] inject_row_select;

  assign seed_row_select = 4'b0001 << seed_row;
  assign inject_row_select = 4'b0001 << request_wdata[21:20];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cfg_wr <= '0;
      cfg_rd <= '0;
    end
    else begin
      cfg_wr <= (seed_write ? seed_row_select : 4'd0) | (inject_row_write ? inject_row_select : 4'd0);
      cfg_rd <= seed_read ? seed_row_select : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (seed_write | seed_read) begin
      cfg_addr <= seed_word;
    end
    else if (inject_row_write) begin
      cfg_addr <= INJECT_ROW_WORD;
    end

    if (seed_write | inject_row_write) begin
      cfg_wdata <= request_wdata;
    end
  end

  // THRESHOLD ACCESS
  logic        thr_busy;
  logic [5:0]  thr_address;
  logic [27:0] thr_write_data;
  logic [27:0] thr_read_data;
  logic        thr_refused;
  logic        thr_start;

  assign thr_refused = thr_busy | ~ready;
  assign thr_start = thr_cmd_write & ~thr_refused & (request_wdata[0] | request_wdata[1]);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      thr_address <= '0;
      thr_write_data <= '0;
    end
    else begin
      if (thr_address_write) begin
        thr_address <= request_wdata[5:0];
      end
      if (thr_wdata_write) begin
        thr_write_data <= request_wdata[27:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      thr_command <= 1'b0;
      thr_busy <= 1'b0;
    end
    else begin
      thr_command <= thr_start;
      if (thr_start) begin
        thr_busy <= 1'b1;
      end
      else if (thr_done) begin
        thr_busy <= 1'b0;
      end
    end
  end

  // The command's fields are held until it is done, whatever is written to THR_ADDR and THR_WDATA meanwhile.
  always_ff @(posedge clk) begin
    if (thr_start) begin
      thr_write <= request_wdata[0];
      thr_table <= request_wdata[2];
      thr_class <= thr_address;
      thr_wdata <= thr_write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      thr_read_data <= '0;
    end
    else if (thr_done & ~thr_write) begin
      thr_read_data <= thr_rdata;
    end
  end

  // READ SELECT
  logic [15:0] rate_value;
  logic [31:0] register_value;

  always_comb begin
    rate_value = '0;
    for (int i = 0; i < 64; i++) begin
      rate_value = rate_value | ({16{rate_high[i/8] & rate_low[i%8]}} & rate_table[16*i +: 16]);
    end
  end

  assign register_value = ({32{select_status}} & {28'd0, thr_busy, flush_busy, sweep_backlog, ready})
                        | ({32{select_tick_length}} & {16'd0, tick_length})
                        | ({32{select_free_rate}} & {16'd0, free_pkt_rate, free_byte_rate})
                        | ({32{select_ecc_corrected}} & {16'd0, ecc_corrected_count})
                        | ({32{select_ecc_uncorrected}} & {16'd0, ecc_uncorrected_count})
                        | ({32{select_promoted}} & {16'd0, promoted_count})
                        | ({32{select_now}} & {5'd0, credit, 4'd0, now})
                        | ({32{select_thr_address}} & {26'd0, thr_address})
                        | ({32{select_thr_wdata}} & {4'd0, thr_write_data})
                        | ({32{select_thr_rdata}} & {4'd0, thr_read_data});

  // SEED READ WAIT
  // A new access cancels a wait left over from a transfer that an AXI reset abandoned.
  logic [3:0] seed_wait;
  logic       seed_capture;

  always_ff @(posedge clk) begin
    if (core_reset | access) begin
      seed_wait <= '0;
    end
    else if (seed_read) begin
      seed_wait <= SEED_READ_WAIT;
    end
    else if (seed_wait != 4'd0) begin
      seed_wait <= seed_wait - 4'd1;
    end
  end

  assign seed_capture = seed_wait == 4'd1;

  // RESPONSE
  // The access clears the previous response, and the operation or the seed capture gives the new one.
  logic        read_is_rate;
  logic [15:0] read_rate;
  logic [31:0] read_word;

  always_ff @(posedge clk) begin
    if (core_reset | access) begin
      response_valid <= 1'b0;
    end
    else if (operation) begin
      response_valid <= ~seed_read;
    end
    else if (seed_capture) begin
      response_valid <= 1'b1;
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (operation) begin
      response_error <= thr_cmd_write & thr_refused;
      read_is_rate <= select_rate;
      read_rate <= rate_value;
      read_word <= register_value;
    end
    else if (seed_capture) begin
      read_word <= cfg_rdata[{seed_row, 5'd0} +: 32];
    end
  end

  assign response_data = read_is_rate ? {16'd0, read_rate} : read_word;

endmodule
