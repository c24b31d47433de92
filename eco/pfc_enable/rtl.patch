diff --git a/rtl/hrm.v b/rtl/hrm.v
index 64c8937..5f23f11 100644
--- a/rtl/hrm.v
+++ b/rtl/hrm.v
@@ -98,6 +98,7 @@ module hrm #(
     wire [127:0] pipe_rdata;
 
     wire pause_enable;
+    wire [7:0] pfc_enable;
     wire [25:0] shared_size;
     wire [25:0] reserve_size;
     wire [15:0] quanta;
@@ -190,6 +191,7 @@ module hrm #(
         .config_rdata(config_rdata),
         .underflow(underflow),
         .pause_enable(pause_enable),
+        .pfc_enable(pfc_enable),
         .shared_size(shared_size),
         .reserve_size(reserve_size),
         .quanta(quanta),
@@ -249,6 +251,7 @@ module hrm #(
         .pool_size(pool_size[25:0]),
         .quanta(quanta),
         .pause_enable(pause_enable),
+        .pfc_enable(pfc_enable),
         .lock_ticks(lock_ticks),
         .lock_tick(lock_tick),
         .refresh_pulse(refresh_pulse),
@@ -300,6 +303,7 @@ module hrm #(
         .pool_size(pool_size[51:26]),
         .quanta(quanta),
         .pause_enable(pause_enable),
+        .pfc_enable(pfc_enable),
         .lock_ticks(lock_ticks),
         .lock_tick(lock_tick),
         .refresh_pulse(refresh_pulse),
@@ -351,6 +355,7 @@ module hrm #(
         .pool_size(pool_size[77:52]),
         .quanta(quanta),
         .pause_enable(pause_enable),
+        .pfc_enable(pfc_enable),
         .lock_ticks(lock_ticks),
         .lock_tick(lock_tick),
         .refresh_pulse(refresh_pulse),
@@ -402,6 +407,7 @@ module hrm #(
         .pool_size(pool_size[103:78]),
         .quanta(quanta),
         .pause_enable(pause_enable),
+        .pfc_enable(pfc_enable),
         .lock_ticks(lock_ticks),
         .lock_tick(lock_tick),
         .refresh_pulse(refresh_pulse),
diff --git a/rtl/hrm_axi_slave.v b/rtl/hrm_axi_slave.v
index 94654d1..db9f28c 100644
--- a/rtl/hrm_axi_slave.v
+++ b/rtl/hrm_axi_slave.v
@@ -57,6 +57,7 @@ module hrm_axi_slave #(
                 8'h00:
                     address_mapped = (address[7:2] <= 6'd2)
                                   || (address[7:2] >= 6'd4 && address[7:2] <= 6'd9)
+                                  || address[7:2] == 6'd12
                                   || address[7:4] == 4'h4;
                 8'h01:
                     address_mapped = {1'b0, address[7:4]} < PROFILE_COUNT && address[3:2] != 2'd3;
diff --git a/rtl/hrm_config.v b/rtl/hrm_config.v
index 11d8e31..5f7a0af 100644
--- a/rtl/hrm_config.v
+++ b/rtl/hrm_config.v
@@ -20,6 +20,7 @@ module hrm_config #(
 
     // configuration registers, axi_clk
     output pause_enable,
+    output [7:0] pfc_enable,
     output [25:0] shared_size,
     output [25:0] reserve_size,
     output [15:0] quanta,
@@ -40,6 +41,7 @@ module hrm_config #(
     localparam [15:0] ADDRESS_REFRESH = 16'h001C;
     localparam [15:0] ADDRESS_LOCK_TICKS = 16'h0020;
     localparam [15:0] ADDRESS_LOCK_PERIOD = 16'h0024;
+    localparam [15:0] ADDRESS_PFC_ENABLE = 16'h0030;
     localparam [15:0] ADDRESS_POOL_SIZE = 16'h0040;
     localparam [15:0] ADDRESS_PROFILE = 16'h0100;
 
@@ -60,6 +62,17 @@ module hrm_config #(
         .value(pause_enable)
     );
 
+    // flow control per priority, lossless after reset as in release 1.0 (design review finding E1, after the freeze)
+    hrm_config_register #(.WIDTH(8), .RESET(8'hff)) u_pfc_enable (
+        .axi_clk(axi_clk),
+        .axi_rst_n(axi_rst_n),
+        .scan_en(scan_en),
+        .write(cfg_we && write_address == ADDRESS_PFC_ENABLE),
+        .wdata(cfg_wdata),
+        .wstrb(cfg_wstrb),
+        .value(pfc_enable)
+    );
+
     hrm_config_register #(.WIDTH(26)) u_shared_size (
         .axi_clk(axi_clk),
         .axi_rst_n(axi_rst_n),
@@ -193,6 +206,7 @@ module hrm_config #(
         case (read_address)
             ADDRESS_CONTROL: config_rdata[0] = pause_enable;
             ADDRESS_ERRORS: config_rdata[3:0] = errors;
+            ADDRESS_PFC_ENABLE: config_rdata[7:0] = pfc_enable;
             ADDRESS_SHARED_SIZE: config_rdata[25:0] = shared_size;
             ADDRESS_RESERVE_SIZE: config_rdata[25:0] = reserve_size;
             ADDRESS_QUANTA: config_rdata[15:0] = quanta;
diff --git a/rtl/hrm_config_register.v b/rtl/hrm_config_register.v
index ddd4214..259a3f0 100644
--- a/rtl/hrm_config_register.v
+++ b/rtl/hrm_config_register.v
@@ -1,5 +1,6 @@
 module hrm_config_register #(
-    parameter WIDTH = 26
+    parameter WIDTH = 26,
+    parameter [WIDTH-1:0] RESET = {WIDTH{1'b0}}
 ) (
     input axi_clk,
     input axi_rst_n,
@@ -30,7 +31,7 @@ module hrm_config_register #(
 
     always @(posedge gated_clk) begin
         if (!axi_rst_n)
-            value <= {WIDTH{1'b0}};
+            value <= RESET;
         else
             value <= next_value;
     end
diff --git a/rtl/hrm_pause_port.v b/rtl/hrm_pause_port.v
index 44fc40a..cae6072 100644
--- a/rtl/hrm_pause_port.v
+++ b/rtl/hrm_pause_port.v
@@ -15,6 +15,9 @@ module hrm_pause_port (
     // the port holds headroom bytes
     input headroom_busy,
 
+    // flow control per priority: a pair whose bit is clear wants no pause, and resumes when its lock allows
+    input [7:0] pfc_enable,
+
     output reg [7:0] pause
 );
 
@@ -37,7 +40,7 @@ generate
 
         assign locked[index] = current != 3'd0;
         assign target_next[index] = (command && prio == PRIO_ID) ? set : target[index];
-        assign wanted[index] = target_next[index] || headroom_busy;
+        assign wanted[index] = pfc_enable[index] && (target_next[index] || headroom_busy);
         assign change[index] = counted == 3'd0 && wanted[index] != pause[index];
         assign count_next[index*3 +: 3] = change[index] ? lock_load : counted;
     end
diff --git a/rtl/hrm_pause_state.v b/rtl/hrm_pause_state.v
index fa02994..a0a79af 100644
--- a/rtl/hrm_pause_state.v
+++ b/rtl/hrm_pause_state.v
@@ -15,6 +15,9 @@ module hrm_pause_state (
     // ports holding headroom bytes
     input [15:0] headroom_busy,
 
+    // flow control per priority, as stage P sees it
+    input [7:0] pfc_enable,
+
     // pause states, port p at bits p*8 +: 8
     output [127:0] pause
 );
@@ -39,6 +42,7 @@ generate
             .lock_tick(lock_tick),
             .lock_load(lock_load),
             .headroom_busy(headroom_busy[port]),
+            .pfc_enable(pfc_enable),
             .pause(pause[port*8 +: 8])
         );
     end
diff --git a/rtl/hrm_pipe.v b/rtl/hrm_pipe.v
index 1bf4859..93faaa6 100644
--- a/rtl/hrm_pipe.v
+++ b/rtl/hrm_pipe.v
@@ -36,6 +36,7 @@ module hrm_pipe #(
     input [25:0] pool_size,
     input [15:0] quanta,
     input pause_enable,
+    input [7:0] pfc_enable,
     input [2:0] lock_ticks,
 
     // block timers, clk
@@ -125,6 +126,16 @@ wire [3:0] issue_port;
 wire [7:0] issue_xoff;
 wire [15:0] issue_quanta;
 
+// Flow control per priority. Stage A reads the register itself, and stage P a copy two clocks behind it, so
+// that an update is admitted and paused under one value (design review finding E1, after the freeze).
+reg [7:0] pfc_enable_w;
+reg [7:0] pfc_enable_p;
+
+always @(posedge clk) begin
+    pfc_enable_w <= pfc_enable;
+    pfc_enable_p <= pfc_enable_w;
+end
+
 // register reads
 wire [31:0] lookup_rdata;
 wire lookup_rhit;
@@ -281,6 +292,7 @@ hrm_stage_a u_stage_a (
     .pool_size(pool_size),
     .reserve_size(reserve_size),
     .others_borrow(others_borrow),
+    .pfc_enable(pfc_enable),
     .shared_usage(shared_usage),
     .a_word(a_word),
     .w_valid(w_valid),
@@ -338,6 +350,7 @@ hrm_pause_state u_pause_state (
     .lock_tick(lock_tick),
     .lock_ticks(lock_ticks),
     .headroom_busy(headroom_busy),
+    .pfc_enable(pfc_enable_p),
     .pause(pause)
 );
 
diff --git a/rtl/hrm_stage_a.v b/rtl/hrm_stage_a.v
index bb6d92d..a696eaf 100644
--- a/rtl/hrm_stage_a.v
+++ b/rtl/hrm_stage_a.v
@@ -32,6 +32,9 @@ module hrm_stage_a (
     input [29:0] others_borrow,
     output reg [27:0] shared_usage,
 
+    // flow control per priority: a priority whose bit is clear is lossy and never takes headroom
+    input [7:0] pfc_enable,
+
     // word before the update, also for counter reads
     output [63:0] a_word,
 
@@ -85,7 +88,8 @@ wire headroom_fits = !port_room[21];
 
 wire to_min = min_fits;
 wire to_shared = !min_fits && shared_fits;
-wire to_headroom = !min_fits && !shared_fits && headroom_fits;
+wire lossless = pfc_enable[a_prio];
+wire to_headroom = !min_fits && !shared_fits && headroom_fits && lossless;
 
 // release differences, each with its compare as the sign
 wire [20:0] left_headroom = {1'b0, pair_headroom} - {7'd0, a_bytes};
