deliberate test bug: STATIC_DIRECTION clears the low bit of each counter instead of the high bit.

diff -ru a/build/eco1/src/rtl/direction_table.sv b/build/eco1/src/rtl/direction_table.sv
--- a/build/eco1/src/rtl/direction_table.sv	2026-12-20 12:10:20.814328923 +0000
+++ b/build/eco1/src/rtl/direction_table.sv	2026-12-20 12:10:20.814775290 +0000
@@ -83,8 +83,8 @@
   // sees it. Training reads the macros, not this register.
   always_ff @(posedge clock) begin
     for (int s = 0; s < SLOTS; s++) begin
-      group_counters[s * COUNTER_BITS]     <= read_counters[s * COUNTER_BITS];
-      group_counters[s * COUNTER_BITS + 1] <= read_counters[s * COUNTER_BITS + 1] & ~static_direction;
+      group_counters[s * COUNTER_BITS]     <= read_counters[s * COUNTER_BITS] & ~static_direction;
+      group_counters[s * COUNTER_BITS + 1] <= read_counters[s * COUNTER_BITS + 1];
     end
   end
 
