--- a/rtl/combining_core.sv
+++ b/rtl/combining_core.sv
@@ -499,7 +499,7 @@
   // two, whose samples the restarted pair returns as zero. From the memory
   // test on, reads are blocked or zero until the run count has refilled.
   logic [ANTENNAS*8-1:0] delay_q;
-  logic [2:0]            spoiled;
+  logic [1:0]            spoiled;
   logic                  test_q;
   logic [1:0]            apply_delayed;
   logic                  kill;
@@ -512,13 +512,13 @@
       apply_delayed <= '0;
     end else begin
       delay_q <= delay_active;
-      spoiled <= {spoiled[1:0], (delay_active != delay_q) | (|(pair_gate & ~pair_gate_q))};
+      spoiled <= {spoiled[0], (delay_active != delay_q) | (|(pair_gate & ~pair_gate_q))};
       test_q <= test_active;
       apply_delayed <= {apply_delayed[0], cfg_apply};
     end
   end
 
-  assign kill = spoiled[1] | spoiled[2] | test_q;
+  assign kill = spoiled[1] | test_q;
 
   // VALID PIPELINE
   // The decision for the sample taken at edge m is registered at edge m + 4
