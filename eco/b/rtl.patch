diff --git a/doc/interface.rst b/doc/interface.rst
index e7303b0..d37335c 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -352,6 +352,12 @@ zero, and so do the write-only registers (W).
      - 0
      - bits 5:0 first bit, bits 13:8 second bit, bit 16 second bit on,
        bits 21:20 row or way, bit 24 target (0 row, 1 exact way)
+   * - 0x024
+     - REFUSED
+     - R, W clears
+     - 0
+     - ECO (b): bits 7:0 promotions refused with both ways full,
+       saturating at 255; bit 8 sticky, set by every refusal
    * - 0x040 + 0x20\ *r* + 4\ *w*
      - SEED
      - RW
@@ -409,6 +415,11 @@ Counters and events
 * A write to a counter clears it. PROMOTED counts a promotion four cycles
   after its slot B, so a clear that takes effect in between leaves that
   promotion counted.
+* REFUSED (ECO (b)) counts a refused promotion in cycle A + 5 of its
+  slot A and sets its flag in the same cycle. Any write to REFUSED clears
+  both, whatever its data. A refusal counted in the cycle in which the
+  clear takes effect is counted after the clear, so REFUSED then reads
+  count 1 with the flag set.
 * NOW shows the ``credit`` spent by a sweep slot one cycle after the slot,
   while ``now`` and the credit of a tick are shown at once.
 * SWEEP_BACKLOG sets in every cycle in which ``credit``, as NOW shows it,
diff --git a/doc/specification.rst b/doc/specification.rst
index 148d8fa..227cf34 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -937,12 +937,16 @@ that both fit.
   That is one flop in the row's netlist (four in the block) and two in
   the top's own netlist. Each is clocked by its stage's existing clock
   gate and joins an existing scan chain.
-* ECO (b) adds a sticky flag and an 8-bit saturating count of promotions
-  refused with both ways full, read and cleared over AXI4-Lite. The
-  refused-promotion signal exists in the base (slot A with both ways
-  valid). The new flops run on ``clk``, on an ungated leaf near the
-  promotion buffer, and join an existing scan chain. The register takes
-  an address that the base leaves unmapped, which reads zero with OKAY.
+* ECO (b), applied in this revision, adds REFUSED at 0x024 (Interface,
+  Register map): a sticky flag and an 8-bit saturating count of
+  promotions refused with both ways full, read and cleared over
+  AXI4-Lite. The refused-promotion signal exists in the base (slot A
+  with both ways valid), but nothing reads its register, so the base's
+  synthesis removes it. The ECO adds eleven registers at the top: that
+  pulse's register, the address decode of REFUSED, the count and the
+  flag. They run on ``clk``, on an ungated leaf near the promotion
+  buffer, and join an existing scan chain. The read select of bits 8:0
+  changes with them.
 
 Each ECO is proved equivalent to its patched RTL and has its own sign-off
 with the same limits.
diff --git a/rtl/axi_regs.sv b/rtl/axi_regs.sv
index e282943..2d541aa 100644
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -57,7 +57,8 @@ module axi_regs (
   input  logic [10:0]   credit,
   input  logic [2:0]    ecc_corrected,
   input  logic [2:0]    ecc_uncorrected,
-  input  logic          promoted
+  input  logic          promoted,
+  input  logic          refused
 );
 
   // Both clocks share their rising edges, so the request and response cross without a synchronizer.
@@ -142,7 +143,8 @@ module axi_regs (
     .credit            (credit),
     .ecc_corrected     (ecc_corrected),
     .ecc_uncorrected   (ecc_uncorrected),
-    .promoted          (promoted)
+    .promoted          (promoted),
+    .refused           (refused)
   );
 
 endmodule
diff --git a/rtl/policer.sv b/rtl/policer.sv
index 734ca0f..7b61d2b 100644
--- a/rtl/policer.sv
+++ b/rtl/policer.sv
@@ -85,6 +85,7 @@ module policer (
   logic [2:0]    ecc_corrected;
   logic [2:0]    ecc_uncorrected;
   logic          promoted;
+  logic          refused;
 
   axi_regs u_axi_regs (
     .clk               (clk),
@@ -137,7 +138,8 @@ module policer (
     .credit            (credit),
     .ecc_corrected     (ecc_corrected),
     .ecc_uncorrected   (ecc_uncorrected),
-    .promoted          (promoted)
+    .promoted          (promoted),
+    .refused           (refused)
   );
 
   // DESCRIPTOR INPUT AND SLOTS
@@ -226,10 +228,6 @@ module policer (
   logic        promotion_present;
   logic        promotion_full;
   logic        promotion_chosen_way;
-  // The refused pulse is read by nothing yet; a later change counts it.
-  // verilator lint_off UNUSEDSIGNAL
-  logic        refused;
-  // verilator lint_on UNUSEDSIGNAL
   logic        exact_hit_s7;
   logic [15:0] exact_byte_units_s7;
   logic [11:0] exact_pkt_units_s7;
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index c9c6ac9..cd22645 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -43,7 +43,8 @@ module register_file (
   input  logic [10:0]   credit,
   input  logic [2:0]    ecc_corrected,
   input  logic [2:0]    ecc_uncorrected,
-  input  logic          promoted
+  input  logic          promoted,
+  input  logic          refused
 );
 
   localparam logic [9:0] CONTROL_WORD = 10'h000;
@@ -55,6 +56,7 @@ module register_file (
   localparam logic [9:0] PROMOTED_WORD = 10'h006;
   localparam logic [9:0] NOW_WORD = 10'h007;
   localparam logic [9:0] INJECT_WORD = 10'h008;
+  localparam logic [9:0] REFUSED_WORD = 10'h009;
   localparam logic [9:0] THR_ADDR_WORD = 10'h080;
   localparam logic [9:0] THR_WDATA_WORD = 10'h081;
   localparam logic [9:0] THR_RDATA_WORD = 10'h082;
@@ -106,6 +108,7 @@ module register_file (
   logic       select_promoted;
   logic       select_now;
   logic       select_inject;
+  logic       select_refused;
   logic       select_thr_address;
   logic       select_thr_wdata;
   logic       select_thr_rdata;
@@ -137,6 +140,7 @@ module register_file (
     select_promoted <= request_address == PROMOTED_WORD;
     select_now <= request_address == NOW_WORD;
     select_inject <= request_address == INJECT_WORD;
+    select_refused <= request_address == REFUSED_WORD;
     select_thr_address <= request_address == THR_ADDR_WORD;
     select_thr_wdata <= request_address == THR_WDATA_WORD;
     select_thr_rdata <= request_address == THR_RDATA_WORD;
@@ -161,6 +165,7 @@ module register_file (
   logic ecc_uncorrected_write;
   logic promoted_write;
   logic inject_write;
+  logic refused_write;
   logic rate_write;
   logic thr_address_write;
   logic thr_wdata_write;
@@ -178,6 +183,7 @@ module register_file (
   assign ecc_uncorrected_write = operation_written & select_ecc_uncorrected;
   assign promoted_write = operation_written & select_promoted;
   assign inject_write = operation_written & select_inject;
+  assign refused_write = operation_written & select_refused;
   assign rate_write = operation_written & select_rate;
   assign thr_address_write = operation_written & select_thr_address;
   assign thr_wdata_write = operation_written & select_thr_wdata;
@@ -323,6 +329,27 @@ module register_file (
     end
   end
 
+  // REFUSED PROMOTIONS
+  // Any write clears the count and the flag, and a refusal in the same
+  // cycle is counted after the clear.
+  logic [7:0] refused_count;
+  logic       refused_flag;
+
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      refused_count <= '0;
+      refused_flag <= 1'b0;
+    end
+    else if (refused_write) begin
+      refused_count <= {7'd0, refused};
+      refused_flag <= refused;
+    end
+    else if (refused) begin
+      refused_count <= refused_count + {7'd0, refused_count != 8'hff};
+      refused_flag <= 1'b1;
+    end
+  end
+
   // ERROR INJECTION
   logic inject_row_write;
   logic inject_exact_write;
@@ -457,6 +484,7 @@ module register_file (
                         | ({32{select_ecc_corrected}} & {16'd0, ecc_corrected_count})
                         | ({32{select_ecc_uncorrected}} & {16'd0, ecc_uncorrected_count})
                         | ({32{select_promoted}} & {16'd0, promoted_count})
+                        | ({32{select_refused}} & {23'd0, refused_flag, refused_count})
                         | ({32{select_now}} & {5'd0, credit, 4'd0, now})
                         | ({32{select_thr_address}} & {26'd0, thr_address})
                         | ({32{select_thr_wdata}} & {4'd0, thr_write_data})
