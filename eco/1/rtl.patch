--- a/rtl/sr_hash.sv
+++ b/rtl/sr_hash.sv
@@ -634,12 +634,16 @@
   end
 
   // EDGE 9: BUCKET REGISTER
+  // A flat window takes bucket 0 of its phase, whatever its angle and
+  // coherence (ECO 1).
   // 256 * (A^2 + B^2) and C * Tq^2 are both below 2^35, so the sign of their
   // difference modulo 2^36 is exact.
   logic                   clock_bucket;
   logic [LIMIT_WIDTH-1:0] difference;
+  logic                   flat_8;   // strength level 0
 
   assign difference = LIMIT_WIDTH'({energy_8, 8'b0}) - limit_sum - limit_carry;
+  assign flat_8     = strength_8 == 2'd0;
 
   sr_clock_gate u_gate_bucket (
     .clk         (clk),
@@ -649,7 +653,7 @@
   );
 
   always_ff @(posedge clock_bucket) begin
-    kernel_addr <= {phase_early[8], angle_8, strength_8, ~difference[LIMIT_WIDTH-1]};
+    kernel_addr <= {phase_early[8], angle_8 & {3{~flat_8}}, strength_8, ~difference[LIMIT_WIDTH-1] & ~flat_8};
   end
 
   assign kernel_valid = valid_early[9];
