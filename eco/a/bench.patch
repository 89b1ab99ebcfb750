diff --git a/model/policer_model.sv b/model/policer_model.sv
index 400f454..30de795 100644
--- a/model/policer_model.sv
+++ b/model/policer_model.sv
@@ -18,6 +18,9 @@ package policer_model_pkg;
   // table's, not the verdict's.
   localparam int INJECTION_WINDOW = 16;
 
+  // Bytes of preamble and inter-frame gap charged with every packet's length
+  localparam int WIRE_OVERHEAD = 20;
+
   localparam bit [1:0] GREEN = 2'd0;
   localparam bit [1:0] YELLOW = 2'd1;
   localparam bit [1:0] RED = 2'd2;
@@ -112,7 +115,7 @@ package policer_model_pkg;
   endfunction
 
   // DRAIN AND CHARGE
-  function automatic bit [23:0] drain_charge_bytes(bit [23:0] level, longint drain, bit [13:0] length);
+  function automatic bit [23:0] drain_charge_bytes(bit [23:0] level, longint drain, bit [14:0] length);
     longint result;
     result = (longint'(level) > drain) ? longint'(level) - drain : 0;
     result += length;
@@ -429,7 +432,7 @@ package policer_model_pkg;
       longint byte_drain;
       byte_drain = class_rate[7:0] * elapsed;
       if (longint'(byte_level) < byte_drain) statistics.drained_past_empty++;
-      byte_level = drain_charge_bytes(byte_level, byte_drain, length);
+      byte_level = drain_charge_bytes(byte_level, byte_drain, 15'(length) + 15'(WIRE_OVERHEAD));
       pkt_level = drain_charge_packets(pkt_level, class_rate[15:8] * elapsed);
     endfunction
 
diff --git a/tb/policer_run_pkg.sv b/tb/policer_run_pkg.sv
index bea40e3..d1f178f 100644
--- a/tb/policer_run_pkg.sv
+++ b/tb/policer_run_pkg.sv
@@ -1666,7 +1666,7 @@ package policer_run_pkg;
       repeat (18) send(sleeper, 15000, 5);
       start = cycle;
       while (cycle - start < 7400) begin
-        send(steady, 64, 2, color_intent(GREEN));
+        send(steady, 64 - WIRE_OVERHEAD, 2, color_intent(GREEN));
         send_idle(7);
         wait_slots();
         if (!rested && cycle - start > 1500) begin
@@ -1837,6 +1837,7 @@ package policer_run_pkg;
       write_seeds();
       set_class(1, 255, 0, 0, 4095, 4095, 4095);
       set_class(7, 0, 0, 3, 2, 5, 4);
+      set_class(8, 0, 0, 4095, 2, 4095, 4);
       set_class(4, 0, 0, 0, 4095, 0, 4095);
       set_class(9, 0, 0, 4095, 4095, 4095, 1);
       set_class(10, 200, 1, 4095, 0, 1, 4095);
@@ -2022,21 +2023,58 @@ package policer_run_pkg;
       read_register(STATUS);
       if (model().sweep_backlog) error("bench: SWEEP_BACKLOG did not clear in the model");
 
-      // Threshold edges: 256-byte and 16-packet units against each word
+      // Threshold edges: 256-byte and 16-packet units against each word. The
+      // sketch charges the 20 bytes alone to a packet of length 0, which
+      // crosses each byte edge.
       key = random_key();
-      send(key, 1023, 7, color_intent(GREEN));
-      send(key, 1, 7, color_intent(YELLOW));
+      send(key, 1023 - WIRE_OVERHEAD, 7, color_intent(GREEN));
+      send(key, 0, 7, color_intent(YELLOW));
       send_idle(5);
-      send(key, 511, 7, color_intent(YELLOW));
-      send(key, 1, 7, color_intent(RED));
+      send(key, 1535 - 1023 - 2 * WIRE_OVERHEAD, 7, color_intent(YELLOW));
+      send(key, 0, 7, color_intent(RED));
       wait_verdicts();
       key = random_key();
       for (int p = 1; p <= 80; p++) begin
-        if (p < 48) send(key, 1, 7, color_intent(GREEN));
-        else if (p < 80) send(key, 1, 7, color_intent(YELLOW));
-        else send(key, 1, 7, color_intent(RED));
+        if (p < 48) send(key, 1, 8, color_intent(GREEN));
+        else if (p < 80) send(key, 1, 8, color_intent(YELLOW));
+        else send(key, 1, 8, color_intent(RED));
       end
       wait_verdicts();
+
+      // The exact table charges the 20 bytes too: a promoted key at 1,023
+      // bytes turns yellow on a hit of length 0
+      key = key_in_set(free_set());
+      promote(key, 4, 300);
+      if (model().exact_key[exact_set(key)][0] != key) error("bench: the promoted key is not in way 0");
+      send(key, 1023 - model().state[exact_set(key)][0].byte_level - WIRE_OVERHEAD, 7, color_intent(GREEN, 1));
+      send(key, 0, 7, color_intent(YELLOW, 1));
+      wait_verdicts();
+
+      // A forwarded level one byte above its drain keeps that byte. Two
+      // descriptors of a key whose buckets are empty come in consecutive
+      // cycles across a tick: the first leaves 255 bytes, and the second
+      // drains 254 of them and ends at 256, over the committed edge. A bit of
+      // the forwarded level read as 0 in the compare with the drain would give
+      // the charge alone and a green verdict.
+      set_class(11, 254, 0, 0, 4095, 4095, 4095);
+      begin
+        bit empty;
+        do begin
+          key = random_key();
+          empty = 1;
+          for (int r = 0; r < 4; r++) begin
+            int index;
+            index = row_index(model().seed[r], key);
+            if (model().bucket[r][index].byte_level != 0 || model().bucket_flip[r][index] != 0) empty = 0;
+          end
+        end while (!empty);
+      end
+      wait_slots();
+      while (model().tick_count != 1) @(edge_event);
+      send(key, 255 - WIRE_OVERHEAD, 11, color_intent(GREEN));
+      send(key, 256 - 1 - WIRE_OVERHEAD, 11, color_intent(YELLOW));
+      wait_verdicts();
+
       cycles(100);
       read_counters();
     endtask
diff --git a/tb/sketch_row_tb.sv b/tb/sketch_row_tb.sv
index d7cc19e..7981d57 100644
--- a/tb/sketch_row_tb.sv
+++ b/tb/sketch_row_tb.sv
@@ -386,6 +386,24 @@ module sketch_row_tb;
     idle(10);
   endtask
 
+  // Two ops on an empty bucket in consecutive cycles. The first leaves the
+  // given byte level, and the second, with the first's level forwarded,
+  // drains it to one byte.
+  task automatic forward_over_drain(int level, int byte_rate, int ticks);
+    bit [127:0] key;
+    bit [10:0] index;
+    do begin
+      key = random_key();
+      index = row_index(model.seed[0], key);
+    end while (model.bucket[0][index].byte_level != 0 || model.bucket[0][index].pkt_level != 0
+               || model.bucket_flip[0][index] != 0);
+    step(packet(key, level - WIRE_OVERHEAD, 0, 0));
+    now += 12'(ticks);
+    step(packet(key, 100, byte_rate, 0));
+    if (model.bucket[0][index].byte_level != 1 + 100 + WIRE_OVERHEAD) error("bench: the forwarded level was not drained to one byte");
+    idle(10);
+  endtask
+
   // RUN
   initial begin
     int seed;
@@ -488,6 +506,12 @@ module sketch_row_tb;
     // Mixed traffic with time jumps past 1,024 ticks
     traffic(2500, 150);
 
+    // A forwarded level one byte above its drain keeps that byte, where a bit
+    // of the level read as 0 in the compare with the drain gives the charge
+    // alone. The levels 255 and 16,321 hold bits 1 to 13.
+    forward_over_drain(255, 254, 1);
+    forward_over_drain(16321, 255, 64);
+
     // Removed time saturates at 31 units. Sweeps come back to back while time
     // moves 3,072 ticks a pass, so each visit adds three units.
     aged = key_at(sweep_pointer + 11'd40);
