diff --git a/model/combining_core.py b/model/combining_core.py
index 3d8d60d..bf7bb5c 100644
--- a/model/combining_core.py
+++ b/model/combining_core.py
@@ -153,7 +153,7 @@ class CombiningCore:
         index = word & 0xF
         model = self.filter.model
         if addr == 0x000:
-            return 0x43430100 + n
+            return 0x43430200 + n
         if addr == 0x004:
             return (self.run | (self.filter_en << 1) | (self.commit_pending << 2)
                     | (int(self.init_flag(cycle)) << 3))
diff --git a/rtl/control_regs.sv b/rtl/control_regs.sv
index 6e0fa3b..3a41dfc 100644
--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -67,7 +67,7 @@ module control_regs #(
 );
 
   localparam int PAIRS = ANTENNAS / 2;
-  localparam logic [31:0] ID_VALUE = 32'h4343_0100 + 32'(ANTENNAS);
+  localparam logic [31:0] ID_VALUE = 32'h4343_0200 + 32'(ANTENNAS);
   localparam logic [4:0] DUMP_LOG2_MIN = 5'd14;
   localparam logic [4:0] DUMP_LOG2_MAX = 5'd21;
 
