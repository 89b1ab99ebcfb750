package policer_run_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import policer_model_pkg::*;
  import policer_check_pkg::*;

  // REGISTER MAP
  localparam bit [11:0] CONTROL = 12'h000;
  localparam bit [11:0] STATUS = 12'h004;
  localparam bit [11:0] TICK_LEN = 12'h008;
  localparam bit [11:0] FREE_RATE = 12'h00c;
  localparam bit [11:0] ECC_CORR = 12'h010;
  localparam bit [11:0] ECC_UNCORR = 12'h014;
  localparam bit [11:0] PROMOTED = 12'h018;
  localparam bit [11:0] NOW = 12'h01c;
  localparam bit [11:0] INJECT = 12'h020;
  localparam bit [11:0] SEED = 12'h040;
  localparam bit [11:0] RATE = 12'h100;
  localparam bit [11:0] THR_ADDR = 12'h200;
  localparam bit [11:0] THR_WDATA = 12'h204;
  localparam bit [11:0] THR_RDATA = 12'h208;
  localparam bit [11:0] THR_CMD = 12'h20c;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int ANY = -1;

  localparam bit [27:0] ALL_ONES = 28'hfffffff;

  class policer_bench;

    // PINS
    bit          rst_n;
    bit          s_axi_aresetn;
    bit          s_axi_aclken;
    bit          test_mode;
    bit          desc_valid;
    bit [127:0]  desc_key;
    bit [13:0]   desc_len;
    bit [5:0]    desc_class;
    bit          s_axi_awvalid;
    bit [11:0]   s_axi_awaddr;
    bit          s_axi_wvalid;
    bit [31:0]   s_axi_wdata;
    bit [3:0]    s_axi_wstrb;
    bit          s_axi_bready;
    bit          s_axi_arvalid;
    bit [11:0]   s_axi_araddr;
    bit          s_axi_rready;
    logic        verd_valid;
    logic [1:0]  verd_color;
    logic        verd_exact;
    logic        s_axi_awready;
    logic        s_axi_wready;
    logic        s_axi_bvalid;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_arready;
    logic        s_axi_rvalid;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    event        edge_event;
    real         time_ns;

    // RUN STATE
    scoreboard board;
    string     test_name;
    longint    cycle;
    longint    cycle_limit;
    int        errors;
    int        max_errors;

    // RESETS
    bit     core_reset;                 // drives rst_n low
    bit     axi_reset;                  // drives s_axi_aresetn low
    bit     random_inputs;
    bit     checking;
    bit     core_pin_low;
    bit     axi_pin_low;
    longint core_fall;
    longint core_rise;
    longint axi_fall;
    longint axi_rise;
    longint drain_until;
    bit     previous_aclken;

    // AXI CLOCK PHASE
    bit          aclken_phase;          // 1: s_axi_aclken high in even cycles
    bit          outputs_known;
    bit          aclken_before;
    bit          test_mode_before;
    logic [40:0] axi_outputs_before;

    // DESCRIPTOR SOURCE
    typedef struct {
      bit [127:0] key;
      bit [5:0]   class_index;
      int         length_min;
      int         length_max;
    } flow_t;

    descriptor_t slot_queue [$];
    int          intent_queue [$];
    descriptor_t slot_ring [64];
    int          intent_ring [64];
    flow_t       hot_flows [$];
    flow_t       cold_flows [$];
    int          idle_per_mille;
    int          hot_per_mille;
    int          blocked_class;
    bit [127:0]  calibration_keys [$];
    bit          used_sets [int];
    longint      last_idle_cycle;

    // THROUGHPUT WINDOW
    bit     measuring;
    longint measured_verdicts;
    real    measure_start_time;
    real    measure_end_time;

    // AXI MASTER
    bit         write_request;
    bit         write_active;
    bit         write_valid;
    bit         write_accepted;
    bit         write_done;
    bit         write_lost;
    bit         write_cut;
    bit [11:0]  write_address;
    bit [31:0]  write_data;
    bit [3:0]   write_strobe;
    bit [1:0]   write_response;
    longint     write_present;
    longint     write_accept;
    longint     write_reply;
    int         write_change;

    bit         read_request;
    bit         read_active;
    bit         read_valid;
    bit         read_accepted;
    bit         read_done;
    bit         read_lost;
    bit         read_cut;
    bit [11:0]  read_address;
    bit [31:0]  read_data;
    bit [31:0]  read_image;
    bit [1:0]   read_response;
    longint     read_present;
    longint     read_accept;
    longint     read_reply;

    bit         bready_drive;
    bit         rready_drive;
    int         backpressure_per_mille;

    // Register image of the read-write registers, as the bench wrote them
    bit [31:0]  image [bit [11:0]];

    // Threshold tables as the bench wrote them
    bit [27:0]  threshold_table [2][64];
    bit [27:0]  threshold_rdata;
    bit         threshold_pending;
    longint     threshold_accept;
    bit         threshold_write;
    bit         threshold_peak;
    bit [5:0]   threshold_class;
    bit [27:0]  threshold_word;

    typedef struct {
      bit [11:0] address;
      bit [31:0] value;
      bit [31:0] mask;
      longint    first;
      longint    last;
    } deferred_read_t;

    deferred_read_t deferred_reads [$];

    // REPORTING
    function void error(string text);
      errors++;
      $display("ERROR: cycle %0d: %s", cycle, text);
      if (errors >= max_errors) begin
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    // REGISTER CLASSES
    function bit model_register(bit [11:0] address);
      return address == STATUS || address == ECC_CORR || address == ECC_UNCORR
             || address == PROMOTED || address == NOW;
    endfunction

    function bit model_write(bit [11:0] address);
      return address == CONTROL || address == STATUS || address == TICK_LEN || address == FREE_RATE
             || address == ECC_CORR || address == ECC_UNCORR || address == PROMOTED || address == INJECT
             || seed_register(address) || (address >= RATE && address < 12'h200 && address[1:0] == 0);
    endfunction

    function bit seed_register(bit [11:0] address);
      return address >= SEED && address < 12'h0c0 && address[1:0] == 0 && address[4:2] < 5;
    endfunction

    function bit [31:0] image_mask(bit [11:0] address);
      if (address == TICK_LEN || address == FREE_RATE) return 32'h0000ffff;
      if (seed_register(address)) return 32'hffffffff;
      if (address >= RATE && address < 12'h200 && address[1:0] == 0) return 32'h0000ffff;
      if (address == THR_ADDR) return 32'h0000003f;
      if (address == THR_WDATA) return 32'h0fffffff;
      return 32'h0;
    endfunction

    function bit read_write_register(bit [11:0] address);
      return image_mask(address) != 0;
    endfunction

    function void reset_image();
      image.delete();
      image[TICK_LEN] = 32'd125;
      image[FREE_RATE] = 32'h0101;
      for (int r = 0; r < 4; r++) begin
        for (int w = 0; w < 5; w++) begin
          image[SEED + 12'(32 * r + 4 * w)] = RESET_SEED[32 * w +: 32];
        end
      end
      for (int c = 0; c < 64; c++) image[RATE + 12'(4 * c)] = '0;
      image[THR_ADDR] = '0;
      image[THR_WDATA] = '0;
      for (int t = 0; t < 2; t++) begin
        for (int c = 0; c < 64; c++) threshold_table[t][c] = ALL_ONES;
      end
      threshold_rdata = '0;
      threshold_pending = 0;
    endfunction

    // THRESHOLD COMMANDS
    function void threshold_done();
      if (threshold_write) begin
        threshold_table[threshold_peak][threshold_class] = threshold_word;
        board.set_threshold(threshold_peak, threshold_class, threshold_word);
      end else begin
        threshold_rdata = threshold_table[threshold_peak][threshold_class];
      end
      threshold_pending = 0;
    endfunction

    // An idle slot reaches the threshold tables before its verdict would
    // leave, so one older than the latency before a command cannot serve it
    function bit threshold_surely_busy();
      return threshold_pending && last_idle_cycle < threshold_accept - VERDICT_LATENCY;
    endfunction

    function void threshold_busy_seen(bit busy);
      if (!threshold_pending) begin
        if (busy) error("STATUS.THR_BUSY is set with no threshold command outstanding");
      end else if (!busy) begin
        if (last_idle_cycle < threshold_accept - VERDICT_LATENCY) error("STATUS.THR_BUSY fell with no idle slot since the command");
        else threshold_done();
      end
    endfunction

    // DESCRIPTOR SOURCE
    function bit [127:0] random_key();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    function descriptor_t random_slot();
      descriptor_t slot;
      slot.valid = $urandom_range(1);
      slot.key = random_key();
      slot.length = 14'($urandom);
      slot.class_index = 6'($urandom);
      return slot;
    endfunction

    function descriptor_t flow_slot(flow_t flow);
      descriptor_t slot;
      slot.valid = 1;
      slot.key = flow.key;
      slot.class_index = flow.class_index;
      slot.length = 14'($urandom_range(flow.length_max, flow.length_min));
      return slot;
    endfunction

    function descriptor_t generate_slot();
      descriptor_t slot;
      slot = '0;
      if ($urandom_range(999) < idle_per_mille) return slot;
      if (hot_flows.size() > 0 && $urandom_range(999) < hot_per_mille) slot = flow_slot(hot_flows[$urandom_range(hot_flows.size() - 1)]);
      else if (cold_flows.size() > 0) slot = flow_slot(cold_flows[$urandom_range(cold_flows.size() - 1)]);
      // A class under a threshold command is moved to the next class
      if (slot.valid && slot.class_index == blocked_class) slot.class_index = 6'(blocked_class + 1);
      return slot;
    endfunction

    // The block is calibrated by its first verdict, so every cycle until then carries a descriptor.
    function descriptor_t calibration_slot();
      descriptor_t slot;
      slot.valid = 1;
      slot.key = (calibration_keys.size() > 0) ? calibration_keys[$urandom_range(calibration_keys.size() - 1)] : random_key();
      slot.length = 14'($urandom_range(1500, 64));
      slot.class_index = 6'($urandom_range(3));
      return slot;
    endfunction

    function descriptor_t next_slot(output int intent);
      intent = -1;
      if (core_reset || random_inputs) return random_slot();
      if (checking && !board.running && cycle > drain_until) return calibration_slot();
      if (slot_queue.size() > 0) begin
        intent = intent_queue.pop_front();
        return slot_queue.pop_front();
      end
      return generate_slot();
    endfunction

    // ENGINE
    // Inputs are driven at the falling edge, and outputs are sampled a quarter
    // period later, so that edge n sees the values of cycle n.
    function void drive();
      descriptor_t slot;
      int intent;
      bit after_axi_edge;

      if (core_reset && !core_pin_low) core_fall = cycle;
      if (!core_reset && core_pin_low) core_rise = cycle;
      if (axi_reset && !axi_pin_low) axi_fall = cycle;
      if (!axi_reset && axi_pin_low) axi_rise = cycle;
      core_pin_low = core_reset;
      axi_pin_low = axi_reset;
      rst_n = !core_reset;
      s_axi_aresetn = !axi_reset;

      after_axi_edge = previous_aclken;
      s_axi_aclken = cycle[0] ^ aclken_phase;
      previous_aclken = s_axi_aclken;

      slot = next_slot(intent);
      desc_valid = slot.valid;
      desc_key = slot.key;
      desc_len = slot.length;
      desc_class = slot.class_index;
      if (!slot.valid) slot = '0;
      slot_ring[cycle % 64] = slot;
      intent_ring[cycle % 64] = intent;

      if (random_inputs) begin
        s_axi_awvalid = $urandom_range(1);
        s_axi_awaddr = 12'($urandom);
        s_axi_wvalid = $urandom_range(1);
        s_axi_wdata = $urandom;
        s_axi_wstrb = 4'($urandom);
        s_axi_bready = $urandom_range(1);
        s_axi_arvalid = $urandom_range(1);
        s_axi_araddr = 12'($urandom);
        s_axi_rready = $urandom_range(1);
      end else if (axi_reset) begin
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        s_axi_arvalid = 0;
        s_axi_bready = 0;
        s_axi_rready = 0;
      end else if (after_axi_edge) begin
        s_axi_awvalid = write_valid;
        s_axi_wvalid = write_valid;
        s_axi_awaddr = write_address;
        s_axi_wdata = write_data;
        s_axi_wstrb = write_strobe;
        s_axi_bready = bready_drive;
        s_axi_arvalid = read_valid;
        s_axi_araddr = read_address;
        s_axi_rready = rready_drive;
        // Address and data are free while their valid is low, so the slave
        // must hold what it took at the handshake.
        if (!write_valid) begin
          s_axi_awaddr = 12'($urandom);
          s_axi_wdata = $urandom;
          s_axi_wstrb = 4'($urandom);
        end
        if (!read_valid) s_axi_araddr = 12'($urandom);
      end
    endfunction

    function void calibrate(verdict_t actual);
      longint ready;
      ready = cycle - VERDICT_LATENCY;
      if (ready < core_rise) begin
        error($sformatf("verdict in cycle %0d belongs to a descriptor before rst_n rose in cycle %0d", cycle, core_rise));
        return;
      end
      if (!slot_ring[ready % 64].valid) begin
        error("bench: the calibration stream had an idle slot");
        return;
      end
      board.start(ready);
      for (longint c = ready; c <= cycle; c++) begin
        board.step(slot_ring[c % 64]);
        if (!slot_ring[c % 64].valid) last_idle_cycle = c;
      end
      $display("cycle %0d: ready in cycle %0d, %0d cycles after rst_n rose", cycle, ready, ready - core_rise);
      if (!board.check_verdict(cycle, actual)) error(board.message);
      foreach (deferred_reads[i]) begin
        if (!board.check_register(deferred_reads[i].address, deferred_reads[i].value, deferred_reads[i].mask,
                                  deferred_reads[i].first, deferred_reads[i].last)) error(board.message);
      end
      deferred_reads.delete();
    endfunction

    function void check_intent(int intent);
      verdict_t predicted;
      if (intent < 0) return;
      predicted = board.candidates[0].predicted[$].verdict;
      if (predicted.color != intent[1:0] || predicted.exact != intent[2]) begin
        error($sformatf("bench: the model gives color %0d exact %0d where the case intends color %0d exact %0d (level bytes %0d packets %0d)",
                        predicted.color, predicted.exact, intent[1:0], intent[2],
                        board.primary().last_byte_level, board.primary().last_pkt_level));
      end
    endfunction

    function void evaluate();
      verdict_t actual;
      string reason;
      logic [40:0] axi_outputs;
      actual.valid = verd_valid;
      actual.color = verd_color;
      actual.exact = verd_exact;

      if (!checking) return;

      // The slave's outputs change only after an axi_clk edge, so a slave on
      // a phase of its own shows here whichever phase the divider starts on
      axi_outputs = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp,
                     s_axi_rvalid, s_axi_rresp, s_axi_rdata};
      if (outputs_known && !aclken_before && !test_mode_before && !test_mode && axi_outputs != axi_outputs_before)
        error("an AXI output changed after a clk edge that was not an axi_clk edge");
      axi_outputs_before = axi_outputs;
      aclken_before = s_axi_aclken;
      test_mode_before = test_mode;
      outputs_known = 1;

      if (core_pin_low && cycle == core_fall) begin
        if (board.running) drain_until = cycle + 5;
        else board.forget();
        board.stop();
        deferred_reads.delete();
        reset_image();
        if (write_accepted && !write_done) write_cut = 1;
        if (read_accepted && !read_done) read_cut = 1;
      end

      // Color and exact are low without a verdict, in reset from the fourth cycle
      if (!actual.valid && (actual.color != 0 || actual.exact != 0) && !(core_pin_low && cycle < core_fall + 4))
        error($sformatf("verd_color %0d and verd_exact %0d without a verdict", actual.color, actual.exact));

      if (board.trace) begin
        $display("cycle %0d: slot %0d key %h length %0d class %0d, verdict seen %0d color %0d exact %0d",
                 cycle, slot_ring[cycle % 64].valid, slot_ring[cycle % 64].key, slot_ring[cycle % 64].length,
                 slot_ring[cycle % 64].class_index, actual.valid, actual.color, actual.exact);
      end
      if (board.running) begin
        board.step(slot_ring[cycle % 64]);
        if (!slot_ring[cycle % 64].valid) last_idle_cycle = cycle;
        check_intent(intent_ring[cycle % 64]);
        if (!board.check_verdict(cycle, actual)) error(board.message);
        if (board.ambiguous(reason)) error({"bench: ", reason});
        if (board.candidates.size() > 64) error("bench: more than 64 candidate models");
        if (measuring && actual.valid) measured_verdicts++;
      end else if (cycle <= drain_until) begin
        // Verdicts in flight at a core reset may still come out
        if (actual.valid && !board.check_verdict(cycle, actual)) error(board.message);
        if (cycle == drain_until) board.forget();
      end else if (core_pin_low) begin
        if (actual.valid) error("verd_valid is high while rst_n is low");
      end else begin
        if (actual.valid) calibrate(actual);
        else if (cycle - core_rise > 450) error("the block is not ready 450 cycles after rst_n rose");
      end

      // AXI reset abandons the master's transfers
      if (axi_pin_low) begin
        if (write_active) begin
          if (write_accepted && !write_done && write_change >= 0) board.finish_change(write_change, write_accept + 24);
          write_active = 0;
          write_valid = 0;
          write_lost = 1;
        end
        if (read_active) begin
          read_active = 0;
          read_valid = 0;
          read_lost = 1;
        end
      end

      if (s_axi_aclken) begin
        if ((core_pin_low && cycle >= core_fall + 8) || (axi_pin_low && cycle >= axi_fall + 8)) begin
          if (s_axi_awready || s_axi_wready || s_axi_arready) error("an AXI ready is high while a reset is in force");
        end
        if (axi_pin_low && cycle >= axi_fall + 8 && (s_axi_bvalid || s_axi_rvalid)) error("BVALID or RVALID is high during the AXI reset");
        if (!axi_pin_low) axi_edge();
      end

      if (cycle > cycle_limit) error($sformatf("watchdog: run passed %0d cycles", cycle_limit));
    endfunction

    // AXI MASTER, on axi_clk edges only
    function void axi_edge();
      if (write_valid) begin
        if (s_axi_awready !== s_axi_wready) error("AWREADY and WREADY differ while a write is presented");
        if (s_axi_awready && s_axi_wready) write_handshake();
      end
      if (read_valid && s_axi_arready) read_handshake();
      if (s_axi_bvalid && s_axi_bready) write_reply_seen();
      if (s_axi_rvalid && s_axi_rready) read_reply_seen();

      if (write_request && !write_active) begin
        write_request = 0;
        write_active = 1;
        write_valid = 1;
        write_present = cycle + 1;
      end
      if (read_request && !read_active) begin
        read_request = 0;
        read_active = 1;
        read_valid = 1;
        read_present = cycle + 1;
      end
      bready_drive = $urandom_range(999) >= backpressure_per_mille;
      rready_drive = $urandom_range(999) >= backpressure_per_mille;
    endfunction

    function void write_handshake();
      write_valid = 0;
      write_accepted = 1;
      write_accept = cycle;
      write_cut = core_pin_low;
      if (write_cut) return;
      if (read_write_register(write_address)) image[write_address] = write_data & image_mask(write_address);
      if (model_write(write_address)) write_change = board.add_change(write_address, write_data, cycle);
    endfunction

    function void write_reply_seen();
      if (!write_accepted || write_done) begin
        error("BVALID without an outstanding write");
        return;
      end
      write_done = 1;
      write_active = 0;
      write_reply = cycle;
      write_response = s_axi_bresp;
      if (board.trace) $display("cycle %0d: write 0x%03h = 0x%08h accepted in cycle %0d, response %0d",
                                cycle, write_address, write_data, write_accept, write_response);
      if (write_cut) begin
        if (cycle > core_fall + 4 && s_axi_bresp != SLVERR)
          error($sformatf("write of 0x%03h cut by a core reset ended with response %0d", write_address, s_axi_bresp));
        return;
      end
      if (write_change >= 0) begin
        if (s_axi_bresp == OKAY) board.finish_change(write_change, cycle + ((write_address == INJECT) ? 16 : 8));
        else board.drop_change(write_change);
      end
      if (write_address == THR_CMD) begin
        if (threshold_surely_busy() && s_axi_bresp != SLVERR) error("THR_CMD while THR_BUSY was set did not get SLVERR");
        if (s_axi_bresp == OKAY) begin
          if (threshold_pending) threshold_done();
          threshold_pending = 1;
          threshold_accept = write_accept;
          threshold_write = write_data[0];
          threshold_peak = write_data[2];
          threshold_class = image[THR_ADDR][5:0];
          threshold_word = image[THR_WDATA][27:0];
        end
      end else if (s_axi_bresp != OKAY) begin
        error($sformatf("write of 0x%03h ended with response %0d", write_address, s_axi_bresp));
      end
    endfunction

    function void read_handshake();
      read_valid = 0;
      read_accepted = 1;
      read_accept = cycle;
      read_cut = core_pin_low;
      read_image = image.exists(read_address) ? image[read_address] : '0;
    endfunction

    function void read_reply_seen();
      if (!read_accepted || read_done) begin
        error("RVALID without an outstanding read");
        return;
      end
      read_done = 1;
      read_active = 0;
      read_reply = cycle;
      read_data = s_axi_rdata;
      read_response = s_axi_rresp;
      if (board.trace) $display("cycle %0d: read 0x%03h = 0x%08h accepted in cycle %0d, response %0d",
                                cycle, read_address, read_data, read_accept, read_response);
      if (read_cut) begin
        if (cycle > core_fall + 4 && s_axi_rresp != SLVERR)
          error($sformatf("read of 0x%03h cut by a core reset ended with response %0d", read_address, s_axi_rresp));
        return;
      end
      if (s_axi_rresp != OKAY) begin
        error($sformatf("read of 0x%03h ended with response %0d", read_address, s_axi_rresp));
        return;
      end
      check_read();
    endfunction

    function void check_read();
      bit [31:0] expected;
      if (model_register(read_address)) begin
        bit [31:0] mask;
        mask = (read_address == STATUS) ? 32'hfffffff7 : 32'hffffffff;
        if (read_address == STATUS) threshold_busy_seen(read_data[3]);
        if (board.running) begin
          if (!board.check_register(read_address, read_data, mask, read_accept - 16, read_reply)) error(board.message);
        end else begin
          deferred_reads.push_back('{read_address, read_data, mask, read_accept - 16, read_reply});
        end
        return;
      end
      if (read_write_register(read_address)) expected = read_image;
      else if (read_address == THR_RDATA) expected = {4'd0, threshold_rdata};
      else expected = '0;
      if (read_data != expected) error($sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h", read_address, read_data, expected));
    endfunction

    // SCENARIO PRIMITIVES
    task cycles(int count);
      repeat (count) @(edge_event);
    endtask

    function void start_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hf);
      write_address = address;
      write_data = data;
      write_strobe = strobe;
      write_done = 0;
      write_lost = 0;
      write_accepted = 0;
      write_cut = 0;
      write_change = -1;
      write_request = 1;
    endfunction

    function void start_read(bit [11:0] address);
      read_address = address;
      read_done = 0;
      read_lost = 0;
      read_accepted = 0;
      read_cut = 0;
      read_request = 1;
    endfunction

    task wait_write(int expected = OKAY);
      longint start;
      start = cycle;
      while (!write_done && !write_lost) begin
        @(edge_event);
        if (cycle - start > 400) begin
          error($sformatf("write of 0x%03h got no response", write_address));
          return;
        end
      end
      if (write_done && !write_cut && expected >= 0 && write_response != expected)
        error($sformatf("write of 0x%03h gave response %0d, expected %0d", write_address, write_response, expected));
    endtask

    task wait_read();
      longint start;
      start = cycle;
      while (!read_done && !read_lost) begin
        @(edge_event);
        if (cycle - start > 400) begin
          error($sformatf("read of 0x%03h got no response", read_address));
          return;
        end
      end
    endtask

    task axi_write(bit [11:0] address, bit [31:0] data, int expected = OKAY, bit [3:0] strobe = 4'hf);
      while (write_active || write_request) @(edge_event);
      start_write(address, data, strobe);
      wait_write(expected);
    endtask

    task axi_read(bit [11:0] address, output bit [31:0] data);
      while (read_active || read_request) @(edge_event);
      start_read(address);
      wait_read();
      data = read_data;
    endtask

    task wait_axi_idle();
      while (write_active || write_request || read_active || read_request) @(edge_event);
    endtask

    task wait_ready();
      longint start;
      start = cycle;
      while (!board.running) begin
        @(edge_event);
        if (cycle - start > 600) begin
          error("the block never became ready");
          return;
        end
      end
    endtask

    task send(bit [127:0] key, int length, int class_index, int intent = -1);
      descriptor_t slot;
      slot.valid = 1;
      slot.key = key;
      slot.length = 14'(length);
      slot.class_index = 6'(class_index);
      slot_queue.push_back(slot);
      intent_queue.push_back(intent);
    endtask

    task send_idle(int count);
      repeat (count) begin
        slot_queue.push_back('0);
        intent_queue.push_back(-1);
      end
    endtask

    task wait_slots();
      while (slot_queue.size() > 0) @(edge_event);
    endtask

    task wait_verdicts();
      wait_slots();
      cycles(VERDICT_LATENCY + 4);
    endtask

    task traffic(int idle, int hot = 0);
      idle_per_mille = idle;
      hot_per_mille = hot;
    endtask

    function flow_t make_flow(bit [127:0] key, int class_index, int length_min, int length_max);
      flow_t flow;
      flow.key = key;
      flow.class_index = 6'(class_index);
      flow.length_min = length_min;
      flow.length_max = length_max;
      return flow;
    endfunction

    task make_cold_flows(int count, int first_class, int last_class, int length_min, int length_max);
      cold_flows.delete();
      repeat (count) cold_flows.push_back(make_flow(random_key(), $urandom_range(last_class, first_class), length_min, length_max));
    endtask

    function bit [127:0] key_in_set(bit [6:0] set);
      bit [127:0] key;
      bit [6:0] difference;
      key = random_key();
      difference = exact_set(key) ^ set;
      for (int i = 0; i < 7; i++) begin
        if (difference[i]) key[i] = ~key[i];
      end
      return key;
    endfunction

    // A set with both ways free in the model, and not handed out before in the run
    function bit [6:0] free_set();
      bit [6:0] set;
      do set = 7'($urandom);
      while (model().way_live(set, 0) || model().way_live(set, 1) || used_sets.exists(set));
      used_sets[set] = 1;
      return set;
    endfunction

    // Keys whose buckets sit in the last word of a bank under the reset seed
    task make_calibration_keys();
      calibration_keys.delete();
      while (calibration_keys.size() < 8) begin
        bit [127:0] key;
        key = random_key();
        if (row_index(RESET_SEED, key) % 128 == 127) calibration_keys.push_back(key);
      end
    endtask

    function int color_intent(int color, bit exact = 0);
      return color + (exact ? 4 : 0);
    endfunction

    // CONFIGURATION
    task power_on(bit random_start);
      make_calibration_keys();
      if (random_start) begin
        random_inputs = 1;
        core_reset = 0;
        axi_reset = 0;
        cycles(24);
      end
      core_reset = 1;
      axi_reset = 1;
      cycles(6);
      checking = 1;
      cycles(10);
      random_inputs = 0;
      core_reset = 0;
      axi_reset = 0;
    endtask

    // The tick length is written during the post-reset clear, before the tick counter starts.
    task start_block(bit random_start, int tick_length);
      power_on(random_start);
      if (tick_length != 125) axi_write(TICK_LEN, tick_length);
      wait_ready();
    endtask

    task write_seeds();
      for (int r = 0; r < 4; r++) begin
        for (int w = 0; w < 5; w++) axi_write(SEED + 12'(32 * r + 4 * w), $urandom);
      end
    endtask

    task set_rate(int class_index, int byte_rate, int pkt_rate);
      axi_write(RATE + 12'(4 * class_index), {16'd0, 8'(pkt_rate), 8'(byte_rate)});
    endtask

    task wait_threshold();
      bit [31:0] status;
      longint start;
      start = cycle;
      do begin
        axi_read(STATUS, status);
        if (cycle - start > 3000) begin
          error("THR_BUSY never fell");
          return;
        end
      end while (status[3]);
    endtask

    // Traffic of the class is held back until the command is done
    task write_threshold(bit peak_table, int class_index, int byte_units, int pkt_units);
      int saved;
      saved = blocked_class;
      blocked_class = class_index;
      axi_write(THR_ADDR, class_index);
      axi_write(THR_WDATA, {4'd0, 12'(pkt_units), 16'(byte_units)});
      axi_write(THR_CMD, {29'd0, peak_table, 2'b01});
      wait_threshold();
      blocked_class = saved;
    endtask

    task set_class(int class_index, int byte_rate, int pkt_rate,
                             int committed_bytes, int committed_pkts, int peak_bytes, int peak_pkts);
      set_rate(class_index, byte_rate, pkt_rate);
      write_threshold(0, class_index, committed_bytes, committed_pkts);
      write_threshold(1, class_index, peak_bytes, peak_pkts);
    endtask

    task check_threshold(bit peak_table, int class_index);
      bit [31:0] data;
      axi_write(THR_ADDR, class_index);
      axi_write(THR_CMD, {29'd0, peak_table, 2'b10});
      wait_threshold();
      axi_read(THR_RDATA, data);
    endtask

    task read_register(bit [11:0] address);
      bit [31:0] data;
      axi_read(address, data);
    endtask

    // Reads the counters once their events have settled
    task read_counters();
      cycles(24);
      read_register(ECC_CORR);
      read_register(ECC_UNCORR);
      read_register(PROMOTED);
      read_register(STATUS);
    endtask

    task quiet_axi_reads(int count);
      repeat (count) begin
        read_register(NOW);
        read_register(STATUS);
      end
    endtask

    function policer_model model();
      return board.primary();
    endfunction

    // RUN: WORKLOAD
    // One descriptor every cycle at a tick of one cycle, past the sweep backlog margin
    task run_workload();
      longint stream_start;
      longint stream_end;
      bit [31:0] data;
      start_block(0, 1);
      write_seeds();
      set_class(0, 16, 1, 8, 4095, 32, 4095);
      set_class(1, 48, 2, 4, 2, 12, 3);
      set_class(2, 4, 1, 2, 8, 6, 16);
      set_class(3, 128, 4, 1, 1, 3, 2);
      for (int h = 0; h < 8; h++) hot_flows.push_back(make_flow(random_key(), h % 4, 64, 1500));
      make_cold_flows(400, 0, 3, 64, 1500);

      traffic(0, 500);
      stream_start = cycle;
      cycles(40);
      measuring = 1;
      measure_start_time = time_ns;
      read_register(STATUS);

      // A threshold command completes on the bus while no idle slot comes
      blocked_class = 9;
      axi_write(THR_ADDR, 9);
      axi_write(THR_WDATA, 32'h0030_0010);
      axi_write(THR_CMD, 32'h1);
      read_register(STATUS);
      axi_write(THR_CMD, 32'h5, SLVERR);
      read_register(NOW);
      while (model().credit < 1100) cycles(16);
      read_register(STATUS);
      axi_write(STATUS, 32'h2);
      read_register(STATUS);
      read_register(NOW);
      read_register(PROMOTED);
      while (cycle - stream_start < 3000) cycles(16);
      measure_end_time = time_ns;
      measuring = 0;
      stream_end = cycle;
      if (stream_end - stream_start < 2500) error("bench: stream shorter than planned");
      $display("FIGURE throughput_gpps %0.4f", measured_verdicts / (measure_end_time - measure_start_time));
      $display("stream of %0d cycles, %0d verdicts in the measured window", stream_end - stream_start, measured_verdicts);
      if (model().statistics.reds == 0 || model().statistics.yellows == 0) error("bench: the stream had no red or no yellow verdict");

      // Idle slots finish the threshold command and the waiting promotion
      traffic(48, 500);
      wait_threshold();
      blocked_class = -1;
      check_threshold(0, 9);
      cycles(400);
      read_counters();
      if (model().statistics.promotions == 0) error("bench: no promotion after the stream");
    endtask

    // RUN: LINERATE
    // About one idle slot in 21, with promotions, refusals and back-to-back hits
    task run_linerate();
      bit [6:0] crowded;
      bit [127:0] first;
      bit [127:0] second;
      bit [127:0] third;
      start_block(0, 4);
      write_seeds();
      set_class(0, 32, 2, 8, 8, 24, 32);
      set_class(1, 8, 1, 4, 4, 16, 16);
      set_class(4, 8, 1, 0, 4095, 0, 4095);
      set_class(5, 64, 4, 2, 2, 6, 6);
      make_cold_flows(300, 0, 1, 64, 1500);

      // Three attack keys share one set, so the third is refused
      crowded = free_set();
      first = key_in_set(crowded);
      second = key_in_set(crowded);
      third = key_in_set(crowded);
      hot_flows.push_back(make_flow(first, 4, 300, 1500));
      hot_flows.push_back(make_flow(second, 4, 300, 1500));
      hot_flows.push_back(make_flow(third, 4, 300, 1500));
      for (int h = 0; h < 5; h++) hot_flows.push_back(make_flow(random_key(), (h < 3) ? 4 : 5, 64, 1500));

      traffic(48, 400);
      cycles(1500);
      read_counters();

      // Back-to-back hits on promoted keys
      repeat (6) begin
        send(first, 400, 4);
        send(first, 500, 4);
        send(second, 600, 4);
        send(first, 64, 4);
        send(second, 64, 4);
        send(second, 1500, 4);
      end
      wait_slots();
      cycles(1500);
      read_counters();
      if (model().statistics.promotions < 3) error("bench: fewer than three promotions");
      if (model().statistics.refusals == 0) error("bench: no refused promotion");
      if (model().statistics.hits < 100) error("bench: fewer than 100 exact hits");
      if (model().statistics.promote_present == 0 && model().statistics.promote_dropped_busy == 0)
        error("bench: no promotion was dropped");
    endtask

    // RUN: REGISTERS
    task run_registers();
      bit [31:0] data;
      bit [31:0] value;
      bit [11:0] unmapped [$];
      power_on(0);

      // A FLUSH in the first transfer after reset comes before READY and is
      // ignored
      axi_write(CONTROL, 32'h1);
      $display("cycle %0d: FLUSH presented %0d and accepted %0d cycles after rst_n rose", cycle,
               write_present - core_rise, write_accept - core_rise);
      if (write_accept - core_rise > 6)
        error($sformatf("the first write after reset was accepted %0d cycles after the pin rose", write_accept - core_rise));
      cycles(20);
      axi_read(STATUS, data);
      if (board.running) error("bench: the STATUS read after the early FLUSH came after READY");
      else if (data[2:0] != 3'b000)
        error($sformatf("STATUS read 0x%08h during the post-reset clear after a FLUSH write, expected READY and FLUSH_BUSY low", data));

      // Before ready a threshold command is refused
      cycles(8);
      read_register(STATUS);
      read_register(NOW);
      axi_write(THR_CMD, 32'h2, SLVERR);

      // Reset values that the promotion below changes
      read_register(PROMOTED);
      read_register(THR_ADDR);
      read_register(THR_WDATA);
      wait_ready();
      axi_read(STATUS, data);
      if (data[2:0] != 3'b001)
        error($sformatf("STATUS read 0x%08h after READY with no flush written since, expected READY alone", data));

      // A red key right after READY is promoted, since no flush runs
      begin
        bit [127:0] key;
        longint sent;
        write_threshold(1, 4, 0, 4095);
        key = random_key();
        sent = cycle;
        promote(key, 4, 1000);
        if (sent + REQUEST_DELAY > board.ready_cycle + SETS)
          error("bench: the promotion request came too late to meet a flush started at READY");
        if (model().statistics.promotions != 1) error("bench: the key after READY was not promoted in the model");
        read_register(PROMOTED);
        read_register(STATUS);
      end

      // Reset values
      foreach (image[address]) read_register(address);
      read_register(CONTROL);
      read_register(INJECT);
      read_register(THR_CMD);
      read_register(THR_RDATA);
      read_register(ECC_CORR);
      read_register(ECC_UNCORR);
      read_register(PROMOTED);
      read_register(NOW);
      for (int c = 0; c < 64; c += 9) begin
        check_threshold(0, c);
        check_threshold(1, c);
      end

      // Unmapped addresses read zero and ignore writes
      unmapped = '{12'h024, 12'h03c, 12'h054, 12'h058, 12'h05c, 12'h0bc, 12'h0c0, 12'h0fc,
                   12'h210, 12'h2fc, 12'h400, 12'h800, 12'hffc};
      foreach (unmapped[i]) begin
        axi_write(unmapped[i], 32'h0001_0201);
        read_register(unmapped[i]);
      end

      // Every read-write register, with backpressure on the responses
      backpressure_per_mille = 400;
      for (int c = 0; c < 64; c++) begin
        value = $urandom;
        axi_write(RATE + 12'(4 * c), value);
        read_register(RATE + 12'(4 * c));
        axi_write(RATE + 12'(4 * c), ~value);
        read_register(RATE + 12'(4 * c));
      end
      write_seeds();
      for (int r = 0; r < 4; r++) begin
        for (int w = 0; w < 5; w++) read_register(SEED + 12'(32 * r + 4 * w));
      end
      axi_write(FREE_RATE, $urandom);
      read_register(FREE_RATE);
      axi_write(THR_ADDR, $urandom);
      read_register(THR_ADDR);
      axi_write(THR_WDATA, $urandom);
      read_register(THR_WDATA);
      backpressure_per_mille = 0;

      // Byte strobes are ignored
      axi_write(RATE + 12'h01c, 32'h0000_5a3c, OKAY, 4'b0001);
      read_register(RATE + 12'h01c);
      axi_write(THR_WDATA, 32'h0abc_def1, OKAY, 4'b1000);
      read_register(THR_WDATA);

      // Read-only registers ignore writes
      axi_write(NOW, 32'hffffffff);
      read_register(NOW);
      axi_write(THR_RDATA, 32'hffffffff);
      read_register(THR_RDATA);
      axi_write(STATUS, 32'hfffffffd);
      read_register(STATUS);

      // Tick length, timed so that no tick falls inside the write window
      while (model().tick_count != 2) @(edge_event);
      axi_write(TICK_LEN, 32'h0001_00c8);
      read_register(TICK_LEN);
      read_register(NOW);

      // A write and a read on one edge: the read returns the new value
      value = $urandom;
      same_edge(RATE + 12'h024, value, data);
      if (data != (value & 32'hffff)) error($sformatf("same-edge read of RATE returned 0x%08h after writing 0x%08h", data, value));
      value = $urandom;
      same_edge(THR_WDATA, value, data);
      if (data != (value & 32'h0fffffff)) error($sformatf("same-edge read of THR_WDATA returned 0x%08h after writing 0x%08h", data, value));
      value = $urandom;
      same_edge(SEED + 12'h068, value, data);
      if (data != value) error($sformatf("same-edge read of SEED returned 0x%08h after writing 0x%08h", data, value));
      same_edge(ECC_CORR, 32'h0, data);
      if (data != 0) error($sformatf("same-edge read of ECC_CORR after its clear returned 0x%08h", data));

      // Threshold commands, refused while busy
      make_cold_flows(200, 0, 3, 64, 1500);
      set_rate(0, 20, 1);
      set_rate(1, 40, 2);
      set_rate(2, 80, 4);
      set_rate(3, 10, 1);
      write_threshold(0, 8, 3, 5);
      write_threshold(1, 8, 9, 11);
      check_threshold(0, 8);
      check_threshold(1, 8);
      traffic(0);
      cycles(30);
      blocked_class = 2;
      axi_write(THR_ADDR, 2);
      axi_write(THR_WDATA, 32'h0002_0003);
      axi_write(THR_CMD, 32'h3);
      read_register(STATUS);
      axi_write(THR_WDATA, 32'h0fff_0000);
      axi_write(THR_CMD, 32'h1, SLVERR);
      axi_write(THR_CMD, 32'h2, SLVERR);
      read_register(STATUS);
      cycles(100);
      read_register(STATUS);
      traffic(48);
      wait_threshold();
      blocked_class = -1;
      check_threshold(0, 2);
      write_threshold(1, 2, 8, 8);
      write_threshold(0, 1, 2, 2);
      write_threshold(1, 1, 4, 4);
      cycles(600);

      // A seed change remaps keys during idle slots
      traffic(1000);
      cycles(20);
      axi_write(SEED + 12'h020, $urandom);
      axi_write(SEED + 12'h070, $urandom);
      cycles(20);
      traffic(48);
      cycles(600);

      // Counters clear on a write
      axi_write(ECC_CORR, 32'h1);
      axi_write(ECC_UNCORR, 32'h1);
      axi_write(PROMOTED, 32'h1);
      read_counters();
    endtask

    task same_edge(bit [11:0] address, bit [31:0] value, output bit [31:0] data);
      wait_axi_idle();
      write_address = address;
      write_data = value;
      write_strobe = 4'hf;
      write_done = 0;
      write_lost = 0;
      write_accepted = 0;
      write_cut = 0;
      write_change = -1;
      read_address = address;
      read_done = 0;
      read_lost = 0;
      read_accepted = 0;
      read_cut = 0;
      write_request = 1;
      read_request = 1;
      while (!write_done || !read_done) begin
        @(edge_event);
        if (write_lost || read_lost) return;
      end
      if (write_present != read_present) error("bench: same-edge write and read were not presented together");
      data = read_data;
    endtask

    // RUN: ECC
    task inject(int target_exact, int target, int first_bit, int second_bit, bit second_on);
      axi_write(INJECT, {7'd0, 1'(target_exact), 2'd0, 2'(target), 3'd0, second_on, 2'd0, 6'(second_bit), 2'd0, 6'(first_bit)});
      cycles(24);
    endtask

    // Promotes a key with explicit slots A and B and checks its first hit
    task promote(bit [127:0] key, int class_index, int length);
      send(key, length, class_index, color_intent(RED));
      send_idle(REQUEST_DELAY - 1);
      send_idle(1);
      send_idle(4);
      send_idle(1);
      send(key, length, class_index, color_intent(RED, 1));
      send_idle(20);
      wait_verdicts();
    endtask

    // Arms a double error in a row, fires it with a fresh key and reads it back,
    // with an optional configuration write while it is armed
    task double_error(int row, int first_bit, int second_bit, bit [11:0] address = 0, bit [31:0] data = 0);
      bit [127:0] key;
      key = random_key();
      inject(0, row, first_bit, second_bit, 1);
      if (address != 0) begin
        axi_write(address, data);
        cycles(16);
      end
      send(key, 100, 1, color_intent(GREEN));
      send_idle(30);
      send(key, 100, 1, color_intent(GREEN));
      wait_verdicts();
    endtask

    // Fires an armed injection with a key and reads the word back after the
    // injection window
    task fire_injection(bit [127:0] key, int class_index);
      send(key, 100, class_index);
      send_idle(INJECTION_WINDOW + 14);
      send(key, 100, class_index);
      wait_verdicts();
    endtask

    task run_ecc();
      bit [127:0] keys [8];
      bit [127:0] exact_first;
      bit [127:0] exact_second;
      bit [6:0] set;
      longint corrected;
      longint uncorrected;
      longint promotions;
      bit [31:0] seed_word;
      start_block(0, 60000);
      write_seeds();
      axi_write(SEED + 12'h008, model().seed[0][95:64] | 32'hfc00_0000);
      axi_write(SEED + 12'h00c, model().seed[0][127:96] | 32'h0000_001f);
      set_class(1, 0, 0, 3, 4095, 4095, 4095);
      set_class(4, 0, 0, 0, 4095, 0, 4095);
      traffic(1000);
      for (int i = 0; i < 8; i++) keys[i] = random_key();

      // Slot B reads both ways and counts their errors. The set of a promoted
      // key is read by slot A and by nothing else until slot B, so the flipped
      // word is slot A's own write-back of the empty way 1. The INJECT write is
      // accepted in the idle slots before slot A, after the promoted key's
      // lookup has written the set. Its effect may come later, so every word
      // written after slot A (the descriptors that hold slot B off, each in a
      // set of its own, and slot B's) is read again afterwards. ECC_CORR read
      // between slot B and those reads then shows whether slot B counted.
      begin
        bit [127:0] promoted_key;
        bit [127:0] holding [16];
        longint sent;
        if (model().credit != 0) error("bench: the slot B case needs a spent credit");
        corrected = model().statistics.corrected;
        promotions = model().statistics.promotions;
        set_class(5, 0, 0, 0, 4095, 0, 4095);
        promoted_key = key_in_set(free_set());
        foreach (holding[i]) holding[i] = key_in_set(free_set());
        wait_slots();
        sent = cycle;
        send(promoted_key, 1000, 5, color_intent(RED));
        send_idle(REQUEST_DELAY);
        send_idle(3);
        foreach (holding[i]) send(holding[i], 100, 1);
        send_idle(40);
        while (cycle < sent + 11) @(edge_event);
        axi_write(INJECT, {7'd0, 1'b1, 2'd0, 2'd1, 14'd0, 6'd29});
        $display("cycle %0d: slot B case, INJECT accepted %0d cycles after the promoted key", cycle, write_accept - sent);
        if (write_accept < sent + 14 || write_accept > sent + REQUEST_DELAY)
          error("bench: the INJECT write was not accepted in the idle slots before slot A");
        wait_slots();
        read_register(ECC_CORR);
        $display("cycle %0d: slot B counted %0d flipped words", cycle, model().statistics.slot_b_errors);
        foreach (holding[i]) send(holding[i], 100, 1);
        send(promoted_key, 1000, 5, color_intent(RED, 1));
        wait_verdicts();
        read_counters();
        if (model().statistics.corrected != corrected + 1 || model().statistics.promotions != promotions + 1)
          error("bench: the word flipped at slot A should be counted once");
      end

      // Single errors in each row, in data and check bits
      corrected = model().statistics.corrected;
      for (int r = 0; r < 4; r++) begin
        inject(0, r, (r == 3) ? 60 : 9 + 13 * r, 0, 0);
        send(keys[r], 600, 1, color_intent(GREEN));
        send_idle(30);
        send(keys[r], 600, 1, color_intent(YELLOW));
        send_idle(20);
        wait_verdicts();
      end
      read_counters();
      if (model().statistics.corrected != corrected + 4) error("bench: expected four corrected words");

      // A double error is read as saturated, and the minimum passes over it
      send(keys[4], 5000, 1, color_intent(YELLOW));
      send_idle(4);
      wait_verdicts();
      inject(0, 2, 3, 41, 1);
      send(keys[4], 100, 1, color_intent(YELLOW));
      send_idle(30);
      send(keys[4], 100, 1, color_intent(YELLOW));
      send_idle(30);
      send(keys[4], 100, 1, color_intent(YELLOW));
      wait_verdicts();
      inject(0, 0, 58, 62, 1);
      send(keys[5], 300, 1, color_intent(GREEN));
      send_idle(30);
      send(keys[5], 300, 1, color_intent(GREEN));
      wait_verdicts();
      read_counters();
      if (model().statistics.uncorrected != 2) error("bench: expected two double errors");

      // A double error in every row saturates the minimum itself, so a key
      // that the exact table does not hold is colored from a packet level of
      // 65,535 and a byte level of 16,777,215, and at rates of zero it stays
      // there. Its packet units (4,095) pass a committed threshold of 2,100,
      // which the level's low 15 bits alone (2,047 units) do not pass; the
      // byte thresholds of 65,535 units and the peak packet threshold of
      // 4,095 are never passed, so the second verdict is yellow. Then the
      // committed byte threshold of 40,000 units is passed by the byte units
      // (65,535) but not by the level's low 23 bits alone (32,767 units), and
      // the committed packet threshold of 4,095 is never passed, so the third
      // verdict is yellow too. The ticks are stopped, so no sweep write fires
      // an injection first.
      begin
        bit [127:0] full_key;
        if (model().credit != 0) error("bench: the saturated minimum case needs a spent credit");
        set_class(6, 0, 0, 65535, 2100, 65535, 4095);
        uncorrected = model().statistics.uncorrected;
        full_key = random_key();
        for (int r = 0; r < 4; r++) inject(0, r, 7 + 9 * r, 35 + 2 * r, 1);
        send(full_key, 100, 6, color_intent(GREEN));
        send_idle(INJECTION_WINDOW + 14);
        send(full_key, 100, 6, color_intent(YELLOW));
        wait_verdicts();
        read_counters();
        if (model().statistics.uncorrected != uncorrected + 4)
          error("bench: expected a double error in each of the four rows");
        write_threshold(0, 6, 40000, 4095);
        send(full_key, 100, 6, color_intent(YELLOW));
        wait_verdicts();
      end

      // Events on consecutive cycles and two in one cycle
      inject(0, 0, 17, 0, 0);
      send(keys[6], 100, 1);
      wait_verdicts();
      inject(0, 1, 33, 0, 0);
      send(keys[7], 100, 1);
      wait_verdicts();
      corrected = model().statistics.corrected;
      send(keys[6], 100, 1);
      send(keys[7], 100, 1);
      wait_verdicts();
      if (model().statistics.corrected != corrected + 2) error("bench: expected two corrections on consecutive cycles");
      read_counters();
      // A second key shares the first key's bucket in row 3 only
      begin
        bit [127:0] partner;
        do partner = random_key();
        while (row_index(model().seed[3], partner) != row_index(model().seed[3], keys[0])
               || row_index(model().seed[2], partner) == row_index(model().seed[2], keys[0]));
        inject(0, 2, 5, 0, 0);
        send(keys[0], 100, 1);
        wait_verdicts();
        inject(0, 3, 50, 0, 0);
        send(partner, 100, 1);
        wait_verdicts();
        corrected = model().statistics.corrected;
        send(keys[0], 100, 1);
        wait_verdicts();
        if (model().statistics.corrected != corrected + 2) error("bench: expected two corrections in one cycle");
      end
      inject(0, 0, 22, 0, 0);
      send(keys[7], 100, 1);
      wait_verdicts();
      inject(0, 1, 23, 0, 0);
      send(keys[7], 100, 1);
      send_idle(30);
      send(keys[7], 100, 1);
      wait_verdicts();
      read_counters();

      // Exact ways: one key in each way of one set
      set = free_set();
      exact_first = key_in_set(set);
      exact_second = key_in_set(set);
      promote(exact_first, 4, 1000);
      promote(exact_second, 4, 1000);
      inject(1, 0, 12, 0, 0);
      send(exact_first, 100, 4, color_intent(RED, 1));
      send_idle(30);
      send(exact_first, 100, 4, color_intent(RED, 1));
      wait_verdicts();
      inject(1, 1, 63, 0, 0);
      send(exact_second, 100, 4, color_intent(RED, 1));
      send_idle(30);
      send(exact_second, 100, 4, color_intent(RED, 1));
      wait_verdicts();
      read_counters();

      // A double error in an exact way reads as saturated and valid
      set_class(4, 0, 0, 4095, 4095, 4095, 4095);
      send(exact_first, 100, 4, color_intent(GREEN, 1));
      wait_verdicts();
      inject(1, 0, 1, 2, 1);
      send(exact_first, 100, 4, color_intent(GREEN, 1));
      send_idle(30);
      send(exact_first, 100, 4, color_intent(RED, 1));
      send_idle(3);
      send(exact_first, 100, 4, color_intent(RED, 1));
      wait_verdicts();
      read_counters();

      // The saturated way keeps its full levels at rates of zero, so its hits
      // test the top bits of the exact units as the saturated minimum above
      // tests those of the sketch's: packet units of 4,095 pass a committed
      // threshold of 2,100 and byte units of 65,535 one of 40,000, which the
      // levels' low 15 and 23 bits alone (2,047 and 32,767 units) do not. No
      // other threshold is passed, so both verdicts are yellow. Class 4 then
      // gets its thresholds of 4,095 back.
      write_threshold(1, 4, 65535, 4095);
      write_threshold(0, 4, 65535, 2100);
      send(exact_first, 100, 4, color_intent(YELLOW, 1));
      wait_verdicts();
      write_threshold(0, 4, 40000, 4095);
      send(exact_first, 100, 4, color_intent(YELLOW, 1));
      wait_verdicts();
      write_threshold(0, 4, 4095, 4095);
      write_threshold(1, 4, 4095, 4095);

      // Double errors that a narrow bit field would make single: second bit 32
      // above the first, second bit one below an odd first, and a row
      // configuration write between arming and firing
      uncorrected = model().statistics.uncorrected;
      double_error(0, 5, 37);
      double_error(1, 41, 40);
      seed_word = {model().seed[2][31:6], 6'd40};
      axi_write(SEED + 12'h040, seed_word);
      double_error(2, 3, 40, SEED + 12'h040, seed_word);
      read_counters();
      if (model().statistics.uncorrected != uncorrected + 3) error("bench: expected three more double errors");

      // A second bit equal to the first flips that bit once
      corrected = model().statistics.corrected;
      uncorrected = model().statistics.uncorrected;
      inject(0, 1, 44, 44, 1);
      fire_injection(random_key(), 1);
      read_counters();
      if (model().statistics.corrected != corrected + 1 || model().statistics.uncorrected != uncorrected)
        error("bench: expected one corrected word from a second bit equal to the first");

      axi_write(ECC_CORR, 0);
      axi_write(ECC_UNCORR, 0);
      read_counters();

      // The first sweep of the run fires an injection in row 0 at bucket 0, and
      // a key of that bucket reads it. A tick length below the counter gives one
      // tick at once. Row 0's seed has bits 90 to 100 set, so key bit 90 enters
      // every index bit.
      begin
        bit [127:0] swept;
        int pointer;
        if (model().tick_count < 600 || model().credit != 0) error("bench: the sweep case needs a quiet counter");
        pointer = model().sweep_pointer;
        inject(0, 0, 20, 0, 0);
        corrected = model().statistics.corrected;
        axi_write(TICK_LEN, 500);
        cycles(40);
        do swept = random_key();
        while (row_index(model().seed[0], swept) != pointer);
        send(swept, 100, 1, color_intent(GREEN));
        wait_verdicts();
        if (model().statistics.sweeps != 1 || model().statistics.corrected != corrected + 1)
          error("bench: the swept bucket did not carry the injected error");
        read_counters();
        read_register(NOW);
      end

      if (model().statistics.corrected < 10 || model().statistics.uncorrected < 3) error("bench: too few injected errors seen");

      // Each row and the exact table hold one armed injection. A second write
      // to the same target replaces the first, which is seen by making the
      // second a double error. A write to another row or to the exact table
      // leaves the first armed, so both fire. The ticks stop first, so that no
      // sweep fires one.
      axi_write(TICK_LEN, 60000);
      cycles(40);
      if (model().credit != 0) error("bench: the injection targets need a spent credit");

      corrected = model().statistics.corrected;
      uncorrected = model().statistics.uncorrected;
      inject(0, 0, 11, 0, 0);
      inject(0, 0, 3, 40, 1);
      fire_injection(random_key(), 1);
      read_counters();
      if (model().statistics.corrected != corrected || model().statistics.uncorrected != uncorrected + 1)
        error("bench: a second write to row 0 should replace its first injection");

      corrected = model().statistics.corrected;
      inject(0, 1, 20, 0, 0);
      inject(0, 2, 21, 0, 0);
      fire_injection(random_key(), 1);
      read_counters();
      if (model().statistics.corrected != corrected + 2)
        error("bench: an injection in row 1 should stay armed after a write to row 2");

      corrected = model().statistics.corrected;
      inject(0, 3, 9, 0, 0);
      inject(1, 0, 12, 0, 0);
      fire_injection(exact_first, 4);
      read_counters();
      if (model().statistics.corrected != corrected + 2)
        error("bench: an injection in row 3 should stay armed after a write to the exact table");

      corrected = model().statistics.corrected;
      inject(1, 1, 30, 0, 0);
      inject(0, 0, 22, 0, 0);
      fire_injection(exact_second, 4);
      read_counters();
      if (model().statistics.corrected != corrected + 2)
        error("bench: an injection in exact way 1 should stay armed after a write to row 0");

      // The exact table holds one injection for both ways
      corrected = model().statistics.corrected;
      uncorrected = model().statistics.uncorrected;
      inject(1, 0, 13, 0, 0);
      inject(1, 1, 14, 15, 1);
      fire_injection(exact_second, 4);
      read_counters();
      if (model().statistics.corrected != corrected || model().statistics.uncorrected != uncorrected + 1)
        error("bench: a write to exact way 1 should replace an injection armed in way 0");

      // A lookup writes back both ways of its set: a hit in way 0 fires an
      // injection armed for way 1, and a miss fires one for way 0, and the
      // next lookup corrects the word for good
      corrected = model().statistics.corrected;
      inject(1, 1, 25, 0, 0);
      fire_injection(exact_first, 4);
      send(exact_first, 100, 4);
      wait_verdicts();
      begin
        bit [127:0] stranger;
        stranger = key_in_set(set);
        inject(1, 0, 26, 0, 0);
        fire_injection(stranger, 1);
        send(exact_first, 100, 4);
        wait_verdicts();
      end
      read_counters();
      if (model().statistics.corrected != corrected + 2)
        error("bench: a lookup should write back both ways of its set");

      // Slot A reads both ways and counts their errors: the promoted key's own
      // lookup fires the injection into its empty set, and slot A is the first
      // to read it. Descriptors hold slot B off, so that ECC_CORR is read
      // between the two slots.
      begin
        bit [127:0] promoted_key;
        corrected = model().statistics.corrected;
        promotions = model().statistics.promotions;
        set_class(5, 0, 0, 0, 4095, 0, 4095);
        promoted_key = key_in_set(free_set());
        inject(1, 0, 27, 0, 0);
        send(promoted_key, 1000, 5, color_intent(RED));
        send_idle(REQUEST_DELAY + 3);
        repeat (80) send(random_key(), 100, 1);
        send_idle(1);
        send(promoted_key, 1000, 5, color_intent(RED, 1));
        cycles(REQUEST_DELAY + 14);
        read_register(ECC_CORR);
        if (model().statistics.corrected != corrected + 1 || model().statistics.promotions != promotions)
          error("bench: slot A should count an error in the set it reads");
        wait_verdicts();
        read_counters();
        if (model().statistics.corrected != corrected + 1 || model().statistics.promotions != promotions + 1)
          error("bench: slot B should find the set corrected by slot A");
      end

      // The sweep reads the invalid ways of its set and counts their errors.
      // A tick length below the counter gives the one tick that the visit
      // spends.
      begin
        bit [127:0] visitor;
        int pointer;
        pointer = model().sweep_pointer;
        if (model().way_live(pointer % 128, 0) || model().way_live(pointer % 128, 1))
          error("bench: the swept set should be empty");
        if (model().tick_count < 600) cycles(610 - model().tick_count);
        visitor = key_in_set(7'(pointer % 128));
        corrected = model().statistics.corrected;
        inject(1, 1, 28, 0, 0);
        send(visitor, 100, 1);
        send_idle(INJECTION_WINDOW + 4);
        wait_slots();
        axi_write(TICK_LEN, 500);
        cycles(40);
        axi_write(TICK_LEN, 60000);
        read_counters();
        if (model().sweep_pointer != pointer + 1 || model().statistics.corrected != corrected + 1)
          error("bench: the sweep should count an error in an invalid way");
        send(visitor, 100, 1);
        wait_verdicts();
        read_counters();
        if (model().statistics.corrected != corrected + 1)
          error("bench: the sweep should write back the invalid way corrected");
      end

      // A way whose word was corrected by its sweep visit, or by the lookup in
      // the cycle before, is not freed at that visit. Two promoted keys, each
      // in a set of its own, are older than 1,024 ticks at the visit, and
      // FREE_RATE drains them empty, so both would be freed otherwise. A
      // lookup of another key of each set writes the way back with a flipped
      // bit. Descriptors of other sets then age them at a tick a cycle with no
      // idle slot, so that no sweep reads either set before its visit.
      begin
        bit [127:0] kept [2];
        bit [127:0] stranger [2];
        bit [127:0] stream;
        bit [6:0] sets [2];
        int distance [2];
        int pointer;
        longint kept_before;
        if (model().credit != 0) error("bench: the kept way case needs a spent credit");
        foreach (kept[k]) begin
          sets[k] = free_set();
          kept[k] = key_in_set(sets[k]);
          stranger[k] = key_in_set(sets[k]);
          promote(kept[k], 5, 1000);
        end
        axi_write(FREE_RATE, 32'h0000_ffff);
        foreach (kept[k]) begin
          inject(1, 0, 31 + k, 0, 0);
          send(stranger[k], 100, 1);
          send_idle(INJECTION_WINDOW + 4);
          wait_slots();
        end
        pointer = model().sweep_pointer;
        foreach (sets[k]) distance[k] = int'(7'(sets[k] - 7'(pointer)));
        kept_before = model().statistics.frees_kept;

        repeat (1200) begin
          do stream = random_key();
          while (exact_set(stream) == sets[0] || exact_set(stream) == sets[1]);
          send(stream, 64, 1);
        end
        cycles(4);
        axi_write(TICK_LEN, 1);
        wait_slots();

        // Every idle slot now sweeps one set. The second set's other key is
        // looked up in the cycle before its visit.
        for (int visit = 0; visit <= distance[0] || visit <= distance[1]; visit++) begin
          if (visit == distance[1]) send(stranger[1], 100, 1);
          send_idle(1);
        end
        send_idle(4);
        foreach (kept[k]) send(kept[k], 100, 5, color_intent(RED, 1));
        wait_verdicts();
        if (model().statistics.frees_kept != kept_before + 2)
          error("bench: both corrected ways should have been kept at a visit that frees them otherwise");
        read_counters();
      end
    endtask

    // RUN: SWEEP
    task run_sweep();
      bit [127:0] steady;
      bit [127:0] resting;
      bit [127:0] sleeper;
      bit rested;
      bit woken;
      longint start;
      start_block(0, 300);
      write_seeds();
      set_class(2, 8, 1, 0, 4095, 1, 4095);
      set_class(3, 3, 1, 0, 4095, 4095, 4095);
      set_class(5, 40, 1, 0, 4095, 4095, 4095);
      set_class(0, 30, 2, 4, 4, 16, 16);
      make_cold_flows(200, 0, 0, 64, 800);

      // Lowering the tick below the counter ticks at once
      traffic(48);
      while (model().tick_count < 150) @(edge_event);
      axi_write(TICK_LEN, 0);
      read_register(NOW);
      cycles(40);
      read_register(NOW);
      read_register(TICK_LEN);
      $display("cycle %0d: %0d candidate models after the tick change", cycle, board.candidates.size());

      // A key at its exact rate over several sweep passes, with two idle keys
      steady = random_key();
      resting = random_key();
      sleeper = random_key();
      traffic(875);
      send(resting, 3000, 3, color_intent(YELLOW));
      repeat (18) send(sleeper, 15000, 5);
      start = cycle;
      while (cycle - start < 7400) begin
        send(steady, 64, 2, color_intent(GREEN));
        send_idle(7);
        wait_slots();
        if (!rested && cycle - start > 1500) begin
          send(resting, 100, 3, color_intent(GREEN));
          send_idle(7);
          rested = 1;
        end
        // More than four units of removed time, so a narrow field shows
        if (!woken && cycle - start > 7300) begin
          send(sleeper, 100, 5, color_intent(GREEN));
          send_idle(7);
          woken = 1;
        end
      end
      read_counters();
      $display("sweeps %0d, words moved %0d", model().statistics.sweeps, model().statistics.sweeps_moved);
      if (model().statistics.sweeps < 5000) error("bench: fewer than two and a half sweep passes");
    endtask

    // RUN: EXACT
    task run_exact();
      bit [127:0] heavy;
      bit [127:0] light;
      bit [127:0] middle;
      bit [127:0] late;
      bit [127:0] drained;
      bit [127:0] racer;
      bit [127:0] pkt_heavy;
      bit [6:0] set;
      bit [127:0] pair_first;
      bit [127:0] pair_second;
      int pointer;
      start_block(0, 1);
      write_seeds();
      set_class(4, 8, 1, 0, 4095, 0, 4095);
      set_class(6, 255, 0, 0, 4095, 3, 4095);
      set_class(0, 30, 2, 6, 6, 20, 20);
      make_cold_flows(100, 0, 0, 64, 800);
      traffic(1000);

      // A heavy hitter that pauses 1,200 ticks keeps its entry and stays red
      heavy = key_in_set(free_set());
      promote(heavy, 4, 9000);
      repeat (40) send(heavy, 9000, 4, color_intent(RED, 1));
      wait_verdicts();
      cycles(1200);
      send(heavy, 1000, 4, color_intent(RED, 1));
      send_idle(3);
      send(heavy, 1000, 4, color_intent(RED, 1));
      wait_verdicts();

      // Light entries are freed once their levels would have drained
      light = key_in_set(free_set());
      middle = key_in_set(free_set());
      late = key_in_set(free_set());
      // Freeing is judged only when a sweep finds an age of 1,024 ticks or more
      promote(light, 4, 300);
      promote(middle, 4, 700);
      promote(late, 4, 700);
      cycles(1600);
      send(light, 100, 4, color_intent(GREEN));
      send(late, 100, 4, color_intent(GREEN, 1));
      wait_verdicts();
      cycles(700);
      send(middle, 100, 4, color_intent(GREEN));
      wait_verdicts();
      if (model().statistics.frees < 2) error("bench: fewer than two freed entries");

      // Drain past empty then charge in the exact table, back to back and after a pause
      drained = key_in_set(free_set());
      promote(drained, 6, 5000);
      send_idle(40);
      send(drained, 300, 6, color_intent(YELLOW, 1));
      send_idle(40);
      send(drained, 100, 6, color_intent(GREEN, 1));
      send(drained, 300, 6, color_intent(YELLOW, 1));
      send_idle(2);
      send(drained, 100, 6, color_intent(GREEN, 1));
      send_idle(1);
      send(drained, 300, 6, color_intent(YELLOW, 1));
      wait_verdicts();

      // A promotion while sweep credits are pending, with the next sweep on its set
      for (int i = 0; i < 4; i++) begin
        // Credits build up, and the promoted set is the next one the sweep visits
        do begin
          traffic(0);
          cycles(40);
          traffic(1000);
          pointer = model().sweep_pointer;
        end while (model().way_live(pointer % 128, 0) && model().way_live(pointer % 128, 1));
        racer = key_in_set(7'(pointer));
        slot_queue.delete();
        intent_queue.delete();
        // Only the first descriptor is red, so no second request takes the idle slots
        send(racer, 1000, 4, color_intent(RED));
        repeat (REQUEST_DELAY - 1) send(racer, 64, 0);
        send_idle(1);
        repeat (3 + i) send(racer, 64, 0);
        send_idle(1);
        send(racer, 64, 4, color_intent(RED, 1));
        send_idle(1);
        repeat (6) send(racer, 64, 4, color_intent(RED, 1));
        send_idle(30);
        wait_verdicts();
      end

      // A packet level that has not drained keeps the entry, with bytes free at 255 a tick
      axi_write(FREE_RATE, 32'h0000_01ff);
      pkt_heavy = key_in_set(free_set());
      promote(pkt_heavy, 4, 1000);
      // The first sweep that judges the entry sees an age of 1,024 to 1,151
      // ticks, so a packet level of 1,152 is kept by one packet
      if (model().exact_key[exact_set(pkt_heavy)][0] != pkt_heavy) error("bench: the packet-heavy key is not in way 0");
      repeat (1152 - model().state[exact_set(pkt_heavy)][0].pkt_level) send(pkt_heavy, 1, 11, color_intent(GREEN, 1));
      wait_verdicts();
      cycles(1600);
      send(pkt_heavy, 1, 11, color_intent(GREEN, 1));
      wait_verdicts();

      // Free rate change and mixed traffic
      axi_write(FREE_RATE, 32'h0000_0408);
      hot_flows.push_back(make_flow(random_key(), 4, 300, 1500));
      hot_flows.push_back(make_flow(random_key(), 4, 300, 1500));
      traffic(100, 300);
      cycles(2500);

      // Flush during traffic, written twice, with both ways of one set live
      traffic(1000);
      cycles(20);
      set = free_set();
      pair_first = key_in_set(set);
      pair_second = key_in_set(set);
      promote(pair_first, 4, 1000);
      promote(pair_second, 4, 1000);
      traffic(100, 300);
      axi_write(CONTROL, 1);
      read_register(STATUS);
      axi_write(CONTROL, 1);
      traffic(500, 300);
      begin
        bit [31:0] status;
        longint start;
        start = cycle;
        do begin
          axi_read(STATUS, status);
          if (cycle - start > 2000) error("FLUSH_BUSY never fell");
        end while (status[2] && cycle - start <= 2000);
      end
      cycles(40);
      read_register(STATUS);
      traffic(1000);
      send(pair_first, 1000, 4, color_intent(RED));
      send(pair_second, 1000, 4, color_intent(RED));
      wait_verdicts();
      traffic(500, 300);
      cycles(400);
      read_counters();
      if (model().statistics.flush_sets < 128) error("bench: the flush did not finish");
      if (model().statistics.promoted_even == 0 || model().statistics.promoted_odd == 0)
        error("bench: promotions did not fall on both divider phases");
    endtask

    // RUN: DIRECTED
    task run_directed();
      bit [127:0] key;
      start_block(0, 2);
      write_seeds();
      set_class(1, 255, 0, 0, 4095, 4095, 4095);
      set_class(7, 0, 0, 3, 2, 5, 4);
      set_class(4, 0, 0, 0, 4095, 0, 4095);
      set_class(9, 0, 0, 4095, 4095, 4095, 1);
      set_class(10, 200, 1, 4095, 0, 1, 4095);
      set_class(13, 0, 0, 4095, 8, 4095, 4095);
      set_class(14, 0, 32, 4095, 16, 4095, 4095);
      set_class(15, 40, 0, 0, 4095, 4095, 4095);
      make_cold_flows(100, 0, 0, 64, 1500);
      traffic(1000);

      // Drain past empty then charge, in consecutive cycles across a tick and not
      for (int phase = 0; phase < 2; phase++) begin
        key = random_key();
        while (model().tick_count != phase) @(edge_event);
        send(key, 100, 1, color_intent(GREEN));
        send(key, 300, 1, color_intent(YELLOW));
        wait_verdicts();
      end
      for (int gap = 1; gap < 12; gap++) begin
        key = random_key();
        send(key, 100, 1, color_intent(GREEN));
        send_idle(gap);
        send(key, 300, 1, color_intent(YELLOW));
        send_idle(30);
        wait_verdicts();
      end

      // A request in the cycle after a slot A that drops its key, and after one that
      // refuses, finds the buffer still full and is lost
      begin
        bit [127:0] present;
        bit [127:0] follower;
        bit [127:0] ways [3];
        bit [6:0] set;
        present = random_key();
        follower = random_key();
        send(present, 1000, 4, color_intent(RED));
        send_idle(REQUEST_DELAY);
        send(present, 1000, 4, color_intent(RED));
        send(follower, 1000, 4, color_intent(RED));
        send(random_key(), 64, 0, color_intent(GREEN));
        send_idle(1);
        send(present, 100, 4, color_intent(RED, 1));
        send_idle(12);
        send_idle(30);
        send(follower, 100, 4, color_intent(RED));
        wait_verdicts();
        set = free_set();
        for (int w = 0; w < 3; w++) ways[w] = key_in_set(set);
        promote(ways[0], 4, 1000);
        promote(ways[1], 4, 1000);
        follower = random_key();
        send(ways[2], 1000, 4, color_intent(RED));
        send(follower, 1000, 4, color_intent(RED));
        send_idle(40);
        send(follower, 100, 4, color_intent(RED));
        send(ways[2], 100, 4, color_intent(RED));
        wait_verdicts();
        if (model().statistics.refusals == 0 || model().statistics.promote_present == 0) error("bench: no drop or refusal at slot A");
      end

      // A request that arrives in the cycle of slot B finds the buffer still full
      begin
        bit [127:0] first;
        bit [127:0] late;
        first = random_key();
        late = random_key();
        send(first, 1000, 4, color_intent(RED));
        send_idle(3);
        send(late, 1000, 4, color_intent(RED));
        send_idle(REQUEST_DELAY - 4);
        repeat (3) send(random_key(), 64, 0, color_intent(GREEN));
        send_idle(1);
        send(first, 100, 4, color_intent(RED, 1));
        send_idle(30);
        send(late, 100, 4);
        wait_verdicts();
      end

      // A request in the cycle after the flush clears set 127 is lost, since
      // FLUSH_BUSY falls a cycle later. The flush is written during a stream, so
      // it starts at a known idle slot.
      begin
        bit [127:0] late;
        hot_flows.delete();
        hot_flows.push_back(make_flow(random_key(), 12, 64, 1500));
        traffic(0, 1000);
        cycles(20);
        axi_write(CONTROL, 1);
        cycles(12);
        late = random_key();
        // The flush clears set 127 in the 128th cycle after its first idle
        // slot, and this request comes in the cycle after that
        send_idle(SETS + 1 - REQUEST_DELAY);
        send(late, 1000, 4, color_intent(RED));
        send_idle(60);
        send(late, 100, 4, color_intent(RED));
        traffic(1000);
        // A second write while the flush runs is ignored
        cycles(40);
        axi_write(CONTROL, 1);
        repeat (16) begin
          cycles(4);
          read_register(STATUS);
        end
        wait_verdicts();
        hot_flows.delete();
      end

      // Packet levels: promoted with the entry, and drained at the packet rate
      begin
        bit [127:0] counted;
        counted = random_key();
        repeat (31) send(counted, 1, 9, color_intent(GREEN));
        send(counted, 1, 9, color_intent(RED));
        send_idle(25);
        send(counted, 1, 9, color_intent(RED, 1));
        wait_verdicts();
        counted = random_key();
        repeat (39) send(counted, 1, 10);
        send(counted, 1, 10, color_intent(YELLOW));
        wait_verdicts();
        counted = random_key();
        promote(counted, 10, 1000);
        send_idle(20);
        repeat (39) send(counted, 1, 10);
        send(counted, 1, 10, color_intent(YELLOW, 1));
        wait_verdicts();
      end

      // A forwarded level with bit 5 set, then a drain of 40 bytes between that
      // level less 32 and the level, across a tick and not
      for (int phase = 0; phase < 2; phase++) begin
        key = random_key();
        while (model().tick_count != phase) @(edge_event);
        send(key, 60, 15, color_intent(GREEN));
        send(key, 250, 15, color_intent(YELLOW));
        wait_verdicts();
      end

      // Packet levels above 128 at the 144-packet edge, forwarded from three to
      // seven slots back and read back from the banks
      key = random_key();
      for (int p = 1; p <= 150; p++) send(key, 1, 13, color_intent((p < 144) ? GREEN : YELLOW));
      for (int gap = 2; gap <= 6; gap++) begin
        send_idle(gap);
        send(key, 1, 13, color_intent(YELLOW));
      end
      send_idle(20);
      send(key, 1, 13, color_intent(YELLOW));
      wait_verdicts();

      // A packet rate of 32 over about 20 ticks drains 640 of 1,000 packets
      key = random_key();
      for (int p = 1; p <= 1000; p++) send(key, 1, 13, color_intent((p < 144) ? GREEN : YELLOW));
      send_idle(40);
      send(key, 1, 14, color_intent(YELLOW));
      wait_verdicts();

      // Exact hits leave the rows' packet levels as they were, which shows once
      // a flush returns the key to the sketch
      key = random_key();
      for (int p = 1; p <= 200; p++) send(key, 1, 13, color_intent((p < 144) ? GREEN : YELLOW));
      send_idle(20);
      promote(key, 4, 1000);
      repeat (3) begin
        send(key, 1, 13, color_intent(YELLOW, 1));
        send_idle(4);
      end
      wait_verdicts();
      axi_write(CONTROL, 1);
      cycles(300);
      read_register(STATUS);
      send(key, 1, 13, color_intent(YELLOW));
      wait_verdicts();

      // SWEEP_BACKLOG stays set after the credit falls, until a write of 1
      traffic(0);
      while (model().credit < 1040) cycles(16);
      traffic(1000);
      while (model().credit > 1000) cycles(16);
      read_register(STATUS);
      axi_write(STATUS, 32'h2);
      read_register(STATUS);
      if (model().sweep_backlog) error("bench: SWEEP_BACKLOG did not clear in the model");

      // Threshold edges: 256-byte and 16-packet units against each word
      key = random_key();
      send(key, 1023, 7, color_intent(GREEN));
      send(key, 1, 7, color_intent(YELLOW));
      send_idle(5);
      send(key, 511, 7, color_intent(YELLOW));
      send(key, 1, 7, color_intent(RED));
      wait_verdicts();
      key = random_key();
      for (int p = 1; p <= 80; p++) begin
        if (p < 48) send(key, 1, 7, color_intent(GREEN));
        else if (p < 80) send(key, 1, 7, color_intent(YELLOW));
        else send(key, 1, 7, color_intent(RED));
      end
      wait_verdicts();
      cycles(100);
      read_counters();
    endtask

    // RUN: IDLE
    // A long idle time saturates the removed time of a bucket at 31 units and
    // of an exact entry at 15, so each key then drains for a bounded time and
    // keeps part of its level
    task run_idle();
      bit [127:0] exact;
      bit [127:0] sketched;
      cycle_limit = 60000;
      start_block(0, 1);
      write_seeds();
      set_class(4, 0, 0, 0, 4095, 0, 4095);
      set_class(30, 1, 0, 49, 4095, 4095, 4095);
      set_class(31, 2, 0, 100, 4095, 4095, 4095);
      // No entry is freed while it holds a level
      axi_write(FREE_RATE, 0);
      traffic(1000);

      exact = key_in_set(free_set());
      promote(exact, 4, 16000);
      repeat (2) send(exact, 16000, 4, color_intent(RED, 1));
      sketched = random_key();
      repeat (3) send(sketched, 16000, 30, color_intent(YELLOW));
      wait_verdicts();

      // About 40,000 ticks: the exact entry keeps 64,000 less at most 33,022
      // bytes, and the buckets 48,000 less at most 34,815
      cycles(40000);
      for (int r = 0; r < 4; r++) begin
        if (model().bucket[r][row_index(model().seed[r], sketched)].removed != 31)
          error("bench: a bucket of the idle key did not reach 31 units");
      end
      if (model().exact_key[exact_set(exact)][0] != exact || model().state[exact_set(exact)][0].removed != 15)
        error("bench: the idle exact entry did not reach 15 units");
      send(exact, 64, 31, color_intent(YELLOW, 1));
      send(sketched, 64, 30, color_intent(YELLOW));
      wait_verdicts();
      read_counters();
      read_register(NOW);
    endtask

    // RESET CASES
    task pulse_reset(bit core, bit axi, int length);
      if (core) core_reset = 1;
      if (axi) axi_reset = 1;
      cycles(length);
      core_reset = 0;
      axi_reset = 0;
    endtask

    // Presents a read in the first cycle it can and checks when it is taken
    task access_after_reset(bit core, bit axi);
      bit [31:0] data;
      longint rise;
      wait_axi_idle();
      if (core) core_reset = 1;
      if (axi) axi_reset = 1;
      cycles(8);
      start_read(TICK_LEN);
      cycles(8);
      core_reset = 0;
      axi_reset = 0;
      rise = cycle;
      while (!read_accepted && cycle - rise < 40) @(edge_event);
      if (!read_accepted) error("no AXI read was accepted after the reset");
      else if (read_accept - rise > 6) error($sformatf("the first read after the reset was accepted %0d cycles after the pin rose", read_accept - rise));
      else $display("cycle %0d: first read after the reset accepted %0d cycles after the pin rose", cycle, read_accept - rise);
      wait_read();
      if (core) wait_ready();
    endtask

    function string transfer_outcome(bit accepted, longint accept, bit lost, bit [1:0] response);
      longint fall;
      string ending;
      fall = (core_fall > axi_fall) ? core_fall : axi_fall;
      if (!accepted) return "lost before acceptance";
      if (lost) ending = "abandoned by the AXI reset";
      else if (response == 2'b10) ending = "SLVERR";
      else ending = "OKAY";
      return $sformatf("accepted %0d cycles from the reset pin, %s", accept - fall, ending);
    endfunction

    // Resets in each cycle of a write and of a long read
    task reset_during_transfers(bit core, bit axi);
      bit [31:0] data;
      longint duration;
      for (int kind = 0; kind < 2; kind++) begin
        bit [11:0] address;
        address = (kind == 0) ? RATE + 12'h024 : SEED + 12'h044;
        // Length of the transfer without a reset
        if (kind == 0) axi_write(address, 32'h0000_1234);
        else axi_read(address, data);
        duration = (kind == 0) ? write_reply - write_present : read_reply - read_present;
        $display("cycle %0d: transfer to 0x%03h takes %0d cycles", cycle, address, duration);
        for (int offset = 0; offset <= duration + 1; offset++) begin
          bit [31:0] value;
          value = $urandom & 32'hffff;
          wait_axi_idle();
          if (kind == 0) start_write(address, value);
          else start_read(address);
          while (!write_active && !read_active) @(edge_event);
          while (cycle < ((kind == 0) ? write_present : read_present) + offset) @(edge_event);
          pulse_reset(core, axi, 16);
          if (kind == 0) wait_write(ANY);
          else wait_read();
          if (kind == 0) $display("reset at offset %0d of a write: %s", offset, transfer_outcome(write_accepted, write_accept, write_lost, write_response));
          else $display("reset at offset %0d of a read: %s", offset, transfer_outcome(read_accepted, read_accept, read_lost, read_response));
          if (core) wait_ready();
          cycles(4);
          read_register(address);
        end
      end
    endtask

    task mid_traffic_setup();
      set_class(4, 8, 1, 0, 4095, 0, 4095);
      set_class(0, 30, 2, 4, 4, 16, 16);
      make_cold_flows(200, 0, 0, 64, 1500);
      hot_flows.delete();
      for (int h = 0; h < 4; h++) hot_flows.push_back(make_flow(random_key(), 4, 300, 1500));
      traffic(48, 300);
    endtask

    // After a core reset the rates read zero, and keys charged before it start
    // from empty buckets
    task check_after_reset();
      bit [127:0] swept;
      int pointer;
      longint corrected;
      traffic(1000);
      for (int c = 0; c < 64; c++) read_register(RATE + 12'(4 * c));

      // The sweep pointer starts again from 0. An injection armed just after a
      // tick fires at the next sweep, and a key of that bucket reads it.
      while (model().tick_count != 2) @(edge_event);
      pointer = model().sweep_pointer;
      corrected = model().statistics.corrected;
      inject(0, 0, 20, 0, 0);
      if (model().sweep_pointer != pointer) error("bench: a sweep came before the injection was armed");
      while (model().sweep_pointer == pointer) @(edge_event);
      cycles(30);
      do swept = random_key();
      while (row_index(model().seed[0], swept) != pointer);
      send(swept, 64, 0);
      wait_verdicts();
      if (model().statistics.corrected != corrected + 1) error("bench: the swept bucket did not carry the injected error");
      read_register(ECC_CORR);

      // Keys of the traffic before the reset, against thresholds of zero
      set_class(20, 0, 0, 0, 0, 4095, 4095);
      foreach (hot_flows[i]) send(hot_flows[i].key, 64, 20);
      foreach (cold_flows[i]) send(cold_flows[i].key, 64, 20);
      wait_verdicts();
      traffic(48, 300);
    endtask

    task run_reset_core();
      start_block(1, 7);
      mid_traffic_setup();
      cycles(300);
      pulse_reset(1, 0, 16);
      wait_ready();
      check_after_reset();
      cycles(100);
      access_after_reset(1, 0);
      cycles(50);
      reset_during_transfers(1, 0);
      traffic(48, 300);
      cycles(200);
      read_counters();

      // The last row op before a core reset read a corrected word, which is
      // counted before the reset and not again after it
      begin
        bit [127:0] key;
        longint start;
        // No sweep may follow the read, so the ticks stop and the credit is spent
        traffic(1000);
        axi_write(TICK_LEN, 60000);
        start = cycle;
        while (model().credit != 0 && cycle - start < 3000) cycles(16);
        cycles(16);
        key = random_key();
        inject(0, 1, 30, 0, 0);
        send(key, 100, 0);
        send_idle(30);
        send(key, 100, 0);
        send_idle(8);
        wait_slots();
        pulse_reset(1, 0, 16);
        wait_ready();
        read_register(ECC_CORR);
      end

      // Test mode passes the core reset around its synchronizer
      wait_axi_idle();
      test_mode = 1;
      cycles(4);
      pulse_reset(1, 0, 16);
      wait_ready();
      cycles(200);
      test_mode = 0;
      cycles(8);
      read_register(STATUS);
    endtask

    task run_reset_axi();
      start_block(1, 7);
      mid_traffic_setup();
      cycles(300);
      pulse_reset(0, 1, 16);
      cycles(20);
      read_register(STATUS);
      access_after_reset(0, 1);
      cycles(50);
      reset_during_transfers(0, 1);
      cycles(200);
      read_counters();
    endtask

    task run_reset_both();
      start_block(1, 7);
      mid_traffic_setup();
      cycles(300);
      pulse_reset(1, 1, 16);
      wait_ready();
      check_after_reset();
      cycles(100);
      access_after_reset(1, 1);
      cycles(50);
      reset_during_transfers(1, 1);
      traffic(48, 300);
      cycles(200);
      read_counters();
    endtask

    // SETUP AND DISPATCH
    function new();
      rst_n = 0;
      s_axi_aresetn = 0;
      core_reset = 1;
      axi_reset = 1;
      core_pin_low = 1;
      axi_pin_low = 1;
      drain_until = -1;
      blocked_class = -1;
      idle_per_mille = 1000;
      max_errors = 1;
      cycle_limit = 40000;
      last_idle_cycle = -1000;
      write_change = -1;
      board = new;
      reset_image();
    endfunction

    task run(string name);
      test_name = name;
      $display("test %s, s_axi_aclken high in %s cycles", test_name, aclken_phase ? "even" : "odd");
      case (test_name)
        "workload": run_workload();
        "linerate": run_linerate();
        "registers": run_registers();
        "ecc": run_ecc();
        "sweep": run_sweep();
        "exact": run_exact();
        "directed": run_directed();
        "idle": run_idle();
        "reset_core": run_reset_core();
        "reset_axi": run_reset_axi();
        "reset_both": run_reset_both();
        default: error({"unknown test ", test_name});
      endcase
      wait_axi_idle();
      cycles(20);
      $display("FIGURE cycles %0d", cycle);
      $display("candidate models at most %0d", board.most_candidates);
      if (board.running) begin
        $display("model: %0d hits, %0d misses, %0d red, %0d yellow, %0d promotions, %0d refusals, %0d frees, %0d sweeps, %0d corrected, %0d uncorrected",
                 model().statistics.hits, model().statistics.misses, model().statistics.reds, model().statistics.yellows,
                 model().statistics.promotions, model().statistics.refusals, model().statistics.frees,
                 model().statistics.sweeps, model().statistics.corrected, model().statistics.uncorrected);
      end
    endtask

  endclass

endpackage
