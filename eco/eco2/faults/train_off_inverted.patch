deliberate test bug: TRAIN_OFF gates training in the inverted sense: updates train only while it is set.

diff -ru a/build/eco2/src/rtl/update_unit.sv b/build/eco2/src/rtl/update_unit.sv
--- a/build/eco2/src/rtl/update_unit.sv	2026-12-20 22:23:59.145469728 +0000
+++ b/build/eco2/src/rtl/update_unit.sv	2026-12-20 22:23:59.146113904 +0000
@@ -118,7 +118,7 @@
     stage_thread  <= update_thread;
     stage_entry   <= update_entry;
     stage_train   <= update_train;
-    branch_valid  <= update_branch_valid & ~{2{train_off}};
+    branch_valid  <= update_branch_valid & {2{train_off}};
     branch_taken  <= update_branch_taken;
     branch_slot   <= update_branch_slot;
     branch_type   <= update_branch_type;
