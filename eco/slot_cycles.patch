Release 1.2: SLOT_CYCLES takes 2 to 8

The scheduler rejects a write of 1 to SLOT_CYCLES like every other value
out of range: error response, and the register keeps its value. At 1 the
drain and the slot count both move one slot a cycle, so a lag that builds
up while the drain waits for an insert is never made up. The reset value
stays 2.

The patch changes the RTL (the range check of ccu_sched_regs), the
interface specification (the time paragraph, the register map and the
calendar rules), the reference model (it rejects values outside 2 to 8) and
the testbench. test=slot_cycles writes 1, 0, 9 and each of 2 to 8 and reads
the register back after each. Runs that set SLOT_CYCLES to 1 move to a
legal value:
- test=window stays at 2, the reset value. Its closed-window waits are
  counted in slots, so in cycles they double, and still cover 3,000 and
  5,000 slots, past the 2,047-slot point that the run is there to cross.
- test=ring writes 3 instead of 1, a legal value other than the reset
  value and 8, which it writes next.
- test=slot_cycles runs at 2, 4, 8 and 3. Its lowest-rate phase runs at 2
  for 1,600 cycles instead of at 1 for 800, so the same 800 slots pass.
No run fails after the move.

diff --git a/doc/interface.rst b/doc/interface.rst
index d1ec049..c4d26ba 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -20,7 +20,7 @@ virtual channel (VC) of a destination is ``dest[2:0]``.
 Time in the block is counted in two ways.
 
 * The *slot count* ``T`` is a 16-bit count kept by the scheduler. It advances
-  by one every ``SLOT_CYCLES`` core cycles (a register, 1 to 8, reset value 2)
+  by one every ``SLOT_CYCLES`` core cycles (a register, 2 to 8, reset value 2)
   and wraps at 65,536. The calendar wheel has 512 slots, and slot count ``T``
   falls in wheel slot ``T[8:0]``.
 * The *cycle number* counts core cycles. Every partition holds a 32-bit cycle
@@ -381,7 +381,7 @@ Scheduler registers (node 5)
      - ``SLOT_CYCLES``
      - RW
      - 2
-     - core cycles per slot, 4 bits, 1 to 8 (other values are rejected)
+     - core cycles per slot, 4 bits, 2 to 8 (other values are rejected)
    * - 0x003
      - ``START``
      - RW
@@ -693,10 +693,11 @@ to the next slot with room, one slot a cycle, never past ``N + 511``. An entry
 that finds no room there waits until the drain frees a slot.
 
 A full grant rate needs ``SLOT_CYCLES`` of at most 2 (see the plan for the
-wheel's capacity). At ``SLOT_CYCLES`` 1 the drain reads one slot a cycle and
-the slot count also moves one a cycle, so a lag that builds up while the drain
-waits is never made up at that setting. Drained due notices for one slice leave one a cycle, and
-the drain waits while they cannot be queued.
+wheel's capacity). ``SLOT_CYCLES`` 1 is not allowed, because the drain reads
+at most one slot a cycle. At one cycle a slot the slot count would also move
+one a cycle, so a lag that built up while the drain waited would never be
+made up. Drained due notices for one slice leave one a cycle, and the drain
+waits while they cannot be queued.
 
 Credits and the injection gate
 ------------------------------
diff --git a/rtl/ccu_sched_regs.sv b/rtl/ccu_sched_regs.sv
index 0acb523..d3c6dcf 100644
--- a/rtl/ccu_sched_regs.sv
+++ b/rtl/ccu_sched_regs.sv
@@ -70,7 +70,7 @@ module ccu_sched_regs
         end
         SCHED_SLOT_CYCLES: begin
           read_only = 1'b0;
-          rejected  = (reg_wdata < 32'd1) || (reg_wdata > 32'd8);
+          rejected  = (reg_wdata < 32'd2) || (reg_wdata > 32'd8);
           reg_rdata = REG_DATA_W'(slot_cycles);
         end
         SCHED_START: begin
diff --git a/tb/ccu_ref_pkg.sv b/tb/ccu_ref_pkg.sv
index 026ba56..fd7092a 100644
--- a/tb/ccu_ref_pkg.sv
+++ b/tb/ccu_ref_pkg.sv
@@ -11,6 +11,8 @@ package ccu_ref_pkg;
   localparam int     GAP_MIN        = 16;
   localparam int     GAP_MAX        = 8191;
   localparam int     DRAIN_TO_GRANT = 6;
+  localparam int     SLOT_CYCLES_MIN = 2;
+  localparam int     SLOT_CYCLES_MAX = 8;
 
   typedef enum int {TOKEN_NONE, TOKEN_PRESENT, TOKEN_MAYBE} token_state_t;
 
@@ -262,6 +264,11 @@ package ccu_ref_pkg;
       return base_cycle + (slot - base_slot) * slot_cycles;
     endfunction
 
+    // A write of SLOT_CYCLES outside 2 to 8 is rejected and changes nothing
+    function bit slot_cycles_legal(int cycles);
+      return cycles >= SLOT_CYCLES_MIN && cycles <= SLOT_CYCLES_MAX;
+    endfunction
+
     // The change of SLOT_CYCLES falls somewhere between first and last.
     // Relative times across it are then uncertain by the returned number of
     // slots, which widens every departure the model holds.
diff --git a/tb/ccu_tb_tests.svh b/tb/ccu_tb_tests.svh
index 71cea67..94889ed 100644
--- a/tb/ccu_tb_tests.svh
+++ b/tb/ccu_tb_tests.svh
@@ -1051,8 +1051,6 @@
     int     starved;
 
     power_on(2.5);
-    set_slot_cycles(1);
-    calibrate_time(1);
     for (int s = 0; s < SLICES; s++) begin
       automatic int slice = s;
       config_jobs++;
@@ -1121,7 +1119,7 @@
     for (int round = 0; round < 2; round++) begin
       int stale;
       stale = (round == 0) ? 3000 : 5000;
-      wait_until_cycle(closed + stale);
+      wait_until_cycle(closed + stale * model.slot_cycles);
       note($sformatf("window of 0x%03x closed for %0d slots, reopening", third, stale));
       send_ack(third, 512, number);
       wait_grant(third, closed, 400, granted);
@@ -1163,9 +1161,6 @@
       end
     end
 
-    // Go back to two cycles a slot: at one the drain lag that this load
-    // builds never closes, and the final checks expect a quiet calendar.
-    set_slot_cycles(2);
     quiesce();
     audit.delete();
     foreach (everyone[i]) if (i % 47 == 0) audit.push_back(everyone[i]);
@@ -1394,8 +1389,8 @@
       reg_check(NODE_SCHEDULER, SCHED_INIT_CREDIT + v, 17 * v, "INIT_CREDIT");
       init_shadow[v] = 17 * v;
     end
-    set_slot_cycles(1);
-    reg_check(NODE_SCHEDULER, SCHED_SLOT_CYCLES, 1, "SLOT_CYCLES");
+    set_slot_cycles(3);
+    reg_check(NODE_SCHEDULER, SCHED_SLOT_CYCLES, 3, "SLOT_CYCLES");
     set_slot_cycles(8);
     reg_check(NODE_SCHEDULER, SCHED_SLOT_CYCLES, 8, "SLOT_CYCLES");
     set_slot_cycles(2);
@@ -1642,6 +1637,23 @@
                    model.slot_cycles, dests.size(), grants - 1, late));
   endtask
 
+  // Write each value and read the register back. A rejected write must get
+  // an error response and leave the value that was there.
+  task automatic slot_cycles_range(input int values[10]);
+    int kept;
+    foreach (values[i]) begin
+      kept = model.slot_cycles;
+      set_slot_cycles(values[i]);
+      if (model.slot_cycles_legal(values[i])) begin
+        reg_check(NODE_SCHEDULER, SCHED_SLOT_CYCLES, values[i], $sformatf("SLOT_CYCLES after a write of %0d", values[i]));
+      end else begin
+        reg_check(NODE_SCHEDULER, SCHED_SLOT_CYCLES, kept,
+                  $sformatf("SLOT_CYCLES after the rejected write of %0d", values[i]));
+      end
+    end
+    note($sformatf("SLOT_CYCLES range: %0d values written, each read back", $size(values)));
+  endtask
+
   task automatic test_slot_cycles();
     int     dests[$];
     int     rates[$];
@@ -1659,7 +1671,7 @@
     int     far[$];
     int     pace_dests[$];
     int     pace_rates[$];
-    settings = '{2, 4, 8, 1};
+    settings = '{2, 4, 8, 3};
 
     power_on(2.5);
     for (int s = 0; s < SLICES; s++) begin
@@ -1706,7 +1718,7 @@
     end
 
     // lowest rate: entries about 505 slots past the drain pointer, near the
-    // far end of the wheel, then due again 512 slots on at one cycle a slot
+    // far end of the wheel, then due again 512 slots on at two cycles a slot
     set_slot_cycles(8);
     for (int k = 0; k < 16; k++) begin
       slowest.push_back(dest_of(k % SLICES, 30 + k));
@@ -1715,8 +1727,8 @@
     end
     enable_list(slowest, slowest_rates, slowest_limits);
     wait_cycles(200);
-    set_slot_cycles(1);
-    wait_cycles(800);
+    set_slot_cycles(2);
+    wait_cycles(1600);
     foreach (slowest[i])
       if (grant_count[slowest[i]] < 2)
         bench_fail($sformatf("destination 0x%03x at the lowest rate granted %0d times in 512 slots", slowest[i],
@@ -1736,6 +1748,9 @@
     foreach (far[i]) wait_grant_count(far[i], 3, 2 * 512 * 8 + 2000);
     foreach (far[i]) enable_dest(far[i], RATE_MIN, 0);
 
+    // every value of SLOT_CYCLES from 0 to 9, the rejected ones first
+    slot_cycles_range('{1, 0, 9, 2, 3, 4, 5, 6, 7, 8});
+
     // heavy load at four cycles a slot
     set_slot_cycles(4);
     for (int s = 0; s < SLICES; s++)
diff --git a/tb/grebe_ccu_tb.sv b/tb/grebe_ccu_tb.sv
index 413d517..b11e8ec 100644
--- a/tb/grebe_ccu_tb.sv
+++ b/tb/grebe_ccu_tb.sv
@@ -1020,6 +1020,11 @@ module grebe_ccu_tb;
     ring_result_t result;
     longint       error_slots;
     ring_access(NODE_SCHEDULER, 1, SCHED_SLOT_CYCLES, value, result);
+    if (!model.slot_cycles_legal(value)) begin
+      if (!result.error || result.dropped)
+        bench_fail($sformatf("SLOT_CYCLES write of %0d was not rejected with an error response", value));
+      return;
+    end
     if (result.error || result.dropped) bench_fail($sformatf("SLOT_CYCLES write of %0d failed", value));
     error_slots = model.change_slot_cycles(value, result.sent, result.answered);
     note($sformatf("SLOT_CYCLES is now %0d (bench slot count uncertain by %0d slots across the change)", value, error_slots));
