deliberate test bug: STATIC_DIRECTION is ignored: the counter group register takes the high counter bits unchanged.

diff -ru a/build/eco1/src/rtl/direction_table.sv b/build/eco1/src/rtl/direction_table.sv
--- a/build/eco1/src/rtl/direction_table.sv	2026-12-20 12:10:20.810465770 +0000
+++ b/build/eco1/src/rtl/direction_table.sv	2026-12-20 12:10:20.810937192 +0000
@@ -84,7 +84,7 @@
   always_ff @(posedge clock) begin
     for (int s = 0; s < SLOTS; s++) begin
       group_counters[s * COUNTER_BITS]     <= read_counters[s * COUNTER_BITS];
-      group_counters[s * COUNTER_BITS + 1] <= read_counters[s * COUNTER_BITS + 1] & ~static_direction;
+      group_counters[s * COUNTER_BITS + 1] <= read_counters[s * COUNTER_BITS + 1];
     end
   end
 
