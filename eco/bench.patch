--- a/tb/tb_boaster_fmc.sv
+++ b/tb/tb_boaster_fmc.sv
@@ -1418,7 +1418,7 @@
     heat(sets[0], 2, 20, 80, accesses, 1'b1);
     u_far.hold_answers = 1'b1;
     u_apb.write(REG_CTRL, 0);
-    u_apb.check(REG_STATUS, 32'h4, 32'h4);
+    u_apb.check(REG_STATUS, 32'h4, 32'h14);
     first = write(line_address(sets[0], 2, 2));
     second = write(line_address(sets[0], 0, 1));
     wait_done(first);
@@ -1426,6 +1426,7 @@
     u_far.arm_error(1'b0, far_slot_line(sets[0], 2, 0), far_slot_line(sets[0], 2, 31));
     u_far.hold_answers = 1'b0;
     poll(REG_SWAPS_CANCELLED, '1, 1, 6000, "swap cancelled by an error answer");
+    u_apb.check(REG_STATUS, 32'h10, 32'h10);
     if (u_far.arm_fired != 1) fail("the far error answer was never sent");
     poll(REG_STATUS, 32'h4, 0, 6000, "swap engine idle after the cancel");
     u_apb.check(REG_SWAPS_DONE, 0);
@@ -1476,6 +1477,7 @@
     wait_table_write(sets[2], 6, table_writes);
     poll(REG_SWAPS_DONE, '1, 1, 6000, "swap after a link reset in write-out");
     u_apb.check(REG_SWAPS_CANCELLED, 2);
+    u_apb.check(REG_STATUS, 32'h10, 32'h10);
     check_vector(sets[2], swapped_vector(fmc_remap_code::identity_vector(), 0, 6));
     for (int l = 0; l < 32; l++)
       if (u_far.count_writes(far_slot_line(sets[2], 6, l), far_slot_line(sets[2], 6, l)) == 0)
@@ -1589,6 +1591,13 @@
     foreach (sets[i]) checked.push_back(sets[i]);
     checked.push_back(guard_set);
     model.check_memories(checked);
+
+    // the cancel flag holds until a core reset clears it
+    u_apb.check(REG_STATUS, 32'h10, 32'h10);
+    core_reset(20);
+    wait_core_ready();
+    u_apb.check(REG_STATUS, 32'h0, 32'h10);
+    u_apb.check(REG_SWAPS_CANCELLED, 0);
   endtask
 
   task automatic run_ecc();
@@ -1923,7 +1932,7 @@
     u_apb.check(REG_EPOCH_CYCLES, 32'h0001_0000, 32'h00FF_FFFF);
     u_apb.check(REG_INIT_FIRST, 0, 32'h003F_FFFF);
     u_apb.check(REG_INIT_COUNT, 32'h0040_0000, 32'h007F_FFFF);
-    u_apb.check(REG_STATUS, 32'hA, 32'hF);
+    u_apb.check(REG_STATUS, 32'hA, 32'h1F);
     u_apb.check(REG_SWAPS_DONE, 0);
     u_apb.check(REG_SWAPS_CANCELLED, 0);
     u_apb.check(REG_ECC_CORRECTED, 0);
