package policer_model_pkg;

  localparam int ROWS = 4;
  localparam int BUCKETS = 2048;
  localparam int SETS = 128;
  localparam int WAYS = 2;
  localparam int CLASSES = 64;
  localparam int HISTORY = 64;

  // TIMING
  // The verdict of a descriptor in cycle n is driven in cycle n + VERDICT_LATENCY,
  // and a red sketch verdict requests promotion in the cycle after it.
  localparam int VERDICT_LATENCY = 16;
  localparam int REQUEST_DELAY = VERDICT_LATENCY + 1;

  // An injected word may or may not be seen by accesses that start within
  // this many cycles of its write. The window is the row's and the exact
  // table's, not the verdict's.
  localparam int INJECTION_WINDOW = 16;

  localparam bit [1:0] GREEN = 2'd0;
  localparam bit [1:0] YELLOW = 2'd1;
  localparam bit [1:0] RED = 2'd2;

  localparam bit [159:0] RESET_SEED = 160'h9e3779b97f4a7c15f39cc0605cedc8341082276b;

  typedef struct packed {
    bit         valid;
    bit [127:0] key;
    bit [13:0]  length;
    bit [5:0]   class_index;
  } descriptor_t;

  typedef struct packed {
    bit       valid;
    bit [1:0] color;
    bit       exact;
  } verdict_t;

  // Word layouts follow the stored 57 data bits
  typedef struct packed {
    bit [4:0]  removed;
    bit [11:0] stamp;
    bit [15:0] pkt_level;
    bit [23:0] byte_level;
  } bucket_t;

  typedef struct packed {
    bit        valid;
    bit [3:0]  removed;
    bit [11:0] stamp;
    bit [15:0] pkt_level;
    bit [23:0] byte_level;
  } state_t;

  typedef enum bit [1:0] {PROMOTE_EMPTY, PROMOTE_WAIT_A, PROMOTE_WAIT_B, PROMOTE_SETTLE} promote_phase_t;

  typedef struct {
    longint     due;
    bit [127:0] key;
    bit [23:0]  byte_level;
    bit [15:0]  pkt_level;
  } request_t;

  typedef struct {
    longint    cycle;
    bit [31:0] status;
    bit [31:0] now_word;
    bit [31:0] ecc_corrected;
    bit [31:0] ecc_uncorrected;
    bit [31:0] promoted;
  } snapshot_t;

  typedef struct {
    longint promotions;
    longint promote_dropped_busy;
    longint promote_present;
    longint refusals;
    longint sweeps;
    longint sweeps_moved;
    longint frees;
    longint flush_sets;
    longint hits;
    longint misses;
    longint reds;
    longint yellows;
    longint corrected;
    longint uncorrected;
    longint drained_past_empty;
    longint promoted_even;
    longint promoted_odd;
    longint slot_b_errors;
    longint frees_kept;
  } statistics_t;

  // HASHES
  function automatic bit [10:0] row_index(bit [159:0] seed, bit [127:0] key);
    bit [31:0] hash;
    for (int i = 0; i < 32; i++) begin
      hash[i] = ^(key & seed[i +: 128]);
    end
    return hash[10:0];
  endfunction

  function automatic bit [6:0] exact_set(bit [127:0] key);
    bit [6:0] set;
    set = '0;
    for (int j = 0; j < 128; j++) begin
      set[j % 7] ^= key[j];
    end
    return set;
  endfunction

  // DRAIN AND CHARGE
  function automatic bit [23:0] drain_charge_bytes(bit [23:0] level, longint drain, bit [13:0] length);
    longint result;
    result = (longint'(level) > drain) ? longint'(level) - drain : 0;
    result += length;
    return (result > 24'hffffff) ? 24'hffffff : result[23:0];
  endfunction

  function automatic bit [15:0] drain_charge_packets(bit [15:0] level, longint drain);
    longint result;
    result = (longint'(level) > drain) ? longint'(level) - drain : 0;
    result += 1;
    return (result > 16'hffff) ? 16'hffff : result[15:0];
  endfunction

  function automatic bit [1:0] color_of(bit [23:0] byte_level, bit [15:0] pkt_level,
                                        bit [27:0] committed, bit [27:0] peak);
    bit [15:0] byte_units;
    bit [11:0] pkt_units;
    byte_units = byte_level[23:8];
    pkt_units = pkt_level[15:4];
    if (byte_units > peak[15:0] || pkt_units > peak[27:16]) return RED;
    if (byte_units > committed[15:0] || pkt_units > committed[27:16]) return YELLOW;
    return GREEN;
  endfunction

  class policer_model;

    // CONFIGURATION
    bit [15:0]  tick_length;
    bit [7:0]   free_byte_rate;
    bit [7:0]   free_pkt_rate;
    bit [15:0]  rate [CLASSES];
    bit [159:0] seed [ROWS];
    bit [27:0]  committed [CLASSES];
    bit [27:0]  peak [CLASSES];

    // ROWS
    bucket_t    bucket [ROWS][BUCKETS];
    bit [63:0]  bucket_flip [ROWS][BUCKETS];
    longint     bucket_flip_cycle [ROWS][BUCKETS];

    // EXACT TABLE
    bit [127:0] exact_key [SETS][WAYS];
    state_t     state [SETS][WAYS];
    bit [63:0]  state_flip [SETS][WAYS];
    longint     state_flip_cycle [SETS][WAYS];
    longint     state_corrected_cycle [SETS][WAYS];

    // TICK, CREDIT, SWEEP
    longint     cycle;
    bit         ready;                  // stepped once, so past READY
    bit [15:0]  tick_count;
    bit [11:0]  now;
    bit [10:0]  credit;
    bit [10:0]  sweep_pointer;
    bit         sweep_backlog;

    // PROMOTION AND FLUSH
    request_t       requests [$];
    promote_phase_t promote_phase;
    request_t       promote_buffer;
    bit [6:0]       promote_set;
    bit             promote_way;
    longint         slot_a_cycle;
    bit             flush_busy;
    longint         flush_busy_until;
    longint         promotion_counts[$];
    bit             flush_running;
    bit [7:0]       flush_set;

    // COUNTERS
    bit [15:0] ecc_corrected;
    bit [15:0] ecc_uncorrected;
    bit [15:0] promoted;

    // INJECTION
    // Each row and the exact table hold one armed injection of their own
    bit        inject_row_armed [ROWS];
    bit [63:0] inject_row_mask [ROWS];
    bit        inject_exact_armed;
    bit        inject_exact_way;
    bit [63:0] inject_exact_mask;
    bit        ambiguous;
    string     ambiguous_reason;

    // OBSERVATION
    bit          trace;
    snapshot_t   history [HISTORY];
    statistics_t statistics;
    bit [23:0]   last_byte_level;
    bit [15:0]   last_pkt_level;
    bit [10:0]   last_index [ROWS];

    function new();
      reset();
    endfunction

    function policer_model clone();
      policer_model copy;
      copy = new this;
      return copy;
    endfunction

    // State after a core reset and the post-reset clear
    function void reset();
      tick_length = 16'd125;
      free_byte_rate = 8'd1;
      free_pkt_rate = 8'd1;
      for (int c = 0; c < CLASSES; c++) begin
        rate[c] = '0;
        committed[c] = '1;
        peak[c] = '1;
      end
      for (int r = 0; r < ROWS; r++) begin
        seed[r] = RESET_SEED;
        for (int i = 0; i < BUCKETS; i++) begin
          bucket[r][i] = '0;
          bucket_flip[r][i] = '0;
          bucket_flip_cycle[r][i] = 0;
        end
      end
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          exact_key[s][w] = '0;
          state[s][w] = '0;
          state_flip[s][w] = '0;
          state_flip_cycle[s][w] = 0;
          state_corrected_cycle[s][w] = -2;
        end
      end
      cycle = 0;
      ready = 0;
      tick_count = '0;
      now = '0;
      credit = '0;
      sweep_pointer = '0;
      sweep_backlog = 0;
      requests.delete();
      promote_phase = PROMOTE_EMPTY;
      promote_buffer = '{default: 0};
      promote_set = '0;
      promote_way = 0;
      slot_a_cycle = 0;
      flush_busy = 0;
      flush_busy_until = 0;
      flush_running = 0;
      flush_set = '0;
      ecc_corrected = '0;
      ecc_uncorrected = '0;
      promoted = '0;
      promotion_counts.delete();
      for (int r = 0; r < ROWS; r++) begin
        inject_row_armed[r] = 0;
        inject_row_mask[r] = '0;
      end
      inject_exact_armed = 0;
      inject_exact_way = 0;
      inject_exact_mask = '0;
      ambiguous = 0;
      ambiguous_reason = "";
      statistics = '{default: 0};
      for (int i = 0; i < HISTORY; i++) begin
        history[i] = '{cycle: -1, default: 0};
      end
    endfunction

    // REGISTER WRITES
    // Threshold commands are applied by set_threshold once THR_BUSY is seen low.
    // Writes that completed before READY are applied before the first step,
    // where a FLUSH is ignored.
    function void write_register(bit [11:0] address, bit [31:0] data);
      int row;
      int word;
      if (address == 12'h000) begin
        if (data[0] && !flush_busy && ready) begin
          flush_busy = 1;
          note("flush requested");
        end
      end else if (address == 12'h004) begin
        if (data[1]) sweep_backlog = 0;
      end else if (address == 12'h008) begin
        tick_length = data[15:0];
      end else if (address == 12'h00c) begin
        free_byte_rate = data[7:0];
        free_pkt_rate = data[15:8];
      end else if (address == 12'h010) begin
        ecc_corrected = '0;
      end else if (address == 12'h014) begin
        ecc_uncorrected = '0;
      end else if (address == 12'h018) begin
        promoted = '0;
      end else if (address == 12'h020) begin
        bit [63:0] mask;
        mask = 64'd1 << data[5:0];
        if (data[16]) mask |= 64'd1 << data[13:8];
        if (data[24]) begin
          inject_exact_armed = 1;
          inject_exact_way = data[20];
          inject_exact_mask = mask;
        end else begin
          inject_row_armed[data[21:20]] = 1;
          inject_row_mask[data[21:20]] = mask;
        end
      end else if (address >= 12'h040 && address < 12'h0c0) begin
        row = (address - 12'h040) >> 5;
        word = (address[4:0]) >> 2;
        if (word < 5) seed[row][32 * word +: 32] = data;
      end else if (address >= 12'h100 && address < 12'h200) begin
        rate[(address - 12'h100) >> 2] = data[15:0];
      end
    endfunction

    function void set_threshold(bit peak_table, bit [5:0] class_index, bit [27:0] word);
      if (peak_table) peak[class_index] = word;
      else committed[class_index] = word;
    endfunction

    // WORD ACCESS
    function void note(string text);
      if (trace) $display("model %0d: %s", cycle, text);
    endfunction

    function void count_error(int bits);
      if (bits == 1) begin
        if (ecc_corrected != 16'hffff) ecc_corrected++;
        statistics.corrected++;
      end else if (bits >= 2) begin
        if (ecc_uncorrected != 16'hffff) ecc_uncorrected++;
        statistics.uncorrected++;
      end
    endfunction

    function bucket_t read_bucket(int row, int index);
      int bits;
      bit [63:0] mask;
      bucket_t word;
      word = bucket[row][index];
      mask = bucket_flip[row][index];
      if (mask == 0) return word;
      if (cycle - bucket_flip_cycle[row][index] < INJECTION_WINDOW) begin
        ambiguous = 1;
        ambiguous_reason = $sformatf("row %0d bucket %0d read %0d cycles after its flipped write",
                                     row, index, cycle - bucket_flip_cycle[row][index]);
      end
      bits = $countones(mask);
      count_error(bits);
      if (bits >= 2) begin
        word.byte_level = '1;
        word.pkt_level = '1;
        word.stamp = now;
        word.removed = '0;
      end
      return word;
    endfunction

    function void write_bucket(int row, int index, bucket_t word);
      bucket[row][index] = word;
      bucket_flip[row][index] = '0;
      if (inject_row_armed[row]) begin
        bucket_flip[row][index] = inject_row_mask[row];
        bucket_flip_cycle[row][index] = cycle;
        inject_row_armed[row] = 0;
      end
    endfunction

    function state_t read_state(int set, int way);
      int bits;
      bit [63:0] mask;
      state_t word;
      word = state[set][way];
      mask = state_flip[set][way];
      if (mask == 0) return word;
      if (cycle - state_flip_cycle[set][way] < INJECTION_WINDOW) begin
        ambiguous = 1;
        ambiguous_reason = $sformatf("exact set %0d way %0d read %0d cycles after its flipped write",
                                     set, way, cycle - state_flip_cycle[set][way]);
      end
      bits = $countones(mask);
      count_error(bits);
      if (bits == 1) state_corrected_cycle[set][way] = cycle;
      if (bits >= 2) begin
        word.byte_level = '1;
        word.pkt_level = '1;
        word.stamp = now;
        word.removed = '0;
        word.valid = 1;
      end
      return word;
    endfunction

    function void write_state(int set, int way, state_t word);
      state[set][way] = word;
      state_flip[set][way] = '0;
      if (inject_exact_armed && inject_exact_way == way) begin
        state_flip[set][way] = inject_exact_mask;
        state_flip_cycle[set][way] = cycle;
        inject_exact_armed = 0;
      end
    endfunction

    // A double error reads as valid, so a way is live when either holds
    function bit way_live(int set, int way);
      return state[set][way].valid || $countones(state_flip[set][way]) >= 2;
    endfunction

    // DRAIN, CHARGE AND AGE
    function longint elapsed_since(bit [11:0] stamp, int removed);
      bit [11:0] age;
      age = now - stamp;
      return age + 1024 * removed;
    endfunction

    function void drain_and_charge(inout bit [23:0] byte_level, inout bit [15:0] pkt_level,
                                   input longint elapsed, input bit [15:0] class_rate, input bit [13:0] length);
      longint byte_drain;
      byte_drain = class_rate[7:0] * elapsed;
      if (longint'(byte_level) < byte_drain) statistics.drained_past_empty++;
      byte_level = drain_charge_bytes(byte_level, byte_drain, length);
      pkt_level = drain_charge_packets(pkt_level, class_rate[15:8] * elapsed);
    endfunction

    // A sweep moves a stamp older than 1,024 ticks up by whole units and
    // records them in the removed field.
    function bit age_out(inout bit [11:0] stamp, inout int removed, input int limit);
      bit [11:0] age;
      int units;
      age = now - stamp;
      if (age < 1024) return 0;
      units = age / 1024;
      stamp = stamp + 12'(1024 * units);
      removed = (removed + units > limit) ? limit : removed + units;
      return 1;
    endfunction

    // POLICING
    function verdict_t police(descriptor_t descriptor);
      verdict_t verdict;
      bit [6:0] set;
      int hit_way;
      state_t ways [WAYS];
      bit [15:0] class_rate;
      bit [23:0] min_bytes;
      bit [15:0] min_pkts;

      verdict.valid = 1;
      verdict.exact = 0;
      class_rate = rate[descriptor.class_index];

      // Exact lookup reads both ways of the set
      set = exact_set(descriptor.key);
      hit_way = -1;
      for (int w = 0; w < WAYS; w++) begin
        ways[w] = read_state(set, w);
        if (ways[w].valid && exact_key[set][w] == descriptor.key) hit_way = w;
      end

      if (hit_way >= 0) begin
        state_t word;
        word = ways[hit_way];
        drain_and_charge(word.byte_level, word.pkt_level, elapsed_since(word.stamp, word.removed),
                         class_rate, descriptor.length);
        word.stamp = now;
        word.removed = '0;
        ways[hit_way] = word;
        min_bytes = word.byte_level;
        min_pkts = word.pkt_level;
        verdict.exact = 1;
        statistics.hits++;
      end else begin
        min_bytes = '1;
        min_pkts = '1;
        statistics.misses++;
      end
      for (int w = 0; w < WAYS; w++) begin
        write_state(set, w, ways[w]);
      end

      // Rows are read and written back, and charged only on a miss
      for (int r = 0; r < ROWS; r++) begin
        int index;
        bucket_t word;
        index = row_index(seed[r], descriptor.key);
        last_index[r] = index;
        word = read_bucket(r, index);
        if (hit_way < 0) begin
          drain_and_charge(word.byte_level, word.pkt_level, elapsed_since(word.stamp, word.removed),
                           class_rate, descriptor.length);
          word.stamp = now;
          word.removed = '0;
          if (word.byte_level < min_bytes) min_bytes = word.byte_level;
          if (word.pkt_level < min_pkts) min_pkts = word.pkt_level;
        end
        write_bucket(r, index, word);
      end

      last_byte_level = min_bytes;
      last_pkt_level = min_pkts;
      verdict.color = color_of(min_bytes, min_pkts, committed[descriptor.class_index],
                               peak[descriptor.class_index]);
      if (verdict.color == RED) statistics.reds++;
      if (verdict.color == YELLOW) statistics.yellows++;

      if (hit_way < 0 && verdict.color == RED) begin
        request_t request;
        request.due = cycle + REQUEST_DELAY;
        request.key = descriptor.key;
        request.byte_level = min_bytes;
        request.pkt_level = min_pkts;
        requests.push_back(request);
      end
      return verdict;
    endfunction

    // MAINTENANCE
    function void clear_set(int set);
      for (int w = 0; w < WAYS; w++) begin
        write_state(set, w, '0);
      end
      statistics.flush_sets++;
    endfunction

    // Slots A and B read both ways of the set and write both back
    function void slot_a();
      bit [6:0] set;
      bit live [WAYS];
      state_t ways [WAYS];
      set = exact_set(promote_buffer.key);
      for (int w = 0; w < WAYS; w++) begin
        ways[w] = read_state(set, w);
        write_state(set, w, ways[w]);
      end
      for (int w = 0; w < WAYS; w++) begin
        live[w] = ways[w].valid;
        if (live[w] && exact_key[set][w] == promote_buffer.key) begin
          promote_phase = PROMOTE_SETTLE;
          slot_a_cycle = cycle;
          statistics.promote_present++;
          note($sformatf("slot A, key %h already in set %0d way %0d", promote_buffer.key, set, w));
          return;
        end
      end
      if (live[0] && live[1]) begin
        promote_phase = PROMOTE_SETTLE;
        slot_a_cycle = cycle;
        statistics.refusals++;
        note($sformatf("slot A, key %h refused, set %0d full", promote_buffer.key, set));
        return;
      end
      promote_set = set;
      promote_way = live[0];
      slot_a_cycle = cycle;
      promote_phase = PROMOTE_WAIT_B;
      note($sformatf("slot A, key %h to set %0d way %0d", promote_buffer.key, set, promote_way));
    endfunction

    function void slot_b();
      state_t word;
      state_t ways [WAYS];
      longint errors;
      errors = statistics.corrected + statistics.uncorrected;
      for (int w = 0; w < WAYS; w++) begin
        ways[w] = read_state(promote_set, w);
      end
      statistics.slot_b_errors += statistics.corrected + statistics.uncorrected - errors;
      word.valid = 1;
      word.removed = '0;
      word.stamp = now;
      word.pkt_level = promote_buffer.pkt_level;
      word.byte_level = promote_buffer.byte_level;
      exact_key[promote_set][promote_way] = promote_buffer.key;
      ways[promote_way] = word;
      for (int w = 0; w < WAYS; w++) begin
        write_state(promote_set, w, ways[w]);
      end
      promotion_counts.push_back(cycle + 4);
      statistics.promotions++;
      if (cycle % 2 == 0) statistics.promoted_even++;
      else statistics.promoted_odd++;
      promote_phase = PROMOTE_EMPTY;
      note($sformatf("slot B, key %h in set %0d way %0d, levels %0d %0d", promote_buffer.key, promote_set,
                     promote_way, word.byte_level, word.pkt_level));
    endfunction

    // The sweep never drains, and every word it reads is written back
    function void sweep();
      int set;
      set = sweep_pointer % SETS;
      for (int r = 0; r < ROWS; r++) begin
        bucket_t word;
        int removed;
        word = read_bucket(r, sweep_pointer);
        removed = word.removed;
        if (age_out(word.stamp, removed, 31)) statistics.sweeps_moved++;
        word.removed = removed[4:0];
        write_bucket(r, sweep_pointer, word);
      end
      for (int w = 0; w < WAYS; w++) begin
        state_t word;
        bit [11:0] age;
        longint elapsed;
        int removed;
        bit drained;
        word = read_state(set, w);
        if (!word.valid) begin
          write_state(set, w, word);
          continue;
        end
        age = now - word.stamp;
        elapsed = elapsed_since(word.stamp, word.removed);
        removed = word.removed;
        drained = age >= 1024 && longint'(word.byte_level) <= free_byte_rate * elapsed
                  && longint'(word.pkt_level) <= free_pkt_rate * elapsed;
        // A way whose word was corrected at this visit or by the access in
        // the cycle before is not freed at this visit
        if (drained && state_corrected_cycle[set][w] >= cycle - 1) statistics.frees_kept++;
        if (drained && state_corrected_cycle[set][w] < cycle - 1) begin
          word.valid = 0;
          statistics.frees++;
          note($sformatf("sweep frees set %0d way %0d, age %0d elapsed %0d levels %0d %0d", set, w, age, elapsed,
                         word.byte_level, word.pkt_level));
        end else if (age_out(word.stamp, removed, 15)) begin
          word.removed = removed[3:0];
        end
        write_state(set, w, word);
      end
      sweep_pointer++;
      statistics.sweeps++;
    endfunction

    // An idle slot goes to the flush, then a promotion slot, then the sweep
    function bit maintain();
      if (flush_busy && flush_busy_until == 0 && (flush_running || promote_phase inside {PROMOTE_EMPTY, PROMOTE_WAIT_A})) begin
        if (!flush_running) begin
          flush_running = 1;
          flush_set = '0;
          promote_phase = PROMOTE_EMPTY;
          note("flush starts");
        end
        clear_set(flush_set);
        flush_set++;
        if (flush_set == SETS) begin
          flush_busy_until = cycle + 1;
          flush_running = 0;
          note("flush ends");
        end
        return 0;
      end
      if (promote_phase == PROMOTE_WAIT_A) begin
        slot_a();
        return 0;
      end
      if (promote_phase == PROMOTE_WAIT_B) begin
        if (cycle >= slot_a_cycle + 4) slot_b();
        return 0;
      end
      if (promote_phase == PROMOTE_SETTLE) begin
        return 0;
      end
      if (credit > 0) begin
        sweep();
        return 1;
      end
      return 0;
    endfunction

    // ONE CYCLE
    // Handles the descriptor or idle slot of one ready cycle and returns the
    // verdict that the block drives VERDICT_LATENCY cycles later.
    function verdict_t step(descriptor_t descriptor);
      verdict_t verdict;
      bit spend;
      bit [15:0] length;

      verdict = '0;
      spend = 0;
      ready = 1;

      // PROMOTED counts a slot B four cycles after it, so a clear written in
      // between leaves it counted
      while (promotion_counts.size() > 0 && promotion_counts[0] <= cycle) begin
        void'(promotion_counts.pop_front());
        if (promoted != 16'hffff) promoted++;
      end

      // The outcome of a dropped or refused slot A is known four cycles later
      if (promote_phase == PROMOTE_SETTLE && cycle >= slot_a_cycle + 4) promote_phase = PROMOTE_EMPTY;

      // FLUSH_BUSY falls two cycles after the slot that cleared set 127
      if (flush_busy && !flush_running && flush_busy_until != 0 && cycle > flush_busy_until) begin
        flush_busy = 0;
        flush_busy_until = 0;
      end

      // Promotion request of the descriptor REQUEST_DELAY cycles back
      if (requests.size() > 0 && requests[0].due == cycle) begin
        request_t request;
        request = requests.pop_front();
        if (promote_phase == PROMOTE_EMPTY && !flush_busy) begin
          promote_buffer = request;
          promote_phase = PROMOTE_WAIT_A;
          note($sformatf("request of key %h buffered", request.key));
        end else begin
          statistics.promote_dropped_busy++;
        end
      end

      if (descriptor.valid) verdict = police(descriptor);
      else spend = maintain();

      if (credit >= 1024) sweep_backlog = 1;

      // Tick
      length = (tick_length == 0) ? 16'd1 : tick_length;
      if (32'(tick_count) + 1 >= length) begin
        tick_count = '0;
        now++;
        credit = (credit - spend == 11'h7ff) ? 11'h7ff : credit - spend + 1;
      end else begin
        tick_count++;
        credit = credit - spend;
      end

      record(spend);
      cycle++;
      return verdict;
    endfunction

    // OBSERVATION
    function void record(bit spend);
      snapshot_t snapshot;
      snapshot.cycle = cycle;
      snapshot.status = {28'd0, 1'b0, flush_busy, sweep_backlog, 1'b1};
      // NOW shows a sweep slot's spend one cycle after the slot
      snapshot.now_word = {5'd0, 11'(credit + spend), 4'd0, now};
      snapshot.ecc_corrected = {16'd0, ecc_corrected};
      snapshot.ecc_uncorrected = {16'd0, ecc_uncorrected};
      snapshot.promoted = {16'd0, promoted};
      history[cycle % HISTORY] = snapshot;
    endfunction

    // Value of a model-owned register after the step of a past cycle
    function bit register_at(bit [11:0] address, longint at_cycle, output bit [31:0] value);
      snapshot_t snapshot;
      if (at_cycle < 0) return 0;
      snapshot = history[at_cycle % HISTORY];
      if (snapshot.cycle != at_cycle) return 0;
      case (address)
        12'h004: value = snapshot.status;
        12'h010: value = snapshot.ecc_corrected;
        12'h014: value = snapshot.ecc_uncorrected;
        12'h018: value = snapshot.promoted;
        12'h01c: value = snapshot.now_word;
        default: return 0;
      endcase
      return 1;
    endfunction

    // Equal in everything that can change a later output
    function bit same_state(policer_model other);
      if (tick_length != other.tick_length || free_byte_rate != other.free_byte_rate
          || free_pkt_rate != other.free_pkt_rate) return 0;
      if (ready != other.ready || tick_count != other.tick_count || now != other.now || credit != other.credit
          || sweep_pointer != other.sweep_pointer || sweep_backlog != other.sweep_backlog) return 0;
      if (promote_phase != other.promote_phase || flush_busy != other.flush_busy
          || flush_busy_until != other.flush_busy_until || promotion_counts != other.promotion_counts
          || flush_running != other.flush_running || flush_set != other.flush_set) return 0;
      if (promote_phase != PROMOTE_EMPTY && (promote_buffer.key != other.promote_buffer.key
          || promote_buffer.byte_level != other.promote_buffer.byte_level
          || promote_buffer.pkt_level != other.promote_buffer.pkt_level
          || promote_set != other.promote_set || promote_way != other.promote_way
          || slot_a_cycle != other.slot_a_cycle)) return 0;
      if (ecc_corrected != other.ecc_corrected || ecc_uncorrected != other.ecc_uncorrected
          || promoted != other.promoted) return 0;
      if (inject_row_armed != other.inject_row_armed || inject_row_mask != other.inject_row_mask
          || inject_exact_armed != other.inject_exact_armed || inject_exact_way != other.inject_exact_way
          || inject_exact_mask != other.inject_exact_mask) return 0;
      if (requests.size() != other.requests.size()) return 0;
      foreach (requests[i]) begin
        if (requests[i].due != other.requests[i].due || requests[i].key != other.requests[i].key
            || requests[i].byte_level != other.requests[i].byte_level
            || requests[i].pkt_level != other.requests[i].pkt_level) return 0;
      end
      if (seed != other.seed) return 0;
      foreach (rate[c]) begin
        if (rate[c] != other.rate[c] || committed[c] != other.committed[c] || peak[c] != other.peak[c]) return 0;
      end
      foreach (state[s, w]) begin
        if (state[s][w] != other.state[s][w] || exact_key[s][w] != other.exact_key[s][w]
            || state_flip[s][w] != other.state_flip[s][w]
            || (state_corrected_cycle[s][w] >= cycle - 1) != (other.state_corrected_cycle[s][w] >= cycle - 1)) return 0;
      end
      foreach (bucket[r, i]) begin
        if (bucket[r][i] != other.bucket[r][i] || bucket_flip[r][i] != other.bucket_flip[r][i]) return 0;
      end
      return 1;
    endfunction

  endclass

endpackage
