--- a/design.json
+++ b/design.json
@@ -1,26 +1,26 @@
 {
  "top": "hrm",
  "files": [
-  "rtl/hrm.v",
-  "rtl/hrm_axi_slave.v",
-  "rtl/hrm_clock_gate.v",
-  "rtl/hrm_config.v",
-  "rtl/hrm_config_register.v",
-  "rtl/hrm_counter_read.v",
-  "rtl/hrm_headroom.v",
-  "rtl/hrm_lookup.v",
-  "rtl/hrm_output.v",
-  "rtl/hrm_pause_gen.v",
-  "rtl/hrm_pause_port.v",
-  "rtl/hrm_pause_state.v",
-  "rtl/hrm_pipe.v",
-  "rtl/hrm_pool_view.v",
-  "rtl/hrm_sram.v",
-  "rtl/hrm_stage_a.v",
-  "rtl/hrm_stage_l.v",
-  "rtl/hrm_stage_w.v",
-  "rtl/hrm_timers.v",
-  "rtl/hrm_totals.v"
+  "build/eco/pfc_enable/src/rtl/hrm.v",
+  "build/eco/pfc_enable/src/rtl/hrm_axi_slave.v",
+  "build/eco/pfc_enable/src/rtl/hrm_clock_gate.v",
+  "build/eco/pfc_enable/src/rtl/hrm_config.v",
+  "build/eco/pfc_enable/src/rtl/hrm_config_register.v",
+  "build/eco/pfc_enable/src/rtl/hrm_counter_read.v",
+  "build/eco/pfc_enable/src/rtl/hrm_headroom.v",
+  "build/eco/pfc_enable/src/rtl/hrm_lookup.v",
+  "build/eco/pfc_enable/src/rtl/hrm_output.v",
+  "build/eco/pfc_enable/src/rtl/hrm_pause_gen.v",
+  "build/eco/pfc_enable/src/rtl/hrm_pause_port.v",
+  "build/eco/pfc_enable/src/rtl/hrm_pause_state.v",
+  "build/eco/pfc_enable/src/rtl/hrm_pipe.v",
+  "build/eco/pfc_enable/src/rtl/hrm_pool_view.v",
+  "build/eco/pfc_enable/src/rtl/hrm_sram.v",
+  "build/eco/pfc_enable/src/rtl/hrm_stage_a.v",
+  "build/eco/pfc_enable/src/rtl/hrm_stage_l.v",
+  "build/eco/pfc_enable/src/rtl/hrm_stage_w.v",
+  "build/eco/pfc_enable/src/rtl/hrm_timers.v",
+  "build/eco/pfc_enable/src/rtl/hrm_totals.v"
  ],
  "inc": [],
  "clocks": [
@@ -50,9 +50,9 @@
  "bench": {
   "top": "hrm_tb",
   "files": [
-   "model/hrm_model.sv",
-   "tb/hrm_tb_bus.sv",
-   "tb/hrm_tb.sv"
+   "build/eco/pfc_enable/src/model/hrm_model.sv",
+   "build/eco/pfc_enable/src/tb/hrm_tb_bus.sv",
+   "build/eco/pfc_enable/src/tb/hrm_tb.sv"
   ],
   "inc": [],
   "data": [],
@@ -63,18 +63,18 @@
    "+test=pools",
    "+test=pause_lock",
    "+test=axi",
-   "+test=core_reset",
-   "+test=axi_reset",
+   "+test=core_reset,axi_reset",
    "+test=full_range",
    "+test=headroom_port",
-   "+test=random +seed=1",
-   "+test=random +seed=2",
-   "+test=random +seed=3"
+   "+test=random +seed=1,2,3",
+   "+test=lossy_incast",
+   "+test=pfc_write",
+   "+test=pfc_mixed"
   ],
   "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
- "model": "model/hrm_model.sv",
+ "model": "build/eco/pfc_enable/src/model/hrm_model.sv",
  "macros": [
   "fakeregfile_64x64"
  ],
