Functional ECO 1, RTL: the pass number in word 3 of status beats and DISCARD_RESET after every reset.

--- a/rtl/cqe_decoder.sv
+++ b/rtl/cqe_decoder.sv
@@ -142,6 +142,15 @@
   logic [30:0] stat_count;
   logic [30:0] stat_header;
 
+  // pass number of status beats
+  logic [15:0] pass_count;
+  logic        pass_seen;
+  logic [15:0] pass_number;
+  logic        pass_number_seen;
+  logic [15:0] stat_pass;
+  logic        stat_seen;
+  logic [6:0]  stat_point;
+
   // configuration clock
   logic config_clk;
   logic config_reset;
@@ -258,9 +267,7 @@
       unique case (state)
         STATE_RESYNC: begin
           if (b_header && b_start_flag) begin
-            if (discard_count == '0) begin
-              next_state = STATE_HEADER;
-            end else if (!stat_valid) begin
+            if (!stat_valid) begin
               emit = 1'b1;
               emit_code = STATUS_DISCARD_RESET[2:0];
               discard_clear = 1'b1;
@@ -498,6 +505,22 @@
     end
   end
 
+  // POINT headers taken since the last reset, counted from the registered
+  // pass start, since the take itself settles late in the cycle
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      pass_count <= '0;
+      pass_seen <= 1'b0;
+    end else if (pass_start) begin
+      pass_count <= pass_count + 16'd1;
+      pass_seen <= 1'b1;
+    end
+  end
+
+  // the count as it stands, with a POINT taken in the last cycle
+  assign pass_number = pass_count + {15'd0, pass_start};
+  assign pass_number_seen = pass_seen || pass_start;
+
   // lane l takes rows l, l + LANES and so on, and lane_rows counts them up to its current one
   for (genvar l = 0; l < LANES; l++) begin : g_lane
     logic [NZ_BITS:0] slot;
@@ -563,10 +586,13 @@
       stat_code <= emit_code;
       stat_count <= emit_count;
       stat_header <= emit_header;
+      stat_pass <= pass_number;
+      stat_seen <= pass_number_seen;
+      stat_point <= pass_number_seen ? pass_point : 7'd0;
     end
   end
 
-  assign stat_data = {1'b1, 31'd0,
+  assign stat_data = {1'b1, 7'd0, stat_pass, stat_seen, stat_point,
                       1'b1, stat_header,
                       1'b1, stat_count,
                       1'b1, 28'd0, stat_code};
