diff --git a/model/combining_core.py b/model/combining_core.py
index bf7bb5c..1a669e0 100644
--- a/model/combining_core.py
+++ b/model/combining_core.py
@@ -153,7 +153,7 @@ class CombiningCore:
         index = word & 0xF
         model = self.filter.model
         if addr == 0x000:
-            return 0x43430200 + n
+            return 0x43430300 + n
         if addr == 0x004:
             return (self.run | (self.filter_en << 1) | (self.commit_pending << 2)
                     | (int(self.init_flag(cycle)) << 3))
diff --git a/rtl/control_regs.sv b/rtl/control_regs.sv
index 3a41dfc..d3e748b 100644
--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -67,7 +67,7 @@ module control_regs #(
 );
 
   localparam int PAIRS = ANTENNAS / 2;
-  localparam logic [31:0] ID_VALUE = 32'h4343_0200 + 32'(ANTENNAS);
+  localparam logic [31:0] ID_VALUE = 32'h4343_0300 + 32'(ANTENNAS);
   localparam logic [4:0] DUMP_LOG2_MIN = 5'd14;
   localparam logic [4:0] DUMP_LOG2_MAX = 5'd21;
 
diff --git a/rtl/filter_engine.sv b/rtl/filter_engine.sv
index 84de502..1d85eb7 100644
--- a/rtl/filter_engine.sv
+++ b/rtl/filter_engine.sv
@@ -207,6 +207,13 @@ module filter_engine #(
         broken <= 1'b1;
         refused_pending <= ((load_timer != '0) || nco_load) && (nco_load_mask != '0);
       end
+      // An init clears the corrections while a staged load may still fall
+      // in its interval, so that interval counts as broken with a load
+      // pending and the next update measures nothing.
+      if (start_init) begin
+        broken <= 1'b1;
+        refused_pending <= 1'b1;
+      end
 
       if (correct) begin
         update_busy <= 1'b0;
