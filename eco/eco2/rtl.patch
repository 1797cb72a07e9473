diff -ru a/rtl/register_block.sv b/rtl/register_block.sv
--- a/rtl/register_block.sv
+++ b/rtl/register_block.sv
@@ -74,6 +74,7 @@
   logic        close_pending;
   logic        close_abandoned;       // its request went with a cfg reset
   logic        close_last_refused;
+  logic [LANES-1:0] spill_flags;
 
   // CFG SIDE OF THE HANDSHAKE
 
@@ -206,8 +207,10 @@
     .gated_clk  (read_hold_clk)
   );
 
+  // The spill flags join the read data at the hold register, ahead of which
+  // the other registers' multiplexer reads zero for their address.
   always_ff @(posedge read_hold_clk) begin
-    read_hold <= access_write ? 32'b0 : read_value;
+    read_hold <= access_write ? 32'b0 : ((access_address == REG_SPILL_FLAGS) ? 32'(spill_flags) : read_value);
   end
 
   // CLOSE COMMAND
@@ -295,6 +298,23 @@
     end
   end
 
+  // SPILL FLAGS
+  // A spill in the cycle of a clearing write wins, so a clear takes away
+  // only the spills that came before it.
+  logic             spill_clear;
+
+  assign spill_clear = execute && access_write && (access_address == REG_SPILL_FLAGS);
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      spill_flags <= '0;
+    end else begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        spill_flags[lane] <= lane_event[lane][CNT_SPILLS] || (spill_flags[lane] && !(spill_clear && access_data[lane]));
+      end
+    end
+  end
+
   // READ MULTIPLEXER
 
   always_comb begin
