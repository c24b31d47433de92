diff --git a/model/hrm_model.sv b/model/hrm_model.sv
index 56f12a6..d822e36 100644
--- a/model/hrm_model.sv
+++ b/model/hrm_model.sv
@@ -83,6 +83,7 @@ package hrm_model_pkg;
 
     // configuration registers, content in the current cycle
     bit control;
+    bit [7:0] pfc_enable;
     bit [25:0] shared_size;
     bit [25:0] reserve_size;
     bit [15:0] quanta;
@@ -109,6 +110,10 @@ package hrm_model_pkg;
     bit [27:0] old_borrow [PIPES][3];
     bit [25:0] shared_size_before;
 
+    // flow control bits as stage P sees them, one and two clocks old
+    bit [7:0] pfc_enable_w;
+    bit [7:0] pfc_enable_p;
+
     // update stages, slot d holds the update d cycles after its capture
     slot_t slot [PIPES][LATENCY + 1];
 
@@ -166,10 +171,13 @@ package hrm_model_pkg;
       axi_reset();
       core_reset();
       shared_size_before = 0;
+      pfc_enable_w = pfc_enable;
+      pfc_enable_p = pfc_enable;
     endfunction
 
     function void axi_reset();
       control = 0;
+      pfc_enable = 8'hFF;
       shared_size = 0;
       reserve_size = 0;
       quanta = 0;
@@ -231,7 +239,7 @@ package hrm_model_pkg;
       if (addr[1:0] != 0)
         return REG_NONE;
       case (addr)
-        16'h0000, 16'h0010, 16'h0014, 16'h0018, 16'h001C, 16'h0020, 16'h0024,
+        16'h0000, 16'h0010, 16'h0014, 16'h0018, 16'h001C, 16'h0020, 16'h0024, 16'h0030,
         16'h0040, 16'h0044, 16'h0048, 16'h004C:
           return REG_CONFIG;
         16'h0004:
@@ -277,6 +285,7 @@ package hrm_model_pkg;
               16'h001C: value = refresh;
               16'h0020: value = lock_ticks;
               16'h0024: value = lock_period;
+              16'h0030: value = pfc_enable;
               default: value = pool_size[addr[3:2]];
             endcase
           end else if (addr < 16'h0800) begin
@@ -369,6 +378,7 @@ package hrm_model_pkg;
                 lock_period = value[15:0];
                 lock_config_cycle = cycle;
               end
+              16'h0030: pfc_enable = value[7:0];
               default: pool_size[addr[3:2]] = value[25:0];
             endcase
           end else if (addr < 16'h0800) begin
@@ -460,7 +470,8 @@ package hrm_model_pkg;
             entry.pool = 1;
           end else begin
             entry.refused = 1;
-            if (port_usage + b <= headroom_size[port_index]) begin
+            // a lossy priority is dropped where a lossless one would take headroom
+            if (pfc_enable[entry.update.prio] && port_usage + b <= headroom_size[port_index]) begin
               h += b;
               port_usage += b;
               entry.admit = 1;
@@ -632,7 +643,7 @@ package hrm_model_pkg;
       // lock and pause state of every pair
       for (int i = 0; i < PAIRS; i++) begin
         next_target = command[i] == SET ? 1'b1 : (command[i] == CLEAR ? 1'b0 : target[i]);
-        wanted = next_target || headroom_busy[i / 8];
+        wanted = pfc_enable_p[i % 8] && (next_target || headroom_busy[i / 8]);
         count = (tick && lock_count[i] > 0) ? lock_count[i] - 1 : lock_count[i];
         if (in_stage_p[i] && tick && lock_count[i] == 1)
           lock_end_updates++;
@@ -655,6 +666,8 @@ package hrm_model_pkg;
 
       for (int i = 0; i < PORTS; i++)
         headroom_busy[i] = busy_next[i];
+      pfc_enable_p = pfc_enable_w;
+      pfc_enable_w = pfc_enable;
 
       // timers
       lock_timer = timer_tick ? 16'd0 : lock_timer + 16'd1;
