--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -67,7 +67,7 @@
 );
 
   localparam int PAIRS = ANTENNAS / 2;
-  localparam logic [31:0] ID_VALUE = 32'h4343_0100 + 32'(ANTENNAS);
+  localparam logic [31:0] ID_VALUE = 32'h4343_0200 + 32'(ANTENNAS);
   localparam logic [4:0] DUMP_LOG2_MIN = 5'd14;
   localparam logic [4:0] DUMP_LOG2_MAX = 5'd21;
 
@@ -171,6 +171,17 @@
     end
   end
 
+  // ID READ FLAG
+  logic id_read_seen;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      id_read_seen <= 1'b0;
+    end else if (read_now && group == 6'h00 && word == 4'h0) begin
+      id_read_seen <= 1'b1;
+    end
+  end
+
   // WRITES AND EPOCH SWITCH
   logic [4:0] dump_log2_written;
 
@@ -361,7 +372,7 @@
       6'h00: begin
         case (word)
           4'h0: read_value = ID_VALUE;
-          4'h1: read_value = {28'd0, init_pending || init_busy, commit_pending, filter_en, run};
+          4'h1: read_value = {27'd0, id_read_seen, init_pending || init_busy, commit_pending, filter_en, run};
           4'h2: read_value = status;
           4'h3: read_value = {27'd0, dump_log2};
           4'h4: read_value = {29'd0, ref_shift};
