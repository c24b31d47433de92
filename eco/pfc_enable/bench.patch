diff --git a/tb/hrm_tb.sv b/tb/hrm_tb.sv
index f800733..ea9900c 100644
--- a/tb/hrm_tb.sv
+++ b/tb/hrm_tb.sv
@@ -126,6 +126,7 @@ module hrm_tb;
     localparam bit [15:0] REFRESH = 16'h001C;
     localparam bit [15:0] LOCK_TICKS = 16'h0020;
     localparam bit [15:0] LOCK_PERIOD = 16'h0024;
+    localparam bit [15:0] PFC_ENABLE = 16'h0030;
     localparam bit [15:0] TOTAL_SHARED = 16'h3120;
     localparam bit [15:0] TOTAL_BORROW = 16'h3124;
 
@@ -273,11 +274,30 @@ module hrm_tb;
     longint unsigned last_reset_cycle;
     longint unsigned issue_enabled_cycle;
 
+    // flow control per priority: the register by cycle, outcomes by pair and the writes that land
+    bit [7:0] pfc_history [16];
+    int pair_pools [512][2][4];
+    int pair_refusals [512][2];
+    bit xoff_seen [512];
+    int watch_pair;
+    bit watch_pools;
+    int watch_admits;
+    bit [3:0] watch_stages;
+    int pfc_commits;
+    longint unsigned pfc_commit_cycle;
+    bit pfc_commit_locked;
+    bit mixed_counting;
+    bit busy_before [64];
+    int flag_rises [4];
+    longint unsigned held_changes [4];
+
     bit [15:0] small_registers [11] = '{CONTROL, SHARED_SIZE, RESERVE_SIZE, QUANTA, REFRESH, LOCK_TICKS, LOCK_PERIOD,
                                         16'h0040, 16'h0044, 16'h0048, 16'h004C};
 
-    function new(virtual hrm_tb_bus bus);
+    function new(virtual hrm_tb_bus bus, string test_name, int seed);
       this.bus = bus;
+      this.test_name = test_name;
+      this.seed = seed;
       period_ns = 1.176;
       if ($value$plusargs("period_ns=%f", period_ns)) begin
       end
@@ -474,6 +494,8 @@ module hrm_tb;
       forever begin
         @(posedge bus.clk);
         #(period_ns / 4.0);
+        if (finished)
+          return;
         for (int p = 0; p < 4; p++) begin
           update_t update;
           update = '0;
@@ -768,6 +790,70 @@ module hrm_tb;
       end
     endfunction
 
+    // An enqueue is admitted to headroom only if its priority was lossless in the cycle it spent in stage A.
+    function void observe_flow_control(int p, update_t update, longint unsigned stage_a_cycle);
+      int pair;
+      bit lossless;
+      pair = pair_of(p, update.port, update.prio);
+      lossless = pfc_history[stage_a_cycle % 16][update.prio];
+      pair_pools[pair][update.is_release][bus.adm_pool[p]]++;
+      if (bus.adm_admit[p] !== 1'b1)
+        pair_refusals[pair][update.is_release]++;
+      if (!update.is_release && bus.adm_pool[p] === 2'd2 && !lossless)
+        bench_fail($sformatf("pipeline %0d admitted an enqueue of lossy priority %0d to headroom (port %0d)", p, update.prio, update.port));
+      if (watch_pools && pair == watch_pair && !update.is_release) begin
+        watch_admits++;
+        if (bus.adm_pool[p] !== (lossless ? 2'd2 : 2'd3))
+          bench_fail($sformatf("pair %0d enqueue got pool %0d, expected %0d from its bit in stage A (cycle %0d)", pair,
+                               bus.adm_pool[p], lossless ? 2 : 3, stage_a_cycle));
+      end
+    endfunction
+
+    // a write of PFC_ENABLE has landed: where the watched pair's updates are in the first cycle that sees it
+    function void note_pfc_commit();
+      int pipe;
+      slot_t entry;
+      pfc_commits++;
+      pfc_commit_cycle = cycle;
+      pfc_commit_locked = 0;
+      if (watch_pair < 0)
+        return;
+      pipe = watch_pair / 128;
+      // two ticks at least are left, so that the change cannot fall in the clocks before stage P sees the write
+      pfc_commit_locked = model.lock_count[watch_pair] >= 2;
+      for (int d = 1; d <= 4; d++) begin
+        entry = model.slot[pipe][d];
+        if (entry.update.valid && pair_of(pipe, entry.update.port, entry.update.prio) == watch_pair)
+          watch_stages[d - 1] = 1;
+      end
+    endfunction
+
+    // headroom flags that rise, and pairs whose change waits for the lock
+    function void count_flags_and_locks();
+      bit wanted;
+      for (int i = 0; i < 64; i++) begin
+        if (model.headroom_busy[i] && !busy_before[i])
+          flag_rises[i / 16]++;
+        busy_before[i] = model.headroom_busy[i];
+      end
+      for (int i = 0; i < 512; i++) begin
+        wanted = model.pfc_enable_p[i % 8] && (model.target[i] || model.headroom_busy[i / 8]);
+        if (model.lock_count[i] != 0 && model.pause_state[i] != wanted)
+          held_changes[i / 128]++;
+      end
+    endfunction
+
+    function void clear_flow_control_marks();
+      for (int i = 0; i < 512; i++) begin
+        xoff_seen[i] = 0;
+        for (int r = 0; r < 2; r++) begin
+          pair_refusals[i][r] = 0;
+          for (int q = 0; q < 4; q++)
+            pair_pools[i][r][q] = 0;
+        end
+      end
+    endfunction
+
     // what the DUT shows, for the figures and the directed checks
     function void observe_outputs();
       int port_index;
@@ -795,6 +881,7 @@ module hrm_tb;
           pair = pair_of(p, update.port, update.prio);
           if (!update.is_release && bus.adm_pool[p] === 2'd2 && first_headroom_cycle[pair] < 0)
             first_headroom_cycle[pair] = longint'(cycle);
+          observe_flow_control(p, update, cycle - latency + 2);
         end
         if (bus.pause_valid[p] === 1'b1) begin
           port_index = p * 16 + bus.pause_port[p];
@@ -803,6 +890,8 @@ module hrm_tb;
             refresh_frames++;
           for (int i = 0; i < 8; i++) begin
             pair = port_index * 8 + i;
+            if (bus.pause_xoff[p][i] === 1'b1)
+              xoff_seen[pair] = 1;
             if (bus.pause_xoff[p][i] != last_xoff[port_index][i]) begin
               // A frame leaves between 3 and 18 clocks after its change while the issue is enabled,
               // so two frames of a pair may be 15 clocks closer than the changes behind them.
@@ -1041,9 +1130,12 @@ module hrm_tb;
 
         if (!model.control)
           issue_enabled_cycle = cycle + 1;
+        pfc_history[cycle % 16] = model.pfc_enable;
         model.step(bus.rst_n, updates);
         if (model.failed)
           bench_fail(model.failure);
+        if (mixed_counting)
+          count_flags_and_locks();
 
         // counter words that a read served in this cycle would return
         if (read_window && !read_data_seen && model.kind(read_address) == REG_COUNTER_LOW) begin
@@ -1058,6 +1150,8 @@ module hrm_tb;
           axi_reset_edge();
         else if (axi_edge && commit_at_edge) begin
           model.write(commit_address, commit_data, commit_strobe);
+          if (commit_address == PFC_ENABLE)
+            note_pfc_commit();
           if (trace)
             $display("%0d write %h data %h strobe %b", cycle, commit_address, commit_data, commit_strobe);
         end
@@ -1661,6 +1755,380 @@ module hrm_tb;
       end
     endtask
 
+    function string frame_name(bit xoff);
+      return xoff ? "XOFF" : "XON";
+    endfunction
+
+    // a register read whose data must equal a value
+    task expect_register(bit [15:0] addr, bit [31:0] expected, string what);
+      bit [31:0] data;
+      bit [1:0] resp;
+      axi_read(addr, data, resp);
+      if (resp !== OKAY || data !== expected)
+        bench_fail($sformatf("%s: read of %h gave %h resp %0d, expected %h", what, addr, data, resp, expected));
+    endtask
+
+    // test: lossy incast beside a lossless priority on one port
+
+    // Port 6 of pipeline 1 has 12,500 bytes of headroom, one round trip of a 100 Gb/s port. Priority 0 is lossy
+    // and priority 3 lossless. The incast of priority 0 fills its shared limit, and every enqueue past it must be
+    // dropped to pool 3, leaving the headroom empty and priority 0 never paused. Priority 3 then reaches its own
+    // limit, one packet in flight at a time. Its first headroom admission and the seven packets that follow it
+    // (8 x 1,500 bytes in all) must all be admitted to headroom, with every priority of the port but 0 paused by
+    // the headroom flag.
+    task test_lossy_incast();
+      localparam int PIPE = 1;
+      localparam int PORT = 6;
+      int port_index;
+      int lossy;
+      int lossless;
+      int bound;
+      int count;
+      bit [31:0] data;
+      bit [1:0] resp;
+      port_index = PIPE * 16 + PORT;
+      lossy = pair_of(PIPE, PORT, 0);
+      lossless = pair_of(PIPE, PORT, 3);
+      bound = 2 * 16 + 30;
+      set_pools(100000, 0, 1000000, 1000000, 1000000, 1000000);
+      set_profile(0, 4, 0, 3000);
+      write_register(headroom_address(port_index), 12500);
+      set_lock(1, 15);
+      write_register(QUANTA, 16'h0100);
+      write_register(PFC_ENABLE, 8'hFE);
+      write_register(CONTROL, 1);
+      clear_flow_control_marks();
+      clear_headroom_marks();
+
+      // priority 3 holds three packets, then priority 0 sends one packet every clock
+      for (int i = 0; i < 3; i++)
+        push(PIPE, 0, PORT, 3, 1500);
+      push_idle(PIPE, 4);
+      for (int i = 0; i < 40; i++)
+        push(PIPE, 0, PORT, 0, 1500);
+      drain();
+      if (pair_pools[lossy][0][1] == 0 || pair_pools[lossy][0][3] == 0)
+        bench_fail($sformatf("lossy incast: priority 0 had %0d shared admissions and %0d drops, expected both",
+                             pair_pools[lossy][0][1], pair_pools[lossy][0][3]));
+      if (pair_pools[lossy][0][2] != 0)
+        bench_fail($sformatf("lossy incast: priority 0 was admitted to headroom %0d times", pair_pools[lossy][0][2]));
+      if (pair_refusals[lossy][0] != pair_pools[lossy][0][3])
+        bench_fail($sformatf("lossy incast: priority 0 was refused %0d times with %0d in pool 3",
+                             pair_refusals[lossy][0], pair_pools[lossy][0][3]));
+      if (xoff_seen[lossy])
+        bench_fail("lossy incast: priority 0 was paused");
+      if (last_xoff[port_index] != 8'h00)
+        bench_fail($sformatf("lossy incast: port %0d sent %b with no lossless bytes in headroom", port_index, last_xoff[port_index]));
+      axi_read(usage_address(port_index), data, resp);
+      if (data != 0)
+        bench_fail($sformatf("lossy incast: port %0d holds %0d headroom bytes after the incast of priority 0, expected 0", port_index, data));
+
+      // priority 3 up to its first headroom admission, beside more of the incast
+      count = 0;
+      while (first_headroom_cycle[lossless] < 0 && count < 40) begin
+        push(PIPE, 0, PORT, 3, 1500);
+        push(PIPE, 0, PORT, 0, 1500);
+        drain(8);
+        count++;
+      end
+      if (first_headroom_cycle[lossless] < 0)
+        bench_fail($sformatf("lossy incast: priority 3 never reached headroom (%0d drops)", pair_pools[lossless][0][3]));
+
+      // the packets in flight behind it
+      for (int i = 0; i < 7; i++) begin
+        push(PIPE, 0, PORT, 3, 1500);
+        push(PIPE, 0, PORT, 0, 1500);
+      end
+      expect_port_vector(port_index, 8'hFE, bound, "lossy incast: pause of every lossless priority by the headroom flag");
+      drain();
+      if (pair_pools[lossless][0][3] != 0)
+        bench_fail($sformatf("lossy incast: priority 3 lost %0d packets in flight, its headroom was taken", pair_pools[lossless][0][3]));
+      if (pair_pools[lossless][0][2] != 8)
+        bench_fail($sformatf("lossy incast: priority 3 has %0d packets in headroom, expected 8", pair_pools[lossless][0][2]));
+      if (pair_pools[lossy][0][2] != 0 || xoff_seen[lossy])
+        bench_fail($sformatf("lossy incast: priority 0 took headroom %0d times, paused %0d", pair_pools[lossy][0][2], xoff_seen[lossy]));
+      if (last_xoff[port_index] != 8'hFE)
+        bench_fail($sformatf("lossy incast: port %0d last sent %b, expected 11111110", port_index, last_xoff[port_index]));
+      axi_read(usage_address(port_index), data, resp);
+      if (data != 8 * 1500)
+        bench_fail($sformatf("lossy incast: port %0d holds %0d headroom bytes, expected the 12000 of priority 3", port_index, data));
+
+      empty_pairs();
+      expect_port_vector(port_index, 8'h00, bound, "lossy incast: resume once the port is empty");
+      if (xoff_seen[lossy])
+        bench_fail("lossy incast: priority 0 was paused");
+    endtask
+
+    // test: PFC_ENABLE written under traffic, with each byte strobe and after each reset
+
+    // With no shared pool every enqueue of a byte or more is refused by the shared check, so the watched pair
+    // (pipeline 2, port 9, priority 4) takes headroom while its bit is set and is dropped while it is clear.
+    // Stage P sees the bit two clocks after stage A, and the pair is never locked for more than a clock, so
+    // each change of the bit moves the pair's pause frame exactly six clocks after the write lands.
+    task test_pfc_write();
+      localparam int PIPE = 2;
+      localparam int PORT = 9;
+      localparam int PRIO = 4;
+      localparam bit [7:0] CLEARED = 8'hFF & ~(8'h01 << PRIO);
+      int port_index;
+      int pair;
+      int commits;
+      int bound;
+      int releases;
+      int lossy;
+      int lossless;
+      bit [7:0] value;
+      longint unsigned landed;
+      bit [31:0] data;
+      bit [1:0] resp;
+      port_index = PIPE * 16 + PORT;
+      pair = pair_of(PIPE, PORT, PRIO);
+      bound = 5 * 16 + 20;
+      set_pools(0, 0, 100000, 100000, 100000, 100000);
+      set_profile(0, 7, 0, 0);
+      set_profile(1, 7, 3000, 1000);
+      for (int i = 0; i < 24; i++)
+        random_profile_index();
+      write_register(index_address(pair), 0);
+      set_headroom_range(0, 63, 5000, 20000);
+      write_register(headroom_address(port_index), 20'hF_FFFF);
+      set_lock(0, 0);
+      write_register(QUANTA, 16'h0C0C);
+      write_register(CONTROL, 1);
+      watch_pair = pair;
+      clear_flow_control_marks();
+
+      // the bit cleared and set again with one update of the pair every 1 to 4 clocks around the write
+      for (int p = 0; p < 4; p++)
+        if (p != PIPE)
+          generator_set(p, 600, 45, 16'hFFFF, 8'hFF, 64, 4000);
+      for (int round = 0; round < 8; round++) begin
+        value = round % 2 == 0 ? CLEARED : 8'hFF;
+        commits = pfc_commits;
+        watch_pools = 1;
+        for (int i = 0; i < 64; i++) begin
+          push(PIPE, 0, PORT, PRIO, 64 + i);
+          push_idle(PIPE, round / 2);
+        end
+        wait_cycles(10);
+        write_register(PFC_ENABLE, value);
+        wait_queues();
+        wait_cycles(12);
+        watch_pools = 0;
+        landed = pfc_commit_cycle;
+        if (pfc_commits != commits + 1)
+          bench_fail($sformatf("pfc write: %0d writes of PFC_ENABLE landed, expected one", pfc_commits - commits));
+        if (frame_change_cycle[pair] != landed + 6 || last_xoff[port_index][PRIO] != value[PRIO])
+          bench_fail($sformatf("pfc write: pair %0d last changed in cycle %0d to %s, expected %s in cycle %0d", pair,
+                               frame_change_cycle[pair], frame_name(last_xoff[port_index][PRIO]),
+                               frame_name(value[PRIO]), landed + 6));
+      end
+      if (watch_stages != 4'b1111)
+        bench_fail($sformatf("pfc write: the writes met updates of the pair only in stages %b (P W A L)", watch_stages));
+      if (watch_admits != 8 * 64)
+        bench_fail($sformatf("pfc write: %0d admits of the pair checked, expected %0d", watch_admits, 8 * 64));
+
+      // A paused and locked pair: the resume waits for the end of the lock, and so does the pause when the bit
+      // is set again during the next lock. The port holds the pair's headroom bytes throughout.
+      empty_pairs();
+      set_lock(3, 15);
+      expect_port_vector(port_index, 8'h00, bound, "pfc write: resume once empty");
+      for (int i = 0; i < 3; i++)
+        push(PIPE, 0, PORT, PRIO, 1500);
+      expect_pause_bit(pair, 1, 30, "pfc write: pause before the lock");
+      write_register(PFC_ENABLE, CLEARED);
+      landed = pfc_commit_cycle;
+      if (!pfc_commit_locked)
+        bench_fail("pfc write: the bit was cleared after the lock had ended");
+      expect_pause_bit(pair, 0, bound, "pfc write: resume at the end of the lock");
+      if (frame_change_cycle[pair] <= landed + 6)
+        bench_fail($sformatf("pfc write: locked pair %0d resumed in cycle %0d, before its lock ended", pair, frame_change_cycle[pair]));
+      write_register(PFC_ENABLE, 8'hFF);
+      landed = pfc_commit_cycle;
+      if (!pfc_commit_locked)
+        bench_fail("pfc write: the bit was set after the lock had ended");
+      expect_pause_bit(pair, 1, bound, "pfc write: pause at the end of the lock");
+      if (frame_change_cycle[pair] <= landed + 6)
+        bench_fail($sformatf("pfc write: locked pair %0d paused again in cycle %0d, before its lock ended", pair, frame_change_cycle[pair]));
+
+      // releases of a pair with headroom bytes and its bit clear take those bytes as before
+      write_register(PFC_ENABLE, CLEARED);
+      expect_pause_bit(pair, 0, bound, "pfc write: resume before the releases");
+      clear_flow_control_marks();
+      releases = 0;
+      while (pair_usage(pair) > 0) begin
+        push(PIPE, 1, PORT, PRIO, pair_usage(pair) > 1000 ? 1000 : int'(pair_usage(pair)));
+        drain(8);
+        releases++;
+      end
+      if (releases != 5 || pair_pools[pair][1][2] != releases || pair_refusals[pair][1] != 0)
+        bench_fail($sformatf("pfc write: %0d releases of pair %0d, %0d from headroom and %0d refused, expected 5 from headroom",
+                             releases, pair, pair_pools[pair][1][2], pair_refusals[pair][1]));
+      read_counter(pair);
+      axi_read(usage_address(port_index), data, resp);
+      if (data != 0)
+        bench_fail($sformatf("pfc write: port %0d holds %0d headroom bytes after the releases", port_index, data));
+      expect_port_vector(port_index, 8'h00, bound, "pfc write: resume of the port once its headroom is empty");
+      if (xoff_seen[pair])
+        bench_fail($sformatf("pfc write: pair %0d was paused while its bit was clear", pair));
+
+      // only byte strobe 0 writes the register, and bits 31:8 read as zero
+      axi_write(PFC_ENABLE, 32'hFFFF_FF5A, 4'hF);
+      expect_register(PFC_ENABLE, 32'h5A, "pfc write: all strobes");
+      axi_write(PFC_ENABLE, 32'h0000_00A5, 4'b1110);
+      expect_register(PFC_ENABLE, 32'h5A, "pfc write: strobe 0 off");
+      axi_write(PFC_ENABLE, 32'h1234_56C3, 4'b0001);
+      expect_register(PFC_ENABLE, 32'hC3, "pfc write: strobe 0 alone");
+
+      // A read, then a write, in the first AXI cycle after rst_n alone, which keeps the register. Enqueues of
+      // a lossy and a lossless priority follow the reset in its first clock.
+      lossy = pair_of(PIPE, 13, 7);
+      lossless = pair_of(PIPE, 13, 6);
+      write_register(index_address(lossy), 0);
+      write_register(index_address(lossless), 0);
+      write_register(PFC_ENABLE, 8'h7F);
+      for (int p = 0; p < 4; p++)
+        if (p != PIPE)
+          generator_set(p, 600, 45, 16'hFFFF, 8'hFF, 64, 4000);
+      for (int round = 0; round < 2; round++) begin
+        clear_flow_control_marks();
+        next_axi_cycle();
+        bus.rst_n = 0;
+        wait_cycles(2);
+        bus.rst_n = 1;
+        push(PIPE, 0, 13, 7, 1500);
+        push(PIPE, 0, 13, 6, 1500);
+        if (round == 0) begin
+          expect_register(PFC_ENABLE, 32'h7F, "pfc write: read right after rst_n");
+        end else begin
+          write_register(PFC_ENABLE, 8'h3F);
+          expect_register(PFC_ENABLE, 32'h3F, "pfc write: write right after rst_n");
+        end
+        drain();
+        if (pair_pools[lossy][0][3] != 1 || pair_pools[lossless][0][2] != 1)
+          bench_fail($sformatf("pfc write: after rst_n priority 7 had %0d drops and priority 6 %0d headroom admissions, expected 1 and 1",
+                               pair_pools[lossy][0][3], pair_pools[lossless][0][2]));
+        empty_pairs();
+        write_register(PFC_ENABLE, 8'h7F);
+        for (int p = 0; p < 4; p++)
+          if (p != PIPE)
+            generator_set(p, 600, 45, 16'hFFFF, 8'hFF, 64, 4000);
+      end
+
+      // a read, then a write, presented under axi_rst_n alone and taken in the first AXI cycle after it
+      for (int round = 0; round < 2; round++) begin
+        write_register(PFC_ENABLE, 8'h55);
+        next_axi_cycle();
+        bus.axi_rst_n = 0;
+        next_axi_cycle();
+        jobs_done = 0;
+        fork
+          begin
+            if (round == 0)
+              expect_register(PFC_ENABLE, 32'hFF, "pfc write: read right after axi_rst_n");
+            else
+              write_register(PFC_ENABLE, 8'h66);
+            jobs_done++;
+          end
+        join_none
+        next_axi_cycle();
+        bus.axi_rst_n = 1;
+        while (jobs_done < 1)
+          next_cycle();
+        if (round == 1)
+          expect_register(PFC_ENABLE, 32'h66, "pfc write: write right after axi_rst_n");
+      end
+
+      // a working configuration again, under the last value written
+      set_pools(200000, 30000, 50000, 50000, 50000, 50000);
+      set_profile(0, 6, 1000, 5000);
+      set_headroom_range(0, 63, 10000, 20000);
+      set_lock(1, 5);
+      write_register(CONTROL, 1);
+      for (int p = 0; p < 4; p++)
+        generator_set(p, 900, 40, 16'hFFFF, 8'hFF, 64, 9600);
+      wait_cycles(200);
+      empty_pairs();
+      watch_pair = -1;
+    endtask
+
+    // test: lossy and lossless priorities mixed under incast on every pipeline
+
+    // Four ports of each pipeline take more than they release. Priorities 0 and 6 stay lossy throughout, and
+    // must never take headroom nor be paused. The bits of the others change between phases, so that headroom
+    // flags rise and fall, and changes wait for their locks, under several values of the register.
+    task test_pfc_mixed();
+      bit [7:0] phases [5] = '{8'h08, 8'h3E, 8'hA6, 8'h1C, 8'h9A};
+      bit done;
+      int pair;
+      int lossless_headroom [4];
+      int lossy_drops [4];
+      set_pools(150000, 20000, 30000, 30000, 30000, 30000);
+      set_profile(0, 6, 1000, 4000);
+      set_profile(1, 5, 0, 3000);
+      set_profile(2, 8, 2000, 12000);
+      for (int i = 0; i < 24; i++)
+        random_profile_index();
+      set_headroom_range(0, 63, 8000, 25000);
+      set_lock(2, 7);
+      write_register(QUANTA, 16'h3030);
+      write_register(REFRESH, 120);
+      write_register(PFC_ENABLE, phases[0]);
+      write_register(CONTROL, 1);
+      clear_flow_control_marks();
+      mixed_counting = 1;
+      for (int p = 0; p < 4; p++) begin
+        generator_set(p, 950, 40, 16'h1111 << p, 8'hFF, 500, 9600);
+        generator_edge[p] = 15;
+      end
+      for (int phase = 0; phase < 5; phase++) begin
+        if (phase > 0)
+          write_register(PFC_ENABLE, phases[phase]);
+        if (phase == 3)
+          set_lock(1, 3);
+        done = 0;
+        fork
+          begin
+            wait_cycles(500);
+            done = 1;
+          end
+          while (!done) begin
+            pair = random_below(RNG_TEST, 512);
+            case (random_below(RNG_TEST, 5))
+              0: read_register(usage_address(pair / 8));
+              1: read_register(PFC_ENABLE);
+              2: read_counter(pair);
+              3: read_register(pipe_shared_address(pair / 128));
+              default: read_register(ERRORS);
+            endcase
+            wait_cycles(random_range(RNG_TEST, 10, 40));
+          end
+        join
+      end
+      drain();
+      mixed_counting = 0;
+
+      for (int p = 0; p < 4; p++) begin
+        lossless_headroom[p] = 0;
+        lossy_drops[p] = 0;
+        for (int i = 0; i < 128; i++) begin
+          pair = p * 128 + i;
+          lossless_headroom[p] += pair_pools[pair][0][2];
+          if (i % 8 == 0 || i % 8 == 6) begin
+            lossy_drops[p] += pair_pools[pair][0][3];
+            if (pair_pools[pair][0][2] != 0 || xoff_seen[pair])
+              bench_fail($sformatf("pfc mixed: lossy pair %0d took headroom %0d times, paused %0d", pair,
+                                   pair_pools[pair][0][2], xoff_seen[pair]));
+          end
+        end
+        $display("pipeline %0d: %0d headroom admissions, %0d lossy drops, %0d headroom flags raised, %0d pair cycles held by a lock",
+                 p, lossless_headroom[p], lossy_drops[p], flag_rises[p], held_changes[p]);
+        if (lossless_headroom[p] == 0 || lossy_drops[p] == 0 || flag_rises[p] < 4 || held_changes[p] == 0)
+          bench_fail($sformatf("pfc mixed: pipeline %0d saw too few headroom admissions, lossy drops, raised flags or held changes", p));
+      end
+      empty_pairs();
+    endtask
+
     // Every pair takes a few bytes of shared usage and is then paused by an enqueue that the shared check
     // refuses, with no headroom. No later update reaches the pairs, so every port must still send all eight
     // priorities paused after several lock periods.
@@ -2469,7 +2937,7 @@ module hrm_tb;
       empty_pairs();
     endtask
 
-    // start, reset, run the chosen test and finish
+    // start, reset and run one test
 
     task run();
       finished = 0;
@@ -2483,12 +2951,6 @@ module hrm_tb;
       failure_limit = 1;
       if ($value$plusargs("failures=%d", failure_limit)) begin
       end
-      test_name = "random";
-      if ($value$plusargs("test=%s", test_name)) begin
-      end
-      seed = 1;
-      if ($value$plusargs("seed=%d", seed)) begin
-      end
       for (int i = 0; i < 7; i++)
         rng[i] = 64'h9E37_79B9_7F4A_7C15 * longint'(seed * 8 + i + 1) ^ 64'h2545_F491_4F6C_DD1D;
       axi_slot_time = -1.0;
@@ -2542,6 +3004,23 @@ module hrm_tb;
       refresh_frames = 0;
       last_reset_cycle = 0;
       issue_enabled_cycle = 0;
+      watch_pair = -1;
+      watch_pools = 0;
+      watch_admits = 0;
+      watch_stages = 0;
+      pfc_commits = 0;
+      pfc_commit_cycle = 0;
+      pfc_commit_locked = 0;
+      mixed_counting = 0;
+      for (int p = 0; p < 4; p++) begin
+        flag_rises[p] = 0;
+        held_changes[p] = 0;
+      end
+      for (int i = 0; i < 64; i++)
+        busy_before[i] = 0;
+      for (int i = 0; i < 16; i++)
+        pfc_history[i] = 8'hFF;
+      clear_flow_control_marks();
       for (int i = 0; i < 4; i++) begin
         pool_count[i] = 0;
         generator_on[i] = 0;
@@ -2607,6 +3086,9 @@ module hrm_tb;
         "random": test_random();
         "full_range": test_full_range();
         "headroom_port": test_headroom_port();
+        "lossy_incast": test_lossy_incast();
+        "pfc_write": test_pfc_write();
+        "pfc_mixed": test_pfc_mixed();
         default: bench_fail($sformatf("unknown test %s", test_name));
       endcase
       drain(20);
@@ -2621,10 +3103,6 @@ module hrm_tb;
         $display("FIGURE admit_latency_cycles %0d", latency_max);
       $display("FIGURE cycles %0d", cycle);
       finished = 1;
-      if (failures > 0)
-        $fatal(1, "bench failed");
-      $display("BENCH PASS");
-      $finish;
     endtask
 
   endclass
@@ -2651,25 +3129,115 @@ module hrm_tb;
     if (tb != null)
       tb.monitor();
 
-  // The clock gates' test enable is pulsed under both resets, where every gate is open anyway,
-  // so that it toggles once. It is driven here and not by the bench class, because toggle
+  // The clock gates' test enable is pulsed under both resets of each part, where every gate is open
+  // anyway, so that it toggles once. It is driven here and not by the bench class, because toggle
   // coverage in Verilator does not see changes made by class code.
-  initial begin
-    bus.scan_en = 1'b0;
+  task automatic pulse_test_enable();
     @(posedge bus.clk);
     #(period_ns / 8.0);
     bus.scan_en = 1'b1;
     repeat (2) @(posedge bus.clk);
     #(period_ns / 8.0);
     bus.scan_en = 1'b0;
-  end
+  endtask
+
+  task automatic copy_at_start();
+    #(period_ns / 16.0);
+    copy_inputs();
+  endtask
+
+  function automatic bit split_list(string text, output string items [$]);
+    int first;
+    first = 0;
+    items.delete();
+    for (int i = 0; i <= text.len(); i++)
+      if (i == text.len() || text[i] == ",") begin
+        if (i == first)
+          return 0;
+        items.push_back(text.substr(first, i - 1));
+        first = i + 1;
+      end
+    return 1;
+  endfunction
+
+  function automatic bit is_number(string text);
+    for (int i = 0; i < text.len(); i++)
+      if (text[i] < "0" || text[i] > "9")
+        return 0;
+    return text.len() > 0 && text.len() < 10;
+  endfunction
 
+  // parts of a run
+  // +test and +seed each take one value or a comma-separated list, and the run performs every test
+  // with every seed, tests in the order given and the seeds in turn within each test, for example
+  // +test=core_reset,axi_reset or +test=random +seed=1,2,3. Every part has a bench and a model of its
+  // own and starts from both resets at the clock phase of time zero, so it runs exactly as it does
+  // alone. The run fails if any part fails.
   initial begin
-    tb = new(bus);
-    fork
-      tb.drive_updates();
+    string test_list;
+    string seed_list;
+    string tests [$];
+    string seeds [$];
+    int parts;
+    int failed_parts;
+    longint unsigned cycles;
+    string test;
+    string seed;
+    test_list = "random";
+    if ($value$plusargs("test=%s", test_list)) begin
+    end
+    seed_list = "1";
+    if ($value$plusargs("seed=%s", seed_list)) begin
+    end
+    if (!split_list(test_list, tests))
+      $fatal(1, "BENCH FAIL +test=%s is not a list of tests", test_list);
+    if (!split_list(seed_list, seeds))
+      $fatal(1, "BENCH FAIL +seed=%s is not a list of seeds", seed_list);
+    foreach (seeds[i])
+      if (!is_number(seeds[i]))
+        $fatal(1, "BENCH FAIL seed %s of +seed=%s is not a number", seeds[i], seed_list);
+    parts = tests.size() * seeds.size();
+    failed_parts = 0;
+    cycles = 0;
+    bus.scan_en = 1'b0;
+
+    // one loop over the parts, since Verilator 5.046 loses a count kept across nested foreach loops
+    for (int part = 0; part < parts; part++) begin
+      test = tests[part / seeds.size()];
+      seed = seeds[part % seeds.size()];
+
+      // the phase of time zero: clk and axi_clk low, the monitor done, both rising edges next
+      if (part > 0) begin
+        do
+          @(negedge bus.clk);
+        while (bus.axi_clk !== 1'b0);
+        #(period_ns / 16.0);
+      end
+      if (parts > 1)
+        $display("PART %0d of %0d: test=%s seed=%s", part + 1, parts, test, seed);
+      tb = new(bus, test, seed.atoi());
+      fork
+        tb.drive_updates();
+        pulse_test_enable();
+      join_none
+      // the copy process takes the first part's start values by itself
+      if (part > 0)
+        fork
+          copy_at_start();
+        join_none
       tb.run();
-    join
+      if (tb.failures > 0)
+        failed_parts++;
+      cycles += tb.cycle;
+    end
+
+    // a merged run's own figure is its whole length, printed last, since the last value of a name counts
+    if (parts > 1)
+      $display("FIGURE cycles %0d", cycles);
+    if (failed_parts > 0)
+      $fatal(1, "bench failed");
+    $display("BENCH PASS");
+    $finish;
   end
 
 endmodule
diff --git a/tb/run_bench.sh b/tb/run_bench.sh
index 0d86cb0..83f1d8a 100755
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -49,8 +49,9 @@ fi
 
 # testbench on the RTL, or on a copy of it changed by a sed script
 if [ $# -eq 0 ]; then
-    set -- "+test=workload" "+test=incast" "+test=pools" "+test=pause_lock" "+test=axi" "+test=core_reset" \
-        "+test=axi_reset" "+test=full_range" "+test=headroom_port" "+test=random +seed=1" "+test=random +seed=2" "+test=random +seed=3"
+    set -- "+test=workload" "+test=incast" "+test=pools" "+test=pause_lock" "+test=axi" "+test=core_reset,axi_reset" \
+        "+test=full_range" "+test=headroom_port" "+test=random +seed=1,2,3" "+test=lossy_incast" "+test=pfc_write" \
+        "+test=pfc_mixed"
 fi
 rtl=rtl
 obj=$build/obj
diff --git a/tests/cases/model_cases.txt b/tests/cases/model_cases.txt
index 1cea6fb..c74ce95 100644
--- a/tests/cases/model_cases.txt
+++ b/tests/cases/model_cases.txt
@@ -157,3 +157,121 @@ admit 0 1 1
 at 19
 word 0 0 10000 0
 word 128 0 0 0
+
+# a lossy priority is dropped where it would take headroom and never paused, a lossless one on its port is
+start
+write 0010 186a0
+write 0040 f4240
+write 1008 c350
+write 0018 10
+write 0030 fe
+write 0000 1
+at 5
+update 0 0 2 0 500
+at 6
+update 0 0 2 0 1000
+at 7
+update 0 0 2 3 1000
+at 12
+admit 0 1 1
+nopause 0
+at 13
+admit 0 0 3
+nopause 0
+at 14
+admit 0 1 2
+pause 0 2 fe 0010
+at 15
+nopause 0
+word 16 0 500 0
+word 19 0 0 1000
+at 16
+write 0030 f6
+at 21
+nopause 0
+at 22
+pause 0 2 f6 0010
+at 24
+update 0 1 2 3 1000
+at 30
+nopause 0
+at 31
+admit 0 1 2
+pause 0 2 00 0010
+at 33
+write 0030 ff
+at 38
+nopause 0
+at 39
+pause 0 2 01 0010
+word 16 0 500 0
+word 19 0 0 0
+
+# stage A sees a write in the next clock and stage P two clocks after stage A
+start
+write 0010 186a0
+write 0040 f4240
+write 0044 f4240
+write 1010 c350
+write 1050 c350
+write 0018 10
+write 0000 1
+at 8
+update 0 0 4 5 1000
+at 9
+update 1 0 4 5 1000
+at 10
+write 0030 df
+at 15
+admit 0 1 2
+pause 0 4 ff 0010
+at 16
+admit 1 0 3
+pause 0 4 df 0010
+nopause 1
+at 17
+nopause 0
+nopause 1
+at 20
+write 0030 ff
+at 25
+nopause 0
+at 26
+pause 0 4 ff 0010
+at 28
+update 0 1 4 5 1000
+at 34
+nopause 0
+at 35
+admit 0 1 2
+pause 0 4 00 0010
+at 36
+word 37 0 0 0
+word 165 0 0 0
+
+# the bit of a locked pair cleared and set again, each change held until the lock of two ticks ends
+start
+write 0010 186a0
+write 0040 f4240
+write 0020 2
+write 0024 3
+write 0018 10
+write 0000 1
+at 5
+update 0 0 6 2 781
+at 10
+write 0030 fb
+at 12
+admit 0 1 1
+pause 0 6 04 0010
+at 23
+nopause 0
+at 24
+pause 0 6 00 0010
+at 26
+write 0030 ff
+at 35
+nopause 0
+at 36
+pause 0 6 04 0010
+word 50 0 781 0
diff --git a/tests/cases/model_cases_bad.txt b/tests/cases/model_cases_bad.txt
index 2a79270..0e07c56 100644
--- a/tests/cases/model_cases_bad.txt
+++ b/tests/cases/model_cases_bad.txt
@@ -155,3 +155,121 @@ admit 0 1 1
 at 19
 word 0 0 10000 0
 word 128 0 0 0
+
+# a lossy priority is dropped where it would take headroom and never paused, a lossless one on its port is
+start
+write 0010 186a0
+write 0040 f4240
+write 1008 c350
+write 0018 10
+write 0030 fe
+write 0000 1
+at 5
+update 0 0 2 0 500
+at 6
+update 0 0 2 0 1000
+at 7
+update 0 0 2 3 1000
+at 12
+admit 0 1 1
+nopause 0
+at 13
+admit 0 0 3
+nopause 0
+at 14
+admit 0 1 2
+pause 0 2 fe 0010
+at 15
+nopause 0
+word 16 0 500 0
+word 19 0 0 1000
+at 16
+write 0030 f6
+at 21
+nopause 0
+at 22
+pause 0 2 f6 0010
+at 24
+update 0 1 2 3 1000
+at 30
+nopause 0
+at 31
+admit 0 1 2
+pause 0 2 00 0010
+at 33
+write 0030 ff
+at 38
+nopause 0
+at 39
+pause 0 2 01 0010
+word 16 0 500 0
+word 19 0 0 0
+
+# stage A sees a write in the next clock and stage P two clocks after stage A
+start
+write 0010 186a0
+write 0040 f4240
+write 0044 f4240
+write 1010 c350
+write 1050 c350
+write 0018 10
+write 0000 1
+at 8
+update 0 0 4 5 1000
+at 9
+update 1 0 4 5 1000
+at 10
+write 0030 df
+at 15
+admit 0 1 2
+pause 0 4 ff 0010
+at 16
+admit 1 0 3
+pause 0 4 df 0010
+nopause 1
+at 17
+nopause 0
+nopause 1
+at 20
+write 0030 ff
+at 25
+nopause 0
+at 26
+pause 0 4 ff 0010
+at 28
+update 0 1 4 5 1000
+at 34
+nopause 0
+at 35
+admit 0 1 2
+pause 0 4 00 0010
+at 36
+word 37 0 0 0
+word 165 0 0 0
+
+# the bit of a locked pair cleared and set again, each change held until the lock of two ticks ends
+start
+write 0010 186a0
+write 0040 f4240
+write 0020 2
+write 0024 3
+write 0018 10
+write 0000 1
+at 5
+update 0 0 6 2 781
+at 10
+write 0030 fb
+at 12
+admit 0 1 1
+pause 0 6 04 0010
+at 23
+nopause 0
+at 24
+pause 0 6 00 0010
+at 26
+write 0030 ff
+at 35
+nopause 0
+at 36
+pause 0 6 04 0010
+word 50 0 781 0
