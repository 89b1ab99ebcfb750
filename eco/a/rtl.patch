diff --git a/doc/interface.rst b/doc/interface.rst
index 0a8b51a..e7303b0 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -492,12 +492,14 @@ For a word read at tick ``now``:
 * ``elapsed = age + 1024 * removed``
 * ``drain_bytes = byte_rate * elapsed``, ``drain_pkts = pkt_rate * elapsed``
   (rates of the descriptor's class)
-* ``byte_level' = min(2^24 - 1, max(0, byte_level - drain_bytes) + len)``
+* ``byte_level' = min(2^24 - 1, max(0, byte_level - drain_bytes) + len + 20)``
 * ``pkt_level' = min(2^16 - 1, max(0, pkt_level - drain_pkts) + 1)``
 * timestamp' = ``now``, removed' = 0.
 
-The drain comes first and the charge after it, so a bucket drained past
-empty still gets the whole charge. A packet op with ``op_charge`` low
+The byte charge is the length on the line: the frame's ``len`` plus 8
+bytes of preamble and 12 of inter-frame gap (ECO (a)). The drain comes
+first and the charge after it, so a bucket drained past empty still gets
+the whole charge. A packet op with ``op_charge`` low
 leaves the word as it was (it is read and written back unchanged). The
 row reports the levels after the op.
 
@@ -524,7 +526,7 @@ The table has 128 sets of two ways. A descriptor *hits* when a valid way
 of its set holds its key. At most one way can match.
 
 * A hit updates that way's state word by the drain and charge rule, with
-  the class rates and ``len``, and the verdict is colored from the updated
+  the class rates and ``len + 20``, and the verdict is colored from the updated
   levels, with ``verd_exact`` high. The rows are not charged
   (``op_charge`` low).
 * A miss charges the rows. The verdict is colored from the minimum byte
diff --git a/doc/specification.rst b/doc/specification.rst
index 9eaae4d..148d8fa 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -245,7 +245,8 @@ Update rule and loop
 
 A packet op drains the bucket for its elapsed time at the class rates and
 then charges the packet: the new byte level is
-max(0, level minus drain) plus length, saturated at 2\ :sup:`24` - 1, and
+max(0, level minus drain) plus the length and 20 bytes of preamble and
+gap, saturated at 2\ :sup:`24` - 1, and
 the packet level takes the same rule with a charge of 1. The drain comes
 first, so a bucket drained past empty still gets the whole charge (DR-1).
 A clamp of level plus (charge minus drain) at zero is wrong: level 10,
@@ -907,10 +908,11 @@ most 1% of instances a level. Macros, pins and clock buffers stay, and
 new flops join existing clock leaves and scan chains. The base is built so
 that both fit.
 
-* ECO (a) charges the length plus 20 bytes of preamble and gap, in the
-  rows and the exact table. The 20 bytes are added ahead of the addend,
-  outside the loop (DR-16). The update stages keep some free placement
-  space beside the bank mux. The ECO adds these flops:
+* ECO (a), applied in this revision, charges the length plus 20 bytes of
+  preamble and gap, in the rows and the exact table. The 20 bytes are
+  added ahead of the addend, outside the loop (DR-16). The update stages
+  keep some free placement space beside the bank mux. The ECO adds these
+  flops:
 
   * In each row, one: bit 14 of the registered charge
     (``byte_charge_s7``). The row adds 20 to the length in ``row_drain``
diff --git a/rtl/exact_table.sv b/rtl/exact_table.sv
index a255eb5..3639211 100644
--- a/rtl/exact_table.sv
+++ b/rtl/exact_table.sv
@@ -672,7 +672,7 @@ module exact_table (
   logic             clear_s5;
   logic [2:1]       same_s5;
   logic             clk_s5;
-  logic [13:0]      length_s5;
+  logic [14:0]      length_s5;                // charged length
   logic             target_s5;
   logic [1:0][39:0] level_s5;
   logic             clk_lookup_s5;
@@ -704,9 +704,15 @@ module exact_table (
     .gated_clk   (clk_s5)
   );
 
+  // Each packet is charged its length on the line: the frame plus 8 bytes
+  // of preamble and 12 of inter-frame gap. The 20 bytes are added a stage
+  // ahead of the addend, where the length has no other load, so that the
+  // addend keeps its form and only its upper bits change.
+  localparam logic [14:0] LINE_OVERHEAD = 15'd20;
+
   always_ff @(posedge clk_s5) begin
     set_s5 <= set_s4;
-    length_s5 <= length_s4;
+    length_s5 <= 15'(length_s4) + LINE_OVERHEAD;
     target_s5 <= target_s4;
     meta_s5 <= meta_s4;
     valid_s5 <= valid_next;
@@ -778,7 +784,7 @@ module exact_table (
 
   logic             hit_s6;
   logic             clk_s6;
-  logic [13:0]      length_s6;
+  logic [14:0]      length_s6;                // charged length
   logic             target_s6;
   logic [1:0]       forward_s6;
   logic [1:0]       charged_s6;
@@ -832,7 +838,7 @@ module exact_table (
   logic [39:0] target_forward_s7;
   logic [39:0] level_update;
 
-  // A byte charge is a 14-bit length, and CHARGE leaves it a bit of room.
+  // A byte charge is at most a 14-bit length plus 20, within CHARGE bits.
   exact_update #(
     .WIDTH  (24),
     .CHARGE (15)
diff --git a/rtl/row_drain.sv b/rtl/row_drain.sv
index 3e69943..89f4863 100644
--- a/rtl/row_drain.sv
+++ b/rtl/row_drain.sv
@@ -15,7 +15,11 @@ module row_drain (
 );
 
   // CHARGE
-  assign byte_charge = charged ? length : 15'd0;
+  // Each packet is charged its length on the line: the frame plus 8 bytes
+  // of preamble and 12 of inter-frame gap.
+  localparam logic [14:0] LINE_OVERHEAD = 15'd20;
+
+  assign byte_charge = charged ? length + LINE_OVERHEAD : 15'd0;
 
   // BYTES
   assign byte_drain = byte_sum + byte_carry;
