diff --git a/model/policer_model.sv b/model/policer_model.sv
index 30de795..2217da7 100644
--- a/model/policer_model.sv
+++ b/model/policer_model.sv
@@ -72,6 +72,7 @@ package policer_model_pkg;
     bit [31:0] ecc_corrected;
     bit [31:0] ecc_uncorrected;
     bit [31:0] promoted;
+    bit [31:0] refused;
   } snapshot_t;
 
   typedef struct {
@@ -182,6 +183,7 @@ package policer_model_pkg;
     bit             flush_busy;
     longint         flush_busy_until;
     longint         promotion_counts[$];
+    longint         refusal_counts[$];
     bit             flush_running;
     bit [7:0]       flush_set;
 
@@ -189,6 +191,8 @@ package policer_model_pkg;
     bit [15:0] ecc_corrected;
     bit [15:0] ecc_uncorrected;
     bit [15:0] promoted;
+    bit [7:0]  refused;
+    bit        refused_flag;
 
     // INJECTION
     // Each row and the exact table hold one armed injection of their own
@@ -266,6 +270,9 @@ package policer_model_pkg;
       ecc_uncorrected = '0;
       promoted = '0;
       promotion_counts.delete();
+      refused = '0;
+      refused_flag = 0;
+      refusal_counts.delete();
       for (int r = 0; r < ROWS; r++) begin
         inject_row_armed[r] = 0;
         inject_row_mask[r] = '0;
@@ -306,6 +313,9 @@ package policer_model_pkg;
         ecc_uncorrected = '0;
       end else if (address == 12'h018) begin
         promoted = '0;
+      end else if (address == 12'h024) begin
+        refused = '0;
+        refused_flag = 0;
       end else if (address == 12'h020) begin
         bit [63:0] mask;
         mask = 64'd1 << data[5:0];
@@ -560,6 +570,7 @@ package policer_model_pkg;
         promote_phase = PROMOTE_SETTLE;
         slot_a_cycle = cycle;
         statistics.refusals++;
+        refusal_counts.push_back(cycle + 5);
         note($sformatf("slot A, key %h refused, set %0d full", promote_buffer.key, set));
         return;
       end
@@ -699,6 +710,13 @@ package policer_model_pkg;
         if (promoted != 16'hffff) promoted++;
       end
 
+      // REFUSED counts a refusal in cycle A + 5, after a clear in that cycle
+      while (refusal_counts.size() > 0 && refusal_counts[0] <= cycle) begin
+        void'(refusal_counts.pop_front());
+        if (refused != 8'hff) refused++;
+        refused_flag = 1;
+      end
+
       // The outcome of a dropped or refused slot A is known four cycles later
       if (promote_phase == PROMOTE_SETTLE && cycle >= slot_a_cycle + 4) promote_phase = PROMOTE_EMPTY;
 
@@ -752,6 +770,7 @@ package policer_model_pkg;
       snapshot.ecc_corrected = {16'd0, ecc_corrected};
       snapshot.ecc_uncorrected = {16'd0, ecc_uncorrected};
       snapshot.promoted = {16'd0, promoted};
+      snapshot.refused = {23'd0, refused_flag, refused};
       history[cycle % HISTORY] = snapshot;
     endfunction
 
@@ -766,6 +785,7 @@ package policer_model_pkg;
         12'h010: value = snapshot.ecc_corrected;
         12'h014: value = snapshot.ecc_uncorrected;
         12'h018: value = snapshot.promoted;
+        12'h024: value = snapshot.refused;
         12'h01c: value = snapshot.now_word;
         default: return 0;
       endcase
@@ -788,6 +808,8 @@ package policer_model_pkg;
           || slot_a_cycle != other.slot_a_cycle)) return 0;
       if (ecc_corrected != other.ecc_corrected || ecc_uncorrected != other.ecc_uncorrected
           || promoted != other.promoted) return 0;
+      if (refused != other.refused || refused_flag != other.refused_flag
+          || refusal_counts != other.refusal_counts) return 0;
       if (inject_row_armed != other.inject_row_armed || inject_row_mask != other.inject_row_mask
           || inject_exact_armed != other.inject_exact_armed || inject_exact_way != other.inject_exact_way
           || inject_exact_mask != other.inject_exact_mask) return 0;
diff --git a/tb/policer_run_pkg.sv b/tb/policer_run_pkg.sv
index d1f178f..ca0bdc2 100644
--- a/tb/policer_run_pkg.sv
+++ b/tb/policer_run_pkg.sv
@@ -16,6 +16,7 @@ package policer_run_pkg;
   localparam bit [11:0] PROMOTED = 12'h018;
   localparam bit [11:0] NOW = 12'h01c;
   localparam bit [11:0] INJECT = 12'h020;
+  localparam bit [11:0] REFUSED = 12'h024;
   localparam bit [11:0] SEED = 12'h040;
   localparam bit [11:0] RATE = 12'h100;
   localparam bit [11:0] THR_ADDR = 12'h200;
@@ -191,12 +192,13 @@ package policer_run_pkg;
     // REGISTER CLASSES
     function bit model_register(bit [11:0] address);
       return address == STATUS || address == ECC_CORR || address == ECC_UNCORR
-             || address == PROMOTED || address == NOW;
+             || address == PROMOTED || address == NOW || address == REFUSED;
     endfunction
 
     function bit model_write(bit [11:0] address);
       return address == CONTROL || address == STATUS || address == TICK_LEN || address == FREE_RATE
              || address == ECC_CORR || address == ECC_UNCORR || address == PROMOTED || address == INJECT
+             || address == REFUSED
              || seed_register(address) || (address >= RATE && address < 12'h200 && address[1:0] == 0);
     endfunction
 
@@ -875,6 +877,7 @@ package policer_run_pkg;
       read_register(ECC_CORR);
       read_register(ECC_UNCORR);
       read_register(PROMOTED);
+      read_register(REFUSED);
       read_register(STATUS);
     endtask
 
@@ -1051,6 +1054,7 @@ package policer_run_pkg;
       read_register(ECC_CORR);
       read_register(ECC_UNCORR);
       read_register(PROMOTED);
+      read_register(REFUSED);
       read_register(NOW);
       for (int c = 0; c < 64; c += 9) begin
         check_threshold(0, c);
@@ -1058,7 +1062,7 @@ package policer_run_pkg;
       end
 
       // Unmapped addresses read zero and ignore writes
-      unmapped = '{12'h024, 12'h03c, 12'h054, 12'h058, 12'h05c, 12'h0bc, 12'h0c0, 12'h0fc,
+      unmapped = '{12'h028, 12'h03c, 12'h054, 12'h058, 12'h05c, 12'h0bc, 12'h0c0, 12'h0fc,
                    12'h210, 12'h2fc, 12'h400, 12'h800, 12'hffc};
       foreach (unmapped[i]) begin
         axi_write(unmapped[i], 32'h0001_0201);
@@ -1871,6 +1875,9 @@ package policer_run_pkg;
         bit [127:0] follower;
         bit [127:0] ways [3];
         bit [6:0] set;
+        longint refusals;
+        longint counted_first;
+        longint lost_last;
         present = random_key();
         follower = random_key();
         send(present, 1000, 4, color_intent(RED));
@@ -1896,6 +1903,58 @@ package policer_run_pkg;
         send(ways[2], 100, 4, color_intent(RED));
         wait_verdicts();
         if (model().statistics.refusals == 0 || model().statistics.promote_present == 0) error("bench: no drop or refusal at slot A");
+
+        // REFUSED saturates at 255 under a refusal every five cycles, on both
+        // clock phases, and any write clears it with its flag
+        refusals = model().statistics.refusals;
+        repeat (260) begin
+          send(ways[2], 1000, 4, color_intent(RED));
+          send_idle(4);
+        end
+        wait_verdicts();
+        if (model().statistics.refusals < refusals + 256) error("bench: fewer than 256 refusals in the stream");
+        read_register(REFUSED);
+        axi_write(REFUSED, 32'hffff_ffff);
+        read_register(REFUSED);
+
+        // The flag is set by the next refusal and stays set
+        send(ways[2], 1000, 4, color_intent(RED));
+        send_idle(REQUEST_DELAY + 8);
+        wait_slots();
+        read_register(REFUSED);
+        read_register(REFUSED);
+
+        // A refusal racing a clear: the clear's write starts from the cycle
+        // after the refused descriptor to 8 cycles past its slot A, with the
+        // descriptor on either clock phase. REFUSED then reads 1 with its flag
+        // when the clear comes first and 0 when it comes after, so whether it
+        // counts must depend only on how far slot A trails the write's
+        // acceptance.
+        counted_first = 1000;
+        lost_last = -1000;
+        for (int phase = 0; phase < 2; phase++) begin
+          for (int delay = 1; delay <= REQUEST_DELAY + 8; delay++) begin
+            bit [31:0] value;
+            longint sent;
+            longint trail;
+            wait_axi_idle();
+            while (cycle[0] != phase[0]) @(edge_event);
+            send(ways[2], 1000, 4, color_intent(RED));
+            wait_slots();
+            sent = cycle - 1;
+            while (cycle < sent + delay) @(edge_event);
+            axi_write(REFUSED, $urandom);
+            cycles(12);
+            axi_read(REFUSED, value);
+            trail = model().slot_a_cycle - write_accept;
+            if (model().slot_a_cycle != sent + REQUEST_DELAY) error("bench: the racing refusal missed its slot A");
+            if (value != 0 && trail < counted_first) counted_first = trail;
+            if (value == 0 && trail > lost_last) lost_last = trail;
+          end
+        end
+        $display("cycle %0d: REFUSED counts a refusal whose slot A trails the clear's acceptance by %0d cycles or more, and loses it at %0d or fewer",
+                 cycle, counted_first, lost_last);
+        if (counted_first != lost_last + 1) error("whether REFUSED counts a refusal racing a clear does not follow the distance between them");
       end
 
       // A request that arrives in the cycle of slot B finds the buffer still full
