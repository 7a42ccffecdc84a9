deliberate test bug: STACK_OFF is ignored: calls and returns keep their types.

diff -ru a/build/eco1/src/rtl/btb.sv b/build/eco1/src/rtl/btb.sv
--- a/build/eco1/src/rtl/btb.sv	2026-12-20 12:10:20.818194363 +0000
+++ b/build/eco1/src/rtl/btb.sv	2026-12-20 12:10:20.818579345 +0000
@@ -103,7 +103,7 @@
   always_ff @(posedge clock) begin
     way_hit <= read_hit;
     for (int w = 0; w < BTB_WAYS; w++) begin
-      way_type[w]   <= (stack_off & read_data[w][BTB_TYPE_LSB + 1]) ? BRANCH_JUMP : read_data[w][BTB_TYPE_LSB +: 2];
+      way_type[w]   <= read_data[w][BTB_TYPE_LSB +: 2];
       way_slot[w]   <= read_data[w][BTB_SLOT_LSB +: SLOT_BITS];
       way_target[w] <= read_data[w][BTB_TARGET_LSB +: SHORT_TARGET_BITS];
     end
