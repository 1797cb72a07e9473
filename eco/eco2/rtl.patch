diff -ru a/rtl/register_block.sv b/rtl/register_block.sv
--- a/rtl/register_block.sv
+++ b/rtl/register_block.sv
@@ -285,6 +285,24 @@
     end
   end
 
+  // SPILL FLAGS
+  // A spill in the cycle of a clearing write wins, so a clear takes away
+  // only the spills that came before it.
+  logic [LANES-1:0] spill_flags;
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
@@ -296,6 +314,7 @@
       REG_CLOSE_STATUS: read_value = {30'b0, close_pending, close_last_refused};
       REG_DROPPED_ACKS: read_value = dropped_count;
       REG_FREE_SLOTS:   read_value = {21'b0, free_slots};
+      REG_SPILL_FLAGS:  read_value = 32'(spill_flags);
       default:          read_value = 32'b0;
     endcase
 
