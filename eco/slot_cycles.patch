--- a/rtl/ccu_sched_regs.sv	2026-12-21 12:01:19.779569506 +0000
+++ b/rtl/ccu_sched_regs.sv	2026-12-21 12:01:19.787289637 +0000
@@ -70,7 +70,7 @@
         end
         SCHED_SLOT_CYCLES: begin
           read_only = 1'b0;
-          rejected  = (reg_wdata < 32'd1) || (reg_wdata > 32'd8);
+          rejected  = (reg_wdata < 32'd2) || (reg_wdata > 32'd8);
           reg_rdata = REG_DATA_W'(slot_cycles);
         end
         SCHED_START: begin
