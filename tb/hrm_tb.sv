`timescale 1ns/1ps

module hrm_tb;
  import hrm_model_pkg::*;

  hrm_tb_bus bus ();
  real period_ns;

  // design inputs
  // The design sees the inputs through copies made by module code late in each clock, because the
  // simulator does not evaluate a netlist's gates again after class code writes an input.
  hrm_tb_bus pin ();

  function automatic void copy_inputs();
    pin.upd_valid = bus.upd_valid;
    pin.upd_release = bus.upd_release;
    pin.upd_port = bus.upd_port;
    pin.upd_prio = bus.upd_prio;
    pin.upd_bytes = bus.upd_bytes;
    pin.s_axi_awvalid = bus.s_axi_awvalid;
    pin.s_axi_awaddr = bus.s_axi_awaddr;
    pin.s_axi_wvalid = bus.s_axi_wvalid;
    pin.s_axi_wdata = bus.s_axi_wdata;
    pin.s_axi_wstrb = bus.s_axi_wstrb;
    pin.s_axi_bready = bus.s_axi_bready;
    pin.s_axi_arvalid = bus.s_axi_arvalid;
    pin.s_axi_araddr = bus.s_axi_araddr;
    pin.s_axi_rready = bus.s_axi_rready;
    pin.rst_n = bus.rst_n;
    pin.axi_rst_n = bus.axi_rst_n;
    pin.scan_in = bus.scan_in;
  endfunction

  initial begin
    #(period_ns / 16.0);
    forever begin
      copy_inputs();
      @(posedge bus.clk);
      #(period_ns * 7.0 / 16.0);
    end
  end

  hrm dut (
    .upd0_valid(pin.upd_valid[0]),
    .upd0_release(pin.upd_release[0]),
    .upd0_port(pin.upd_port[0]),
    .upd0_prio(pin.upd_prio[0]),
    .upd0_bytes(pin.upd_bytes[0]),
    .upd1_valid(pin.upd_valid[1]),
    .upd1_release(pin.upd_release[1]),
    .upd1_port(pin.upd_port[1]),
    .upd1_prio(pin.upd_prio[1]),
    .upd1_bytes(pin.upd_bytes[1]),
    .upd2_valid(pin.upd_valid[2]),
    .upd2_release(pin.upd_release[2]),
    .upd2_port(pin.upd_port[2]),
    .upd2_prio(pin.upd_prio[2]),
    .upd2_bytes(pin.upd_bytes[2]),
    .upd3_valid(pin.upd_valid[3]),
    .upd3_release(pin.upd_release[3]),
    .upd3_port(pin.upd_port[3]),
    .upd3_prio(pin.upd_prio[3]),
    .upd3_bytes(pin.upd_bytes[3]),
    .adm0_valid(bus.adm_valid[0]),
    .adm0_admit(bus.adm_admit[0]),
    .adm0_pool(bus.adm_pool[0]),
    .pause0_valid(bus.pause_valid[0]),
    .pause0_port(bus.pause_port[0]),
    .pause0_xoff(bus.pause_xoff[0]),
    .pause0_quanta(bus.pause_quanta[0]),
    .adm1_valid(bus.adm_valid[1]),
    .adm1_admit(bus.adm_admit[1]),
    .adm1_pool(bus.adm_pool[1]),
    .pause1_valid(bus.pause_valid[1]),
    .pause1_port(bus.pause_port[1]),
    .pause1_xoff(bus.pause_xoff[1]),
    .pause1_quanta(bus.pause_quanta[1]),
    .adm2_valid(bus.adm_valid[2]),
    .adm2_admit(bus.adm_admit[2]),
    .adm2_pool(bus.adm_pool[2]),
    .pause2_valid(bus.pause_valid[2]),
    .pause2_port(bus.pause_port[2]),
    .pause2_xoff(bus.pause_xoff[2]),
    .pause2_quanta(bus.pause_quanta[2]),
    .adm3_valid(bus.adm_valid[3]),
    .adm3_admit(bus.adm_admit[3]),
    .adm3_pool(bus.adm_pool[3]),
    .pause3_valid(bus.pause_valid[3]),
    .pause3_port(bus.pause_port[3]),
    .pause3_xoff(bus.pause_xoff[3]),
    .pause3_quanta(bus.pause_quanta[3]),
    .s_axi_awvalid(pin.s_axi_awvalid),
    .s_axi_awready(bus.s_axi_awready),
    .s_axi_awaddr(pin.s_axi_awaddr),
    .s_axi_wvalid(pin.s_axi_wvalid),
    .s_axi_wready(bus.s_axi_wready),
    .s_axi_wdata(pin.s_axi_wdata),
    .s_axi_wstrb(pin.s_axi_wstrb),
    .s_axi_bvalid(bus.s_axi_bvalid),
    .s_axi_bready(pin.s_axi_bready),
    .s_axi_bresp(bus.s_axi_bresp),
    .s_axi_arvalid(pin.s_axi_arvalid),
    .s_axi_arready(bus.s_axi_arready),
    .s_axi_araddr(pin.s_axi_araddr),
    .s_axi_rvalid(bus.s_axi_rvalid),
    .s_axi_rready(pin.s_axi_rready),
    .s_axi_rdata(bus.s_axi_rdata),
    .s_axi_rresp(bus.s_axi_rresp),
    .clk(bus.clk),
    .rst_n(pin.rst_n),
    .axi_clk(bus.axi_clk),
    .axi_rst_n(pin.axi_rst_n),
    .scan_en(bus.scan_en),
    .scan_in(pin.scan_in),
    .scan_out(bus.scan_out)
  );

  class bench;

    localparam bit [15:0] CONTROL = 16'h0000;
    localparam bit [15:0] STATUS = 16'h0004;
    localparam bit [15:0] ERRORS = 16'h0008;
    localparam bit [15:0] SHARED_SIZE = 16'h0010;
    localparam bit [15:0] RESERVE_SIZE = 16'h0014;
    localparam bit [15:0] QUANTA = 16'h0018;
    localparam bit [15:0] REFRESH = 16'h001C;
    localparam bit [15:0] LOCK_TICKS = 16'h0020;
    localparam bit [15:0] LOCK_PERIOD = 16'h0024;
    localparam bit [15:0] TOTAL_SHARED = 16'h3120;
    localparam bit [15:0] TOTAL_BORROW = 16'h3124;

    localparam int RESERVE_OVERDRAW = 12 * 16383;
    localparam int MAX_CYCLES = 40000;

    // random streams: one per pipeline, the two AXI channels and the test
    localparam int RNG_WRITE = 4;
    localparam int RNG_READ = 5;
    localparam int RNG_TEST = 6;

    function bit [15:0] pool_address(int pipe);
      return 16'h0040 + 16'(4 * pipe);
    endfunction

    function bit [15:0] factor_address(int profile);
      return 16'h0100 + 16'(16 * profile);
    endfunction

    function bit [15:0] guarantee_address(int profile);
      return 16'h0104 + 16'(16 * profile);
    endfunction

    function bit [15:0] xon_address(int profile);
      return 16'h0108 + 16'(16 * profile);
    endfunction

    function bit [15:0] index_address(int pair);
      return 16'h0800 + 16'(4 * pair);
    endfunction

    function bit [15:0] headroom_address(int port_index);
      return 16'h1000 + 16'(4 * port_index);
    endfunction

    function bit [15:0] counter_address(int pair);
      return 16'h2000 + 16'(8 * pair);
    endfunction

    function bit [15:0] usage_address(int port_index);
      return 16'h3000 + 16'(4 * port_index);
    endfunction

    function bit [15:0] pipe_shared_address(int pipe);
      return 16'h3100 + 16'(4 * pipe);
    endfunction

    function bit [15:0] pipe_borrow_address(int pipe);
      return 16'h3110 + 16'(4 * pipe);
    endfunction

    virtual hrm_tb_bus bus;
    real period_ns;
    hrm_model model;

    // run state
    string test_name;
    int seed;
    longint unsigned cycle;
    bit checking;
    bit trace;
    int failures;
    int failure_limit;
    bit finished;
    longint unsigned rng [7];

    // update generators
    update_t update_queue [4][$];
    bit generator_on [4];
    int generator_load [4];
    int generator_release [4];
    bit [15:0] generator_ports [4];
    bit [7:0] generator_prios [4];
    int generator_min [4];
    int generator_max [4];
    int generator_special [4];
    int generator_edge [4];
    int generator_underflow [4];

    // AXI master and monitor state
    realtime axi_slot_time;
    int aw_count;
    int b_count;
    int ar_count;
    int r_count;
    int axi_reset_count;
    bit [1:0] last_bresp;
    bit [31:0] last_rdata;
    bit [1:0] last_rresp;
    bit write_busy;
    bit write_abandoned;
    bit commit_pending;
    bit commit_at_edge;
    bit [15:0] commit_address;
    bit [31:0] commit_data;
    bit [3:0] commit_strobe;
    bit bvalid_expected;
    bit [1:0] bresp_expected;
    bit read_window;
    bit read_accepted;
    bit read_data_seen;
    bit read_abandoned;
    bit [15:0] read_address;
    bit [31:0] read_data_held;
    bit [1:0] read_resp_held;
    bit read_reset_seen;
    bit require_slverr;
    bit status_window;
    bit [31:0] status_candidates [$];
    bit [31:0] read_candidates [$];
    bit [63:0] counter_candidates [$];
    bit [63:0] snapshot_candidates [$];
    bit snapshot_known;
    int counter_reads_ok;
    int counter_reads_error;

    // AXI outputs of the last cycle, and what they hold while their valid is low
    bit [40:0] axi_outputs_before;
    bit axi_outputs_seen;
    bit axi_edge_before;
    bit [1:0] bresp_idle;
    bit [31:0] rdata_idle;
    bit [1:0] rresp_idle;
    bit awready_before;
    bit arready_before;
    bit rvalid_before;
    bit rready_before;

    // observation of the outputs
    update_t in_flight [4][$];
    longint unsigned in_flight_cycle [4][$];
    int latency_min;
    int latency_max;
    longint unsigned admits_counted;
    bit counting_admits;
    int pool_count [4];
    int drop_count;
    int underflow_count;
    int frame_count;
    int refresh_frames;
    bit [7:0] last_xoff [64];
    longint unsigned frame_change_cycle [512];
    longint signed first_headroom_cycle [512];
    longint signed last_frame_cycle [64];
    longint unsigned last_reset_cycle;
    longint unsigned issue_enabled_cycle;

    bit [15:0] small_registers [11] = '{CONTROL, SHARED_SIZE, RESERVE_SIZE, QUANTA, REFRESH, LOCK_TICKS, LOCK_PERIOD,
                                        16'h0040, 16'h0044, 16'h0048, 16'h004C};

    function new(virtual hrm_tb_bus bus);
      this.bus = bus;
      period_ns = 1.176;
      if ($value$plusargs("period_ns=%f", period_ns)) begin
      end
    endfunction


    // random numbers, xorshift per stream
    function longint unsigned next_random(int stream);
      longint unsigned x;
      x = rng[stream];
      x ^= x << 13;
      x ^= x >> 7;
      x ^= x << 17;
      rng[stream] = x;
      return x;
    endfunction

    function int unsigned random_below(int stream, int unsigned limit);
      if (limit == 0)
        return 0;
      return int'(next_random(stream) % limit);
    endfunction

    function int random_range(int stream, int low, int high);
      return low + int'(random_below(stream, high - low + 1));
    endfunction

    function void bench_fail(string reason);
      $display("BENCH FAIL %s (cycle %0d, test %s)", reason, cycle, test_name);
      failures++;
      if (failures >= failure_limit) begin
        finished = 1;
        $fatal(1, "bench failed");
      end
    endfunction

    // time slots after the rising edge: test control at 1/8 of the period, updates at 1/4,
    // the AXI master at 3/8 and the monitor at the falling edge
    task next_cycle();
      @(posedge bus.clk);
      #(period_ns / 8.0);
    endtask

    task wait_cycles(int count);
      repeat (count) next_cycle();
    endtask

    task next_axi_cycle();
      @(posedge bus.axi_clk);
      #(period_ns / 8.0);
    endtask

    task axi_wait();
      @(posedge bus.axi_clk);
      #(period_ns * 3.0 / 8.0);
      axi_slot_time = $realtime;
    endtask

    // update drivers

    function bit [63:0] pair_word(int pair);
      return model.word[pair];
    endfunction

    function longint unsigned pair_usage(int pair);
      bit [63:0] counter_word;
      counter_word = model.word[pair];
      return longint'(word_min(counter_word)) + longint'(word_shared(counter_word)) + longint'(word_headroom(counter_word));
    endfunction

    function int clip_bytes(longint signed value);
      if (value < 0)
        return 0;
      if (value > 16383)
        return 16383;
      return int'(value);
    endfunction

    // free pool and limit as the core would see them now
    function longint unsigned limit_estimate(int pair);
      longint signed free_pool;
      int profile;
      free_pool = model.shared_size;
      for (int q = 0; q < 4; q++)
        free_pool -= model.pipe_shared[q];
      if (free_pool < 0)
        free_pool = 0;
      profile = model.profile_index[pair];
      return model.limit_of(free_pool[25:0], model.factor[profile]);
    endfunction

    // bytes that land on one of the admission boundaries of a pair
    function int edge_bytes(int stream, int pipe, int pair, bit is_release);
      bit [63:0] counter_word;
      longint signed m, s, h, g, limit, port_usage, room, pool, pipe_usage;
      int profile;
      counter_word = model.word[pair];
      m = word_min(counter_word);
      s = word_shared(counter_word);
      h = word_headroom(counter_word);
      if (is_release) begin
        case (random_below(stream, 6))
          0: return clip_bytes(h);
          1: return clip_bytes(h + 1);
          2: return clip_bytes(h + s);
          3: return clip_bytes(h + s + 1);
          4: return clip_bytes(h + s + m);
          default: return clip_bytes(h + s + m + 1);
        endcase
      end
      profile = model.profile_index[pair];
      g = model.guarantee[profile];
      limit = limit_estimate(pair);
      port_usage = model.headroom_usage[pair / 8];
      room = model.headroom_size[pair / 8];
      pool = model.pool_size[pipe];
      pipe_usage = model.pipe_shared[pipe];
      case (random_below(stream, 8))
        0: return clip_bytes(g - m);
        1: return clip_bytes(g - m + 1);
        2: return clip_bytes(limit - s);
        3: return clip_bytes(limit - s + 1);
        4: return clip_bytes(room - port_usage);
        5: return clip_bytes(room - port_usage + 1);
        6: return clip_bytes(pool - pipe_usage);
        default: return clip_bytes(pool - pipe_usage + 1);
      endcase
    endfunction

    function int special_bytes(int stream);
      case (random_below(stream, 8))
        0: return 0;
        1: return 1;
        2: return 64;
        3: return 1500;
        4: return 1500;
        5: return 9600;
        6: return 9600;
        default: return 16383;
      endcase
    endfunction

    function update_t random_update(int p);
      update_t update;
      int port;
      int prio;
      int pair;
      longint unsigned usage;
      int tries;
      update = '0;
      if (random_below(p, 1000) >= generator_load[p])
        return update;
      port = random_below(p, 16);
      tries = 0;
      while (!generator_ports[p][port] && tries < 32) begin
        port = random_below(p, 16);
        tries++;
      end
      while (!generator_ports[p][port])
        port = (port + 1) % 16;
      prio = random_below(p, 8);
      tries = 0;
      while (!generator_prios[p][prio] && tries < 32) begin
        prio = random_below(p, 8);
        tries++;
      end
      while (!generator_prios[p][prio])
        prio = (prio + 1) % 8;
      pair = pair_of(p, port, prio);
      usage = pair_usage(pair);
      update.valid = 1;
      update.port = 4'(port);
      update.prio = 3'(prio);
      update.is_release = usage > 0 && random_below(p, 100) < generator_release[p];
      if (random_below(p, 100) < generator_edge[p])
        update.bytes = 14'(edge_bytes(p, p, pair, update.is_release));
      else if (update.is_release && random_below(p, 1000) < generator_underflow[p])
        update.bytes = 14'(clip_bytes(longint'(usage) + 1 + random_below(p, 3000)));
      else if (update.is_release)
        update.bytes = 14'(clip_bytes(1 + random_below(p, usage > 16383 ? 16383 : int'(usage))));
      else if (random_below(p, 100) < generator_special[p])
        update.bytes = 14'(special_bytes(p));
      else
        update.bytes = 14'(random_range(p, generator_min[p], generator_max[p]));
      return update;
    endfunction

    task drive_updates();
      bus.upd_valid = 0;
      bus.upd_release = 0;
      bus.upd_port = 0;
      bus.upd_prio = 0;
      bus.upd_bytes = 0;
      forever begin
        @(posedge bus.clk);
        #(period_ns / 4.0);
        for (int p = 0; p < 4; p++) begin
          update_t update;
          update = '0;
          if (update_queue[p].size() > 0)
            update = update_queue[p].pop_front();
          else if (generator_on[p])
            update = random_update(p);
          bus.upd_valid[p] = update.valid;
          if (update.valid) begin
            bus.upd_release[p] = update.is_release;
            bus.upd_port[p] = update.port;
            bus.upd_prio[p] = update.prio;
            bus.upd_bytes[p] = update.bytes;
          end else begin
            // fields under a low valid are ignored, so drive noise there
            bus.upd_release[p] = next_random(p) & 1;
            bus.upd_port[p] = 4'(next_random(p));
            bus.upd_prio[p] = 3'(next_random(p));
            bus.upd_bytes[p] = 14'(next_random(p));
          end
        end
      end
    endtask

    function update_t make_update(bit is_release, int port, int prio, int bytes);
      update_t update;
      update.valid = 1;
      update.is_release = is_release;
      update.port = 4'(port);
      update.prio = 3'(prio);
      update.bytes = 14'(clip_bytes(bytes));
      return update;
    endfunction

    function void push(int pipe, bit is_release, int port, int prio, int bytes);
      update_queue[pipe].push_back(make_update(is_release, port, prio, bytes));
    endfunction

    function void push_idle(int pipe, int count);
      for (int i = 0; i < count; i++)
        update_queue[pipe].push_back('0);
    endfunction

    function void generators_off();
      for (int p = 0; p < 4; p++)
        generator_on[p] = 0;
    endfunction

    function void generator_set(int p, int load, int release_share, bit [15:0] ports, bit [7:0] prios,
                                          int min_bytes, int max_bytes);
      generator_on[p] = 1;
      generator_load[p] = load;
      generator_release[p] = release_share;
      generator_ports[p] = ports;
      generator_prios[p] = prios;
      generator_min[p] = min_bytes;
      generator_max[p] = max_bytes;
      generator_special[p] = 20;
      generator_edge[p] = 10;
      generator_underflow[p] = 0;
    endfunction

    task wait_queues();
      int guard;
      guard = 0;
      while (update_queue[0].size() + update_queue[1].size() + update_queue[2].size() + update_queue[3].size() > 0) begin
        next_cycle();
        guard++;
        if (guard > 20000)
          bench_fail("update queues never drained");
      end
    endtask

    // stop traffic and let every update leave the pipeline
    task drain(int extra = 12);
      generators_off();
      wait_queues();
      wait_cycles(extra);
    endtask

    // AXI master

    task axi_align();
      if ($realtime != axi_slot_time)
        axi_wait();
    endtask

    task axi_write(input bit [15:0] addr, input bit [31:0] data, input bit [3:0] strobe = 4'hF);
      int start;
      int guard;
      int delay;
      int skew;
      axi_align();

      // now and then the address leads the data or the data leads the address
      skew = random_below(RNG_WRITE, 6) == 0 ? random_range(RNG_WRITE, -2, 2) : 0;
      start = aw_count;
      guard = 0;
      while (aw_count == start) begin
        if (skew >= 0 || guard >= -skew) begin
          bus.s_axi_awaddr = addr;
          bus.s_axi_awvalid = 1;
        end
        if (skew <= 0 || guard >= skew) begin
          bus.s_axi_wdata = data;
          bus.s_axi_wstrb = strobe;
          bus.s_axi_wvalid = 1;
        end
        axi_wait();
        guard++;
        if (guard > 64)
          bench_fail($sformatf("write to %h never accepted", addr));
      end
      bus.s_axi_awvalid = 0;
      bus.s_axi_wvalid = 0;
      bus.s_axi_awaddr = 16'(next_random(RNG_WRITE));
      bus.s_axi_wdata = 32'(next_random(RNG_WRITE));
      bus.s_axi_wstrb = 4'(next_random(RNG_WRITE));
      delay = random_below(RNG_WRITE, 4) == 0 ? random_range(RNG_WRITE, 1, 3) : 0;
      start = b_count;
      guard = 0;
      while (b_count == start && !write_abandoned) begin
        if (delay == 0)
          bus.s_axi_bready = 1;
        else
          delay--;
        axi_wait();
        guard++;
        if (guard > 64)
          bench_fail($sformatf("no write response for %h", addr));
      end
      bus.s_axi_bready = random_below(RNG_WRITE, 2);
    endtask

    task axi_read(input bit [15:0] addr, output bit [31:0] data, output bit [1:0] resp);
      int start;
      int guard;
      int delay;
      axi_align();
      bus.s_axi_araddr = addr;
      bus.s_axi_arvalid = 1;
      start = ar_count;
      guard = 0;
      while (ar_count == start) begin
        axi_wait();
        guard++;
        if (guard > 64)
          bench_fail($sformatf("read of %h never accepted", addr));
      end
      bus.s_axi_arvalid = 0;
      bus.s_axi_araddr = 16'(next_random(RNG_READ));
      delay = random_below(RNG_READ, 4) == 0 ? random_range(RNG_READ, 1, 3) : 0;
      start = r_count;
      guard = 0;
      while (r_count == start && !read_abandoned) begin
        if (delay == 0)
          bus.s_axi_rready = 1;
        else
          delay--;
        axi_wait();
        guard++;
        if (guard > 4000)
          bench_fail($sformatf("no read data for %h", addr));
      end
      bus.s_axi_rready = random_below(RNG_READ, 2);
      data = last_rdata;
      resp = last_rresp;
    endtask

    task write_register(input bit [15:0] addr, input bit [31:0] data);
      axi_write(addr, data, 4'hF);
    endtask

    task read_register(input bit [15:0] addr);
      bit [31:0] data;
      bit [1:0] resp;
      axi_read(addr, data, resp);
    endtask

    // monitor: outputs against the model, AXI protocol and register reads

    function void add_read_candidate(bit [31:0] value);
      foreach (read_candidates[i])
        if (read_candidates[i] == value)
          return;
      if (read_candidates.size() < 256)
        read_candidates.push_back(value);
    endfunction

    function void add_counter_candidate(bit [63:0] value);
      foreach (counter_candidates[i])
        if (counter_candidates[i] == value)
          return;
      if (counter_candidates.size() < 1024)
        counter_candidates.push_back(value);
    endfunction

    function void check_read_data(bit [31:0] data, bit [1:0] resp);
      int kind;
      bit found;
      bit [63:0] matching [$];
      kind = model.kind(read_address);
      if (kind == REG_NONE) begin
        if (resp !== DECERR || data !== 0)
          bench_fail($sformatf("read of unmapped %h gave resp %0d data %h, expected DECERR and zero", read_address, resp, data));
        return;
      end
      if (kind == REG_COUNTER_LOW) begin
        if (resp === SLVERR) begin
          if (!read_reset_seen)
            bench_fail($sformatf("counter read %h answered SLVERR without a core reset", read_address));
          counter_reads_error++;
          return;
        end
        if (resp !== OKAY)
          bench_fail($sformatf("counter read %h gave resp %0d", read_address, resp));
        if (require_slverr)
          bench_fail($sformatf("counter read %h across a core reset answered OKAY, expected SLVERR", read_address));
        foreach (counter_candidates[i])
          if (counter_candidates[i][31:0] === data)
            matching.push_back(counter_candidates[i]);
        if (matching.size() == 0) begin
          $display("counter candidates of %h:", read_address);
          foreach (counter_candidates[i])
            $display("  %h", counter_candidates[i]);
          bench_fail($sformatf("counter read %h gave %h, no word of the pair in the read window", read_address, data));
        end
        snapshot_candidates = matching;
        snapshot_known = 1;
        counter_reads_ok++;
        return;
      end
      if (resp !== OKAY)
        bench_fail($sformatf("read of %h gave resp %0d, expected OKAY", read_address, resp));

      // STATUS returns a value that it held after the address was accepted
      if (kind == REG_STATUS) begin
        found = 0;
        foreach (status_candidates[i])
          if (status_candidates[i] === data)
            found = 1;
        if (!found)
          bench_fail($sformatf("STATUS read gave %h, expected %h", data,
                               status_candidates.size() > 0 ? status_candidates[0] : 32'd0));
        return;
      end
      if (kind == REG_COUNTER_HIGH) begin
        if (!snapshot_known)
          return;
        found = 0;
        foreach (snapshot_candidates[i])
          if (snapshot_candidates[i][63:32] === data)
            found = 1;
        if (!found)
          bench_fail($sformatf("counter high read %h gave %h, expected %h", read_address, data, snapshot_candidates[0][63:32]));
        return;
      end
      found = 0;
      foreach (read_candidates[i])
        if (read_candidates[i] === data)
          found = 1;
      if (!found) begin
        $display("read candidates of %h:", read_address);
        foreach (read_candidates[i])
          $display("  %h", read_candidates[i]);
        bench_fail($sformatf("read of %h gave %h", read_address, data));
      end
    endfunction

    function void check_outputs();
      if (trace)
        for (int p = 0; p < 4; p++) begin
          if (bus.adm_valid[p] || model.adm_valid[p])
            $display("%0d adm%0d dut %b %b %0d model %b %b %0d", cycle, p, bus.adm_valid[p], bus.adm_admit[p], bus.adm_pool[p],
                     model.adm_valid[p], model.adm_admit[p], model.adm_pool[p]);
          if (bus.pause_valid[p] || model.pause_out[p].valid)
            $display("%0d pause%0d dut %b %0d %b %h model %b %0d %b %h", cycle, p, bus.pause_valid[p], bus.pause_port[p],
                     bus.pause_xoff[p], bus.pause_quanta[p], model.pause_out[p].valid, model.pause_out[p].port,
                     model.pause_out[p].xoff, model.pause_out[p].quanta);
        end
      for (int p = 0; p < 4; p++) begin
        if (bus.adm_valid[p] !== model.adm_valid[p] || bus.adm_admit[p] !== model.adm_admit[p] || bus.adm_pool[p] !== model.adm_pool[p])
          bench_fail($sformatf("pipeline %0d admit: got valid %b admit %b pool %b, expected valid %b admit %b pool %0d",
                               p, bus.adm_valid[p], bus.adm_admit[p], bus.adm_pool[p],
                               model.adm_valid[p], model.adm_admit[p], model.adm_pool[p]));
        if (bus.pause_valid[p] !== model.pause_out[p].valid || bus.pause_port[p] !== model.pause_out[p].port ||
            bus.pause_xoff[p] !== model.pause_out[p].xoff || bus.pause_quanta[p] !== model.pause_out[p].quanta)
          bench_fail($sformatf("pipeline %0d pause: got valid %b port %0d xoff %b quanta %h, expected valid %b port %0d xoff %b quanta %h",
                               p, bus.pause_valid[p], bus.pause_port[p], bus.pause_xoff[p], bus.pause_quanta[p],
                               model.pause_out[p].valid, model.pause_out[p].port,
                               model.pause_out[p].xoff, model.pause_out[p].quanta));
      end
    endfunction

    // what the DUT shows, for the figures and the directed checks
    function void observe_outputs();
      int port_index;
      int pair;
      longint unsigned gap;
      for (int p = 0; p < 4; p++) begin
        if (bus.adm_valid[p] === 1'b1) begin
          update_t update;
          longint unsigned latency;
          if (in_flight[p].size() == 0)
            bench_fail($sformatf("pipeline %0d admit with no update in flight", p));
          update = in_flight[p].pop_front();
          latency = cycle - in_flight_cycle[p].pop_front();
          if (latency < latency_min)
            latency_min = int'(latency);
          if (latency > latency_max)
            latency_max = int'(latency);
          if (counting_admits)
            admits_counted++;
          pool_count[bus.adm_pool[p]]++;
          if (!update.is_release && bus.adm_admit[p] !== 1'b1)
            drop_count++;
          if (update.is_release && bus.adm_admit[p] !== 1'b1)
            underflow_count++;
          pair = pair_of(p, update.port, update.prio);
          if (!update.is_release && bus.adm_pool[p] === 2'd2 && first_headroom_cycle[pair] < 0)
            first_headroom_cycle[pair] = longint'(cycle);
        end
        if (bus.pause_valid[p] === 1'b1) begin
          port_index = p * 16 + bus.pause_port[p];
          frame_count++;
          if (bus.pause_xoff[p] == last_xoff[port_index])
            refresh_frames++;
          for (int i = 0; i < 8; i++) begin
            pair = port_index * 8 + i;
            if (bus.pause_xoff[p][i] != last_xoff[port_index][i]) begin
              // A frame leaves between 3 and 18 clocks after its change while the issue is enabled,
              // so two frames of a pair may be 15 clocks closer than the changes behind them.
              gap = longint'(model.ticks_now()) * (longint'(model.lock_period) + 1) + 1;
              if (frame_change_cycle[pair] > model.lock_config_cycle && frame_change_cycle[pair] > last_reset_cycle &&
                  frame_change_cycle[pair] >= issue_enabled_cycle + 18 && cycle - frame_change_cycle[pair] + 15 < gap)
                bench_fail($sformatf("pair %0d changed twice within %0d clocks at the pins (cycles %0d and %0d)",
                                     pair, gap - 1, frame_change_cycle[pair], cycle));
              frame_change_cycle[pair] = cycle;
            end
          end
          last_xoff[port_index] = bus.pause_xoff[p];
          last_frame_cycle[port_index] = longint'(cycle);
        end
      end
    endfunction

    function void axi_monitor(bit axi_edge);
      bit b_handshake;
      bit r_handshake;
      bit aw_handshake;
      bit ar_handshake;
      bit commit_now;
      if ($isunknown({bus.s_axi_awready, bus.s_axi_wready, bus.s_axi_bvalid, bus.s_axi_arready, bus.s_axi_rvalid}))
        bench_fail("AXI handshake output unknown");

      // start of a read transfer
      if (bus.s_axi_arvalid && !read_window && !read_accepted) begin
        read_window = 1;
        read_address = bus.s_axi_araddr;
        read_candidates.delete();
        counter_candidates.delete();
        read_reset_seen = 0;
      end
      if (read_window && !read_data_seen && !bus.rst_n)
        read_reset_seen = 1;
      if (read_window && !read_data_seen) begin
        add_read_candidate(model.read_value(read_address));
        add_read_candidate(model.read_value_alternative(read_address));
      end
      if (status_window && !bus.s_axi_rvalid)
        status_candidates.push_back(model.read_value(STATUS));
      if (!axi_edge)
        return;

      if (!bus.axi_rst_n) begin
        if (bus.s_axi_awready || bus.s_axi_wready || bus.s_axi_arready)
          bench_fail("AXI ready while axi_rst_n is low");
        awready_before = 0;
        arready_before = 0;
        rvalid_before = 0;
        return;
      end

      // each ready is high for one cycle, and rvalid holds until rready
      if (bus.s_axi_awready && awready_before)
        bench_fail("awready high for two cycles");
      if (bus.s_axi_arready && arready_before)
        bench_fail("arready high for two cycles");
      if (rvalid_before && !rready_before && !bus.s_axi_rvalid)
        bench_fail("rvalid fell before rready");
      awready_before = bus.s_axi_awready;
      arready_before = bus.s_axi_arready;
      rvalid_before = bus.s_axi_rvalid;
      rready_before = bus.s_axi_rready;

      // write response
      if (bus.s_axi_bvalid !== bvalid_expected)
        bench_fail($sformatf("bvalid is %b, expected %b", bus.s_axi_bvalid, bvalid_expected));
      if (bus.s_axi_bvalid && bus.s_axi_bresp !== bresp_expected)
        bench_fail($sformatf("bresp is %0d, expected %0d for %h", bus.s_axi_bresp, bresp_expected, commit_address));
      b_handshake = bus.s_axi_bvalid && bus.s_axi_bready;

      // write address and data
      if (bus.s_axi_awready !== bus.s_axi_wready)
        bench_fail("awready and wready differ");
      if (bus.s_axi_awready && !(bus.s_axi_awvalid && bus.s_axi_wvalid))
        bench_fail("awready without awvalid and wvalid");
      if (bus.s_axi_awready && (bvalid_expected || commit_pending))
        bench_fail("awready while a write is in progress");
      aw_handshake = bus.s_axi_awready && bus.s_axi_awvalid && bus.s_axi_wvalid;
      commit_now = commit_pending;

      // read channel
      if (bus.s_axi_arready && !bus.s_axi_arvalid)
        bench_fail("arready without arvalid");
      if (bus.s_axi_arready && read_accepted)
        bench_fail("arready while a read is in progress");
      if (bus.s_axi_rvalid && !read_accepted)
        bench_fail("rvalid without an accepted read");
      r_handshake = 0;
      if (bus.s_axi_rvalid) begin
        if ($isunknown({bus.s_axi_rdata, bus.s_axi_rresp}))
          bench_fail($sformatf("read data of %h unknown", read_address));
        if (!read_data_seen) begin
          read_data_seen = 1;
          read_data_held = bus.s_axi_rdata;
          read_resp_held = bus.s_axi_rresp;
          check_read_data(bus.s_axi_rdata, bus.s_axi_rresp);
        end else if (bus.s_axi_rdata !== read_data_held || bus.s_axi_rresp !== read_resp_held) begin
          bench_fail("read data changed before rready");
        end
        r_handshake = bus.s_axi_rready;
      end
      ar_handshake = bus.s_axi_arvalid && bus.s_axi_arready;

      // the transfers that complete at this edge
      if (b_handshake) begin
        bvalid_expected = 0;
        write_busy = 0;
        last_bresp = bus.s_axi_bresp;
        b_count++;
      end
      if (commit_now) begin
        commit_pending = 0;
        commit_at_edge = 1;
        bvalid_expected = 1;
        bresp_expected = model.response(commit_address);
      end
      if (aw_handshake) begin
        if ($isunknown({bus.s_axi_awaddr, bus.s_axi_wdata, bus.s_axi_wstrb}))
          bench_fail("write address or data unknown");
        write_busy = 1;
        write_abandoned = 0;
        commit_pending = 1;
        commit_address = bus.s_axi_awaddr;
        commit_data = bus.s_axi_wdata;
        commit_strobe = bus.s_axi_wstrb;
        aw_count++;
      end
      if (r_handshake) begin
        last_rdata = bus.s_axi_rdata;
        last_rresp = bus.s_axi_rresp;
        read_accepted = 0;
        read_window = 0;
        read_data_seen = 0;
        require_slverr = 0;
        status_window = 0;
        r_count++;
      end
      if (ar_handshake) begin
        if (bus.s_axi_araddr !== read_address)
          bench_fail("read address changed before arready");
        read_accepted = 1;
        read_abandoned = 0;
        status_window = model.kind(read_address) == REG_STATUS;
        status_candidates.delete();
        ar_count++;
      end
    endfunction

    // the slave and the configuration reset at an edge with axi_rst_n low
    function void axi_reset_edge();
      model.axi_reset();
      if (write_busy || commit_pending)
        write_abandoned = 1;
      if (read_accepted)
        read_abandoned = 1;
      write_busy = 0;
      commit_pending = 0;
      bvalid_expected = 0;
      read_window = 0;
      read_accepted = 0;
      read_data_seen = 0;
      require_slverr = 0;
      status_window = 0;
      snapshot_candidates = '{64'd0};
      snapshot_known = 1;
      bresp_idle = 0;
      rdata_idle = 0;
      rresp_idle = 0;
      axi_reset_count++;
    endfunction

    // every AXI output in every cycle: known, changed only at axi_clk edges, and held while its valid is low
    function void check_axi_outputs(bit axi_edge);
      bit [40:0] outputs;
      outputs = {bus.s_axi_awready, bus.s_axi_wready, bus.s_axi_bvalid, bus.s_axi_bresp, bus.s_axi_arready,
                 bus.s_axi_rvalid, bus.s_axi_rdata, bus.s_axi_rresp};
      if ($isunknown(outputs))
        bench_fail($sformatf("AXI outputs unknown: %b", outputs));
      if (axi_outputs_seen && !axi_edge_before && outputs !== axi_outputs_before)
        bench_fail($sformatf("AXI outputs changed between axi_clk edges: %h to %h", axi_outputs_before, outputs));
      if (!bus.s_axi_bvalid && bus.s_axi_bresp !== bresp_idle)
        bench_fail($sformatf("bresp is %0d while bvalid is low, expected %0d", bus.s_axi_bresp, bresp_idle));
      if (!bus.s_axi_rvalid && (bus.s_axi_rdata !== rdata_idle || bus.s_axi_rresp !== rresp_idle))
        bench_fail($sformatf("rdata %h rresp %0d while rvalid is low, expected %h %0d", bus.s_axi_rdata,
                             bus.s_axi_rresp, rdata_idle, rresp_idle));
      if (bus.s_axi_bvalid)
        bresp_idle = bus.s_axi_bresp;
      if (bus.s_axi_rvalid) begin
        rdata_idle = bus.s_axi_rdata;
        rresp_idle = bus.s_axi_rresp;
      end
      axi_outputs_before = outputs;
      axi_outputs_seen = 1;
      axi_edge_before = axi_edge;
    endfunction

    function void monitor();
      bit axi_edge;
      update_t updates [4];
      int pair;
      int pipe;
      axi_edge = !bus.axi_clk;
      if (model != null && !finished) begin
        if (checking) begin
          check_outputs();
          observe_outputs();
          check_axi_outputs(axi_edge);
          axi_monitor(axi_edge);
        end

        // inputs of this cycle
        for (int p = 0; p < 4; p++) begin
          updates[p] = '0;
          if (bus.upd_valid[p] === 1'b1) begin
            updates[p].valid = 1;
            updates[p].is_release = bus.upd_release[p];
            updates[p].port = bus.upd_port[p];
            updates[p].prio = bus.upd_prio[p];
            updates[p].bytes = bus.upd_bytes[p];
            if (bus.rst_n) begin
              in_flight[p].push_back(updates[p]);
              in_flight_cycle[p].push_back(cycle);
            end
          end
        end
        if (!bus.rst_n) begin
          for (int p = 0; p < 4; p++) begin
            in_flight[p].delete();
            in_flight_cycle[p].delete();
          end
          last_reset_cycle = cycle;
        end

        if (!model.control)
          issue_enabled_cycle = cycle + 1;
        model.step(bus.rst_n, updates);
        if (model.failed)
          bench_fail(model.failure);

        // counter words that a read served in this cycle would return
        if (read_window && !read_data_seen && model.kind(read_address) == REG_COUNTER_LOW) begin
          pair = (read_address - 16'h2000) >> 3;
          pipe = pair / 128;
          if (model.stage_l_empty[pipe])
            add_counter_candidate(model.word[pair]);
        end

        // writes and resets of the configuration land at the end of the cycle
        if (axi_edge && !bus.axi_rst_n)
          axi_reset_edge();
        else if (axi_edge && commit_at_edge) begin
          model.write(commit_address, commit_data, commit_strobe);
          if (trace)
            $display("%0d write %h data %h strobe %b", cycle, commit_address, commit_data, commit_strobe);
        end
        commit_at_edge = 0;
        cycle++;
        if (cycle > MAX_CYCLES)
          bench_fail("watchdog: run too long");
      end
    endfunction

    // configuration tasks

    task set_profile(int profile, int code, int guarantee, int offset);
      write_register(factor_address(profile), code);
      write_register(guarantee_address(profile), guarantee);
      write_register(xon_address(profile), offset);
    endtask

    task set_pools(int shared, int reserve, int pool0, int pool1, int pool2, int pool3);
      write_register(SHARED_SIZE, shared);
      write_register(RESERVE_SIZE, reserve);
      write_register(pool_address(0), pool0);
      write_register(pool_address(1), pool1);
      write_register(pool_address(2), pool2);
      write_register(pool_address(3), pool3);
    endtask

    task set_lock(int ticks, int period);
      write_register(LOCK_TICKS, ticks);
      write_register(LOCK_PERIOD, period);
    endtask

    task set_headroom_range(int first, int last, int low, int high);
      for (int i = first; i <= last; i++)
        write_register(headroom_address(i), random_range(RNG_TEST, low, high));
    endtask

    // release every byte that the pairs hold, one pipeline per queue
    task empty_pairs();
      longint unsigned usage;
      int bytes;
      drain();
      for (int pair = 0; pair < 512; pair++) begin
        usage = pair_usage(pair);
        while (usage > 0) begin
          bytes = usage > 16383 ? 16383 : int'(usage);
          push(pair / 128, 1, (pair / 8) % 16, pair % 8, bytes);
          usage -= bytes;
        end
      end
      drain();
    endtask

    task read_core_registers();
      for (int p = 0; p < 4; p++) begin
        read_register(pipe_shared_address(p));
        read_register(pipe_borrow_address(p));
      end
      read_register(TOTAL_SHARED);
      read_register(TOTAL_BORROW);
    endtask

    task read_counter(int pair);
      read_register(counter_address(pair));
      read_register(counter_address(pair) + 16'd4);
    endtask

    // the pause bit of a pair as last sent must reach a value within a number of clocks
    task expect_pause_bit(int pair, bit value, int bound, string what);
      int waited;
      waited = 0;
      while (last_xoff[pair / 8][pair % 8] != value) begin
        next_cycle();
        waited++;
        if (waited > bound)
          bench_fail($sformatf("%s: pair %0d never sent %s", what, pair, value ? "XOFF" : "XON"));
      end
    endtask

    // the pause of a pair must follow its first headroom admission
    task expect_pause_after_headroom(int pair, int bound, string what);
      int waited;
      waited = 0;
      while (first_headroom_cycle[pair] < 0) begin
        next_cycle();
        waited++;
        if (waited > 2000)
          bench_fail($sformatf("%s: pair %0d never reached headroom", what, pair));
      end
      expect_pause_bit(pair, 1, bound, what);
    endtask

    // enqueue on one pair, one update every few clocks, until it reaches headroom
    task fill_to_headroom(int pipe, int port, int prio, int bytes, int big_every, int spacing);
      int pair;
      int count;
      pair = pair_of(pipe, port, prio);
      count = 0;
      while (first_headroom_cycle[pair] < 0 && count < 400) begin
        push(pipe, 0, port, prio, (big_every > 0 && count % big_every == big_every - 1) ? 9600 : bytes);
        push_idle(pipe, spacing - 1);
        wait_queues();
        wait_cycles(spacing > 8 ? 1 : 8 - spacing);
        count++;
      end
    endtask

    function void clear_headroom_marks();
      for (int i = 0; i < 512; i++)
        first_headroom_cycle[i] = -1;
    endfunction

    // test: sustained load on every pipeline, for throughput, latency and power

    task test_workload();
      longint unsigned start_cycle;
      longint unsigned window;
      bit done;
      set_pools(260000, 40000, 60000, 60000, 60000, 60000);
      write_register(QUANTA, 16'h2000);
      write_register(REFRESH, 350);
      set_lock(2, 23);
      set_profile(0, 7, 1500, 6000);
      set_profile(1, 6, 0, 3000);
      set_profile(2, 8, 3000, 12000);
      set_profile(3, 5, 500, 2000);
      set_profile(4, 9, 2000, 20000);
      set_profile(5, 4, 0, 1000);
      set_profile(6, 10, 1000, 30000);
      set_profile(7, 11, 4000, 8000);
      for (int i = 0; i < 24; i++)
        random_profile_index();
      set_headroom_range(0, 63, 20000, 40000);
      write_register(CONTROL, 1);

      for (int p = 0; p < 4; p++) begin
        generator_set(p, 1000, 48, 16'hFFFF, 8'hFF, 64, 9600);
        generator_special[p] = 25;
        generator_edge[p] = 5;
      end
      wait_cycles(100);
      start_cycle = cycle;
      counting_admits = 1;
      done = 0;
      fork
        begin
          wait_cycles(2000);
          counting_admits = 0;
          window = cycle - start_cycle;
          done = 1;
        end
        begin
          while (!done) begin
            case (random_below(RNG_TEST, 6))
              0: read_register(usage_address(random_below(RNG_TEST, 64)));
              1: read_register(pipe_shared_address(random_below(RNG_TEST, 4)));
              2: read_register(pipe_borrow_address(random_below(RNG_TEST, 4)));
              3: read_register(random_below(RNG_TEST, 2) ? TOTAL_SHARED : TOTAL_BORROW);
              4: read_register(ERRORS);
              default: write_register(QUANTA, random_range(RNG_TEST, 16'h1000, 16'h3000));
            endcase
            wait_cycles(random_range(RNG_TEST, 10, 60));
          end
        end
      join
      $display("FIGURE updates_per_ns %0.4f", real'(admits_counted) / (real'(window) * period_ns));
      empty_pairs();
    endtask

    // test: back-to-back updates on one pair and its neighbours, forwarding from W and X

    task test_incast();
      int pair;
      int port;
      int prio;
      longint signed limit;
      longint signed offset;
      bit [63:0] counter_word;
      set_pools(150000, 20000, 40000, 40000, 40000, 40000);
      set_profile(0, 7, 2000, 6000);
      set_profile(1, 5, 0, 1500);
      set_profile(2, 9, 4000, 30000);
      set_profile(3, 12, 0, 50000);
      set_lock(1, 7);
      write_register(QUANTA, 16'hBEEF);
      for (int p = 1; p < 4; p++)
        write_register(index_address(pair_of(p, 5 + p, p + 1)), p);
      for (int p = 0; p < 4; p++) begin
        write_register(headroom_address(p * 16 + 5 + p), 30000);
        write_register(headroom_address(p * 16 + 2), 20000);
        write_register(headroom_address(p * 16 + 10), 20000);
        write_register(headroom_address(p * 16 + 4), 25000);
        write_register(headroom_address(p * 16 + 12), 25000);
      end
      write_register(CONTROL, 1);

      // one pair per pipeline in every clock
      for (int p = 0; p < 4; p++) begin
        generator_set(p, 1000, 40, 16'(1 << (5 + p)), 8'(1 << (p + 1)), 64, 9600);
        generator_special[p] = 30;
        generator_edge[p] = 20;
      end
      wait_cycles(250);

      // the same bank address in both banks and a third pair
      for (int p = 0; p < 4; p++) begin
        generator_set(p, 1000, 45, 16'h0404, 8'h08, 64, 6000);
        generator_edge[p] = 20;
      end
      wait_cycles(150);
      for (int p = 0; p < 4; p++)
        generator_set(p, 1000, 45, 16'h1414, 8'h09, 64, 6000);
      wait_cycles(150);
      drain(0);

      // fixed orders: A B A B, A A B A, A B C A
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 30; i++) begin
          push(p, i % 5 == 4, 2, 3, 700 + 37 * i);
          push(p, i % 7 == 6, 10, 3, 900 + 11 * i);
        end
      wait_queues();
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 20; i++) begin
          push(p, 0, 2, 3, 500);
          push(p, i % 3 == 0, 2, 3, 800);
          push(p, 0, 10, 3, 300);
          push(p, 1, 2, 3, 1100);
        end
      wait_queues();
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 20; i++) begin
          push(p, 0, 2, 3, 1200);
          push(p, 0, 10, 3, 1300);
          push(p, i % 2, 4, 3, 1400);
          push(p, 1, 2, 3, 1000);
        end
      wait_queues();

      // one port, two priorities in turn, into the port headroom
      for (int p = 0; p < 4; p++)
        write_register(index_address(pair_of(p, 12, 0)), 1);
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 60; i++)
          push(p, i % 9 == 8, 12, i % 2, 1500 + 300 * (i % 5));
      wait_queues();
      drain();

      // enqueue and release back to back at the limit
      for (int round = 0; round < 8; round++) begin
        for (int p = 0; p < 4; p++) begin
          port = 5 + p;
          prio = p + 1;
          pair = pair_of(p, port, prio);
          counter_word = pair_word(pair);
          limit = limit_estimate(pair);
          offset = model.xon_offset[model.profile_index[pair]];
          if (word_headroom(counter_word) > 0)
            push(p, 1, port, prio, word_headroom(counter_word));
          if (limit > longint'(word_shared(counter_word)) + 3000)
            push(p, 0, port, prio, clip_bytes(limit - longint'(word_shared(counter_word)) - 2000));
        end
        drain(6);
        for (int p = 0; p < 4; p++) begin
          port = 5 + p;
          prio = p + 1;
          pair = pair_of(p, port, prio);
          counter_word = pair_word(pair);
          limit = limit_estimate(pair);
          offset = model.xon_offset[model.profile_index[pair]];
          push(p, 0, port, prio, clip_bytes(limit - longint'(word_shared(counter_word)) + 200 * round));
          if (round % 2 == 1)
            push_idle(p, round / 2);
          push(p, 1, port, prio, clip_bytes(offset + 2500));
          if (round % 3 == 2)
            push(p, 0, port, prio, 1500);
        end
        drain(random_range(RNG_TEST, 2, 30));
      end
      empty_pairs();
    endtask

    // test: pipeline pools, borrowing and the reserve bound, the limit, and an exhausted pool

    task test_pools();
      int pair;
      set_lock(1, 3);
      write_register(QUANTA, 16'h0F0F);
      set_profile(0, 10, 0, 100000);
      set_profile(4, 7, 0, 20000);
      set_profile(5, 10, 0, 5000);
      for (int p = 0; p < 4; p++)
        for (int port = 0; port < 4; port++)
          write_register(headroom_address(p * 16 + port), 40000);
      set_pools(8000000, 60000, 20000, 20000, 20000, 20000);
      write_register(CONTROL, 1);
      clear_headroom_marks();

      // two pipelines fill past their pools into the reserve
      generator_set(0, 1000, 0, 16'hFFF0, 8'hFF, 9600, 9600);
      generator_set(1, 1000, 0, 16'hFFF0, 8'hFF, 9600, 9600);
      generator_special[0] = 0;
      generator_special[1] = 0;
      wait_cycles(40);

      // one pipeline releases while the others enqueue near the reserve bound
      generator_set(0, 1000, 0, 16'hFFFF, 8'hFF, 1500, 1500);
      generator_special[0] = 10;
      generator_set(1, 900, 100, 16'hFFF0, 8'hFF, 1500, 16383);
      generator_set(2, 300, 0, 16'hFFFF, 8'hFF, 16383, 16383);
      generator_set(3, 300, 0, 16'hFFFF, 8'hFF, 16383, 16383);
      for (int p = 2; p < 4; p++) begin
        generator_special[p] = 0;
        generator_edge[p] = 0;
      end
      fork
        wait_cycles(120);
        begin
          read_core_registers();
          read_core_registers();
        end
      join
      generator_set(1, 1000, 0, 16'hFFFF, 8'hFF, 1500, 9600);
      generator_set(0, 1000, 60, 16'hFFFF, 8'hFF, 1500, 16383);
      generator_set(2, 1000, 50, 16'hFFFF, 8'hFF, 1500, 16383);
      generator_set(3, 1000, 50, 16'hFFFF, 8'hFF, 1500, 16383);
      wait_cycles(150);
      drain();
      read_core_registers();
      empty_pairs();

      // 1,500 and 9,600-byte packets straddle the limit, the pause follows the first headroom admission
      set_pools(200000, 0, 1000000, 1000000, 1000000, 1000000);
      for (int p = 0; p < 4; p++) begin
        write_register(index_address(pair_of(p, 2, 2)), 4);
        write_register(index_address(pair_of(p, 3, 6)), 5);
      end
      clear_headroom_marks();
      fork
        fill_to_headroom(0, 2, 2, 9600, 0, 3);
        fill_to_headroom(1, 2, 2, 1500, 0, 2);
        fill_to_headroom(2, 2, 2, 1500, 5, 3);
      join
      expect_pause_after_headroom(pair_of(0, 2, 2), 20, "R1 9600");
      expect_pause_after_headroom(pair_of(1, 2, 2), 20, "R1 1500");
      expect_pause_after_headroom(pair_of(2, 2, 2), 20, "R1 mixed");
      for (int i = 0; i < 6; i++)
        for (int p = 0; p < 3; p++)
          push(p, 0, 2, 2, i % 2 ? 9600 : 1500);
      drain();
      empty_pairs();

      // a full pipeline pool and reserve: a pair without shared bytes goes to headroom and is paused
      set_pools(8000000, 5000, 1000000, 1000000, 1000000, 10000);
      clear_headroom_marks();
      for (int i = 0; i < 40; i++)
        push(3, 0, 8 + i % 8, i % 8, 1500);
      drain();
      push(3, 0, 3, 6, 1500);
      push(3, 0, 3, 6, 9600);
      expect_pause_after_headroom(pair_of(3, 3, 6), 20, "R1 full pool");
      push(3, 1, 8, 1, 800);
      push(3, 0, 8, 1, 6000);
      drain();

      // pool exhausted: a pair drained to zero is resumed, an empty pair is never paused
      write_register(SHARED_SIZE, 1000);
      wait_cycles(4);
      pair = pair_of(3, 9, 1);
      push(3, 0, 9, 1, 100);
      push(3, 1, 9, 1, 200);
      push(3, 0, 5, 5, 700);
      drain(4);
      expect_pause_bit(pair, 1, 40, "R3 exhausted pool");
      while (pair_usage(pair) > 0) begin
        push(3, 1, 9, 1, pair_usage(pair) > 1000 ? 1000 : int'(pair_usage(pair)));
        drain(3);
      end
      expect_pause_bit(pair, 0, 40, "R3 drained pair");
      if (last_xoff[pair_of(3, 5, 5) / 8][5])
        bench_fail("R3: an empty pair with a dropped enqueue was paused");
      empty_pairs();
    endtask

    // the next cycle with a lock tick, from the model's timer
    function longint unsigned next_tick_cycle();
      longint unsigned remaining;
      if (TICK_DELAY == 1 && model.tick_pipe[0])
        return cycle;
      remaining = model.lock_timer >= model.lock_period ? 0 : model.lock_period - model.lock_timer;
      return cycle + remaining + TICK_DELAY;
    endfunction

    // a pause and a resume of one pair whose stage P meets a tick at a chosen offset
    task change_near_tick(int pipe, int port, int prio, int offset);
      longint unsigned tick;
      longint signed start;
      int period;
      period = model.lock_period + 1;
      drain(2);
      tick = next_tick_cycle();
      // an update pushed behind start idle slots is in stage P in cycle start + 4 from now
      start = longint'(tick) + offset - 4 - longint'(cycle);
      while (start < 0)
        start += period;
      push_idle(pipe, int'(start));
      push(pipe, 0, port, prio, 2000);
      push(pipe, 1, port, prio, 2000);
      drain(2);
    endtask

    // the vector last sent by every port
    function void expect_sent(bit [7:0] vector, string what);
      for (int i = 0; i < 64; i++)
        if (last_xoff[i] != vector)
          bench_fail($sformatf("%s: port %0d last sent %b, expected %b", what, i, last_xoff[i], vector));
    endfunction

    // Every pair is paused right after a core reset and must change at once, since the reset clears the
    // lock counts. Each pair first fills its share of the pipeline pool, and one more byte is refused by
    // the pool check (and may go to headroom). The resumes that follow are held until the first lock tick.
    task changes_after_reset();
      longint unsigned tick;
      int port;
      int prio;
      int bytes;
      bus.rst_n = 0;
      set_pools(26'h3FF_FFFF, 0, 128 * 100, 128 * 100, 128 * 100, 128 * 100);
      write_register(guarantee_address(0), 0);
      set_lock(0, 449);
      write_register(CONTROL, 1);
      next_cycle();
      bus.rst_n = 1;
      for (int round = 0; round < 3; round++)
        for (int p = 0; p < 4; p++)
          for (int pair = 0; pair < 128; pair++) begin
            port = pair / 8;
            prio = pair % 8;
            bytes = round == 1 ? 1 : 100;
            if (round == 2 && model.headroom_size[p * 16 + port] > prio)
              bytes = 101;
            push(p, round == 2, port, prio, bytes);
          end
      wait_cycles(300);
      expect_sent(8'hFF, "pause right after the core reset");
      wait_cycles(140);
      tick = next_tick_cycle();
      if (tick <= cycle)
        bench_fail("the first lock tick came before the resumes were checked");
      expect_sent(8'hFF, "resume within the lock");
      wait_cycles(int'(tick - cycle) + 40);
      expect_sent(8'h00, "resume at the tick that ends the lock");
    endtask

    // test: pause, lock, refresh and round robin

    task test_pause_lock();
      set_pools(100000, 0, 1000000, 1000000, 1000000, 1000000);
      set_profile(0, 7, 0, 5000);
      set_profile(1, 0, 0, 0);
      set_headroom_range(0, 63, 30000, 30000);
      write_register(QUANTA, 16'h00FF);
      write_register(CONTROL, 1);

      // a lock that ends on an idle port
      set_lock(3, 19);
      clear_headroom_marks();
      for (int p = 0; p < 4; p++)
        write_register(index_address(pair_of(p, 7, 4)), 1);
      for (int p = 0; p < 4; p++) begin
        push(p, 0, 7, 4, 3000);
        push(p, 1, 7, 4, 3000);
      end
      for (int p = 0; p < 4; p++)
        expect_pause_bit(pair_of(p, 7, 4), 1, 30, "R2 pause");
      wait_cycles(3 * 20);
      for (int p = 0; p < 4; p++)
        expect_pause_bit(pair_of(p, 7, 4), 0, 4 * 20 + 20, "R2 lock expiry on an idle port");

      // changes just before, at and just after a tick, for several lock lengths
      for (int setting = 0; setting < 6; setting++) begin
        case (setting)
          0: set_lock(1, 4);
          1: set_lock(2, 0);
          2: set_lock(0, 9);
          3: set_lock(7, 2);
          4: set_lock(3, 1);
          default: set_lock(6, 3);
        endcase
        wait_cycles(2 * 40);
        for (int offset = -2; offset <= 1; offset++)
          change_near_tick(setting % 4, 6, offset + 2, offset);
        wait_cycles(8 * (model.lock_period + 1) + 10);
      end

      // round robin: every port of every pipeline asks at once
      set_lock(0, 0);
      for (int i = 0; i < 16; i++)
        for (int p = 0; p < 4; p++)
          push(p, 0, (i * 5 + p) % 16, i % 8, 1000);
      drain(40);
      for (int i = 0; i < 16; i++)
        for (int p = 0; p < 4; p++)
          push(p, 1, (i * 5 + p) % 16, i % 8, 1000);
      drain(40);

      // refresh of paused ports, with the pause issue off for a while
      for (int i = 0; i < 6; i++)
        for (int p = 0; p < 4; p++)
          push(p, 0, i * 2 + p % 2, (i + p) % 8, 4000);
      drain(2);
      write_register(REFRESH, 7);
      wait_cycles(60);
      write_register(REFRESH, 1);
      wait_cycles(30);
      write_register(CONTROL, 0);
      for (int p = 0; p < 4; p++)
        push(p, 1, 2 + p % 2, (1 + p) % 8, 4000);
      wait_cycles(40);
      write_register(QUANTA, 16'hA5A5);
      write_register(CONTROL, 1);
      write_register(REFRESH, 37);
      set_lock(2, 5);
      for (int p = 0; p < 4; p++)
        generator_set(p, 600, 45, 16'hFFFF, 8'hFF, 500, 9000);
      wait_cycles(300);
      drain();
      write_register(REFRESH, 0);
      empty_pairs();
      wait_cycles(60);

      updates_on_lock_end();
      pauses_held_past_lock();
    endtask

    // the vector that a port last sent must reach a value within a number of clocks
    task expect_port_vector(int port_index, bit [7:0] vector, int bound, string what);
      int waited;
      waited = 0;
      while (last_xoff[port_index] != vector) begin
        next_cycle();
        waited++;
        if (waited > bound)
          bench_fail($sformatf("%s: port %0d last sent %b, expected %b", what, port_index, last_xoff[port_index], vector));
      end
    endtask

    // test: headroom in use on a port pauses all eight priorities

    // A port of 100 Gb/s with a round trip of 1 us has 12,500 bytes of headroom. Priority 0 fills the pipeline
    // pool (no reserve) and then the headroom. Every priority of the port must be paused from its first headroom
    // admission, since the headroom covers one round trip of the port and not one for each priority. Priority 1
    // then sends into the full port, is dropped, and stays paused although its own usage is zero. Once the
    // headroom is released, priorities 1 to 7 resume without an update of their own, and priority 0 stays paused,
    // since its shared usage is above its XON level.
    task test_headroom_port();
      int port;
      int port_index;
      int pair;
      int bound;
      set_pools(100000, 0, 12000, 12000, 12000, 12000);
      set_profile(0, 7, 0, 95000);
      set_headroom_range(0, 63, 12500, 12500);
      set_lock(1, 15);
      write_register(QUANTA, 16'h0100);
      write_register(CONTROL, 1);
      bound = 2 * 16 + 30;
      for (int p = 0; p < 4; p++) begin
        port = (p * 5 + 3) % 16;
        port_index = p * 16 + port;
        pair = pair_of(p, port, 0);
        clear_headroom_marks();
        for (int i = 0; i < 30; i++) begin
          push(p, 0, port, 0, 1500);
          push_idle(p, 1);
        end
        while (first_headroom_cycle[pair] < 0) begin
          next_cycle();
          if (update_queue[p].size() == 0)
            bench_fail("case 1: priority 0 never reached headroom");
        end
        expect_port_vector(port_index, 8'hFF, 30, "case 1: pause of the whole port at the first headroom admission");
        drain();
        if (model.headroom_usage[port_index] == 0)
          bench_fail("case 1: the port holds no headroom bytes");

        for (int i = 0; i < 8; i++)
          push(p, 0, port, 1, 1500);
        drain();
        wait_cycles(bound);
        if (last_xoff[port_index] != 8'hFF)
          bench_fail($sformatf("case 1: priority 1 resumed while the port holds headroom bytes (sent %b)", last_xoff[port_index]));

        while (model.headroom_usage[port_index] > 0) begin
          push(p, 1, port, 0, model.headroom_usage[port_index] > 4000 ? 4000 : int'(model.headroom_usage[port_index]));
          drain(8);
        end
        expect_port_vector(port_index, 8'h01, bound, "case 1: resume of priorities 1 to 7 once the headroom is empty");
        empty_pairs();
        expect_port_vector(port_index, 8'h00, bound, "case 1: resume of priority 0 once empty");
      end
    endtask

    // Every pair takes a few bytes of shared usage and is then paused by an enqueue that the shared check
    // refuses, with no headroom. No later update reaches the pairs, so every port must still send all eight
    // priorities paused after several lock periods.
    task pauses_held_past_lock();
      set_pools(1 << 20, 0, 1 << 21, 1 << 21, 1 << 21, 1 << 21);
      set_profile(0, 0, 0, 0);
      set_profile(1, 0, 0, 0);
      set_headroom_range(0, 63, 0, 0);
      set_lock(1, 15);
      for (int round = 0; round < 2; round++)
        for (int pair = 0; pair < 128; pair++)
          for (int p = 0; p < 4; p++)
            push(p, 0, pair / 8, pair % 8, round == 0 ? 100 : 16383);
      drain();
      wait_cycles(6 * 16);
      expect_sent(8'hFF, "pause held past the lock");
      empty_pairs();
      wait_cycles(3 * 16);
      expect_sent(8'h00, "resume once empty");
    endtask

    // an update in stage P on the tick that ends a lock

    // A pair is paused, and a clear while it is locked leaves a resume pending. A third update reaches stage P
    // one clock before, on, or one clock after the tick that ends the lock. A set replaces the pending resume,
    // so the pair stays paused. A hold keeps the pending resume and a clear renews it, so the pair resumes on
    // that tick. The run fails unless every update at offset 0 met the lock's last tick in the model.
    task updates_on_lock_end();
      int port;
      int pair;
      int bytes;
      int count;
      int period;
      int met;
      longint unsigned tick;
      longint signed start;
      set_pools(10000, 0, 1000000, 1000000, 1000000, 1000000);
      set_profile(0, 7, 0, 5000);
      set_headroom_range(0, 63, 0, 0);
      set_lock(2, 9);
      write_register(QUANTA, 16'h0040);
      write_register(CONTROL, 1);
      period = model.lock_period + 1;
      for (int variant = 0; variant < 3; variant++)
        for (int offset = -1; offset <= 1; offset++)
          for (int p = 0; p < 4; p++) begin
            port = (variant * 3 + offset + 1 + p) % 16;
            pair = pair_of(p, port, (p + variant) % 8);
            // set, hold and clear: at or above the limit, between the XON level and the limit, at or below it
            bytes = variant == 0 ? 10000 : (variant == 1 ? 7000 : 3000);
            write_register(index_address(pair), 0);
            push(p, 0, port, pair % 8, 10000);
            drain(2);
            expect_pause_bit(pair, 1, 30, "case 3: pause");
            push(p, 1, port, pair % 8, 10000);
            drain(6);
            count = model.lock_count[pair];
            if (count == 0 || model.pause_state[pair] != 1 || model.target[pair] != 0)
              bench_fail($sformatf("case 3: pair %0d is not locked with a resume pending (count %0d, state %0d, target %0d)", pair, count, model.pause_state[pair], model.target[pair]));
            tick = next_tick_cycle() + longint'(count - 1) * period;
            start = longint'(tick) + offset - 4 - longint'(cycle);
            if (start < 0)
              bench_fail("case 3: the lock ends too soon to place the update");
            met = model.lock_end_updates;
            push_idle(p, int'(start));
            push(p, 0, port, pair % 8, bytes);
            drain(8);
            if (offset == 0 && model.lock_end_updates != met + 1)
              bench_fail($sformatf("case 3: the update of pair %0d missed the tick that ends its lock", pair));
            wait_cycles(30);
            if (offset <= 0 && last_xoff[pair / 8][pair % 8] != (variant == 0))
              bench_fail($sformatf("case 3: pair %0d sent %s after a %s at offset %0d", pair,
                                   last_xoff[pair / 8][pair % 8] ? "XOFF" : "XON",
                                   variant == 0 ? "set" : (variant == 1 ? "hold" : "clear"), offset));
            empty_pairs();
            wait_cycles(4 * period);
          end
    endtask

    // one write to each register in turn, each register read back while the next is written
    task write_in_turn(bit [15:0] addresses [$], bit [31:0] values [$], bit [3:0] strobes [$]);
      axi_write(addresses[0], values[0], strobes[0]);
      for (int i = 1; i < addresses.size(); i++)
        fork
          axi_write(addresses[i], values[i], strobes[i]);
          read_register(addresses[i - 1]);
        join
      read_register(addresses[addresses.size() - 1]);
    endtask

    // a profile index code in which every single-bit change of the pair index shows
    function bit [2:0] index_code(int pair);
      bit [2:0] column [9] = '{3'b001, 3'b010, 3'b100, 3'b011, 3'b110, 3'b101, 3'b111, 3'b011, 3'b110};
      bit [2:0] code;
      code = 0;
      for (int i = 0; i < 9; i++)
        if ((pair >> i) & 1)
          code ^= column[i];
      return code;
    endfunction

    // test: every register, strobes, read-only and unmapped addresses, counter reads under load

    task test_axi();
      bit [31:0] data;
      bit [15:0] unmapped [$];
      bit [15:0] read_only [$];
      bit [15:0] addresses [$];
      bit [15:0] registers [$];
      bit [31:0] values [$];
      bit [3:0] strobes [$];
      bit [3:0] sweep [5] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b1110};
      int pair;
      int profile;

      // every port's headroom size with a value of its own
      addresses.delete();
      values.delete();
      strobes.delete();
      for (int i = 0; i < 64; i++) begin
        addresses.push_back(headroom_address(i));
        values.push_back({12'(next_random(RNG_TEST)), 4'(1 + i % 15), 8'(255 - 2 * i), 8'(4 * i + 1)});
        strobes.push_back(4'hF);
      end
      write_in_turn(addresses, values, strobes);

      // every configuration register with each byte strobe alone and with strobe 0 off, each write
      // flipping every byte of the register
      foreach (small_registers[i])
        registers.push_back(small_registers[i]);
      for (int k = 0; k < PROFILES; k++) begin
        registers.push_back(factor_address(k));
        registers.push_back(guarantee_address(k));
        registers.push_back(xon_address(k));
      end
      for (int i = 0; i < 64; i++)
        registers.push_back(headroom_address(i));
      foreach (sweep[step]) begin
        values.delete();
        strobes.delete();
        foreach (registers[i]) begin
          values.push_back(~model.read_value(registers[i]));
          strobes.push_back(sweep[step]);
        end
        write_in_turn(registers, values, strobes);
      end

      // Profile indexes get a code that differs between any two pairs one index bit apart, then writes
      // with strobe 0 off, then every bit flipped, so the eight indexes of a port stay distinct.
      addresses.delete();
      for (int i = 0; i < 512; i++)
        addresses.push_back(index_address(i));
      for (int pass = 0; pass < 3; pass++) begin
        values.delete();
        strobes.delete();
        for (int i = 0; i < 512; i++) begin
          if (pass == 0)
            values.push_back({29'(next_random(RNG_TEST)), index_code(i)});
          else
            values.push_back(~model.read_value(addresses[i]));
          strobes.push_back(pass == 0 ? 4'b0001 : pass == 2 ? 4'b1111 : sweep[1 + (i + i / 8) % 4]);
        end
        write_in_turn(addresses, values, strobes);
      end

      // every pair enqueues the guarantee of its profile, then one byte more, so that its index
      // shows in the pool of each admit
      set_pools(2000000, 100000, 400000, 400000, 400000, 400000);
      for (int k = 0; k < PROFILES; k++)
        set_profile(k, 7, 1200 + 900 * k, 0);
      for (int round = 0; round < 2; round++)
        for (int p = 0; p < 4; p++)
          for (int i = 0; i < 128; i++) begin
            profile = model.profile_index[p * 128 + i];
            push(p, 0, i / 8, i % 8, round == 1 ? 1 : profile < PROFILES ? int'(model.guarantee[profile]) : 0);
          end
      empty_pairs();

      // read-only registers keep their value
      read_only = '{STATUS, 16'h2000, 16'h2004, 16'h2FF8, 16'h2FFC, 16'h3000, 16'h30FC, 16'h3100, 16'h310C,
                    16'h3110, 16'h311C, TOTAL_SHARED, TOTAL_BORROW};
      foreach (read_only[i]) begin
        axi_write(read_only[i], 32'hFFFF_FFFF, 4'hF);
        read_register(read_only[i]);
      end

      // addresses outside the map
      unmapped = '{16'h000C, 16'h0028, 16'h002C, 16'h003C, 16'h0050, 16'h00FC, 16'h010C, 16'h017C,
                   16'h0180, 16'h01F0, 16'h0200, 16'h07FC, 16'h1100, 16'h1FFC, 16'h3128, 16'h312C,
                   16'h3200, 16'h4000, 16'h8000, 16'hFFFC};
      foreach (unmapped[i]) begin
        fork
          axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF);
          read_register(unmapped[i]);
        join
      end
      read_register(SHARED_SIZE);
      read_register(index_address(511));

      // a working configuration, then counter reads and register reads under load
      set_pools(300000, 50000, 60000, 60000, 60000, 60000);
      set_profile(0, 7, 2000, 6000);
      set_profile(1, 0, 100, 0);
      set_profile(2, 13, 3000, 100000);
      set_profile(3, 6, 0, 9000);
      set_headroom_range(0, 63, 10000, 30000);
      set_lock(1, 9);
      write_register(REFRESH, 100);
      write_register(CONTROL, 1);
      for (int p = 0; p < 4; p++) begin
        generator_set(p, 850, 45, 16'hFFFF, 8'hFF, 64, 9600);
        generator_underflow[p] = 5;
      end
      for (int i = 0; i < 70; i++) begin
        pair = random_below(RNG_TEST, 512);
        case (random_below(RNG_TEST, 8))
          0: read_register(usage_address(pair / 8));
          1: read_register(STATUS);
          2: read_register(counter_address(pair) + 16'd4);
          3: write_register(index_address(pair), random_below(RNG_TEST, 4));
          default: read_counter(pair);
        endcase
      end

      // a read and a write at the same time
      fork
        write_register(QUANTA, 16'h7777);
        read_counter(random_below(RNG_TEST, 512));
      join
      fork
        write_register(factor_address(0), 8);
        read_register(factor_address(0));
      join

      // sticky underflow flags, written one to clear
      drain();
      for (int p = 0; p < 4; p++)
        push(p, 1, p, p, 16383);
      drain();
      read_register(ERRORS);
      axi_write(ERRORS, 32'h0000_0005, 4'h1);
      read_register(ERRORS);
      axi_write(ERRORS, 32'h0000_000F, 4'h0);
      read_register(ERRORS);
      axi_write(ERRORS, 32'hFFFF_FFFF, 4'hF);
      read_register(ERRORS);
      empty_pairs();
      for (int i = 0; i < 8; i++)
        read_counter(random_below(RNG_TEST, 512));
    endtask

    // a counter read that is still waiting for the core under a continuous stream
    bit [31:0] pending_data;
    bit [1:0] pending_resp;
    bit pending_done;
    bit pending_abandoned;
    int jobs_done;

    task start_pending_counter_read(int pair);
      int start;
      pending_done = 0;
      start = ar_count;
      fork
        begin
          bit [31:0] data;
          bit [1:0] resp;
          axi_read(counter_address(pair), data, resp);
          pending_data = data;
          pending_resp = resp;
          pending_abandoned = read_abandoned;
          pending_done = 1;
        end
      join_none
      while (ar_count == start)
        next_cycle();
      wait_cycles(12);
      if (pending_done)
        bench_fail("counter read served under a continuous stream");
    endtask

    // a STATUS read whose address is accepted at an axi_clk edge, with one clock of rst_n at that edge
    // (on_edge) or at the next clk edge
    task status_across_reset(bit on_edge);
      bit [31:0] data;
      bit [1:0] resp;
      int guard;
      jobs_done = 0;
      fork
        begin
          axi_read(STATUS, data, resp);
          jobs_done++;
        end
      join_none
      guard = 0;
      while (bus.s_axi_arready !== 1'b1) begin
        next_cycle();
        guard++;
        if (guard > 64)
          bench_fail("STATUS read never accepted");
      end
      if (bus.axi_clk !== 1'b1)
        bench_fail("arready rose between axi_clk edges");
      next_cycle();
      if (!on_edge)
        next_cycle();
      bus.rst_n = 0;
      next_cycle();
      bus.rst_n = 1;
      while (jobs_done < 1)
        next_cycle();
      if (on_edge && data !== 32'd1)
        bench_fail($sformatf("STATUS read at the edge of a one-clock core reset gave %h, expected 1", data));
    endtask

    // test: the core reset alone, in mid-traffic

    task test_core_reset();
      bit [31:0] data;
      bit [1:0] resp;
      set_pools(200000, 30000, 50000, 50000, 50000, 50000);
      set_profile(0, 7, 1000, 5000);
      set_profile(1, 9, 0, 20000);
      set_headroom_range(0, 63, 15000, 30000);
      set_lock(1, 6);
      write_register(REFRESH, 50);
      write_register(QUANTA, 16'h1234);
      write_register(CONTROL, 1);
      for (int p = 0; p < 4; p++) begin
        generator_set(p, 1000, 45, 16'hFFFF, 8'hFF, 64, 9600);
        generator_underflow[p] = 20;
      end
      wait_cycles(200);

      // one clock of reset on either phase of axi_clk, then three, with an update in the first clock after
      for (int round = 0; round < 4; round++) begin
        next_cycle();
        if (round == 1 && bus.axi_clk == 1)
          next_cycle();
        if (round == 2 && bus.axi_clk == 0)
          next_cycle();
        bus.rst_n = 0;
        wait_cycles(round == 3 ? 3 : 1);
        bus.rst_n = 1;
        wait_cycles(150);
      end

      // A counter read pending across a one-clock reset is answered with SLVERR. In round 0 rst_n is
      // low at an axi_clk edge, so that only the stretched core reset reaches the slave.
      for (int round = 0; round < 2; round++) begin
        for (int p = 0; p < 4; p++)
          generator_set(p, 1000, 45, 16'hFFFF, 8'hFF, 64, 9600);
        wait_cycles(30);
        start_pending_counter_read(pair_of(1, round, 3));
        require_slverr = 1;
        while (bus.axi_clk != round)
          next_cycle();
        bus.rst_n = 0;
        next_cycle();
        bus.rst_n = 1;
        generator_on[1] = 0;
        while (!pending_done)
          next_cycle();
        if (pending_resp !== SLVERR)
          bench_fail("counter read across a one-clock core reset was not answered with SLVERR");
        wait_cycles(40);
        read_counter(pair_of(1, round, 3));
        read_counter(pair_of(1, 5, 2));
        wait_cycles(100);
      end

      // STATUS shows a one-clock reset on either phase of axi_clk, with no counter read waiting
      for (int round = 0; round < 4; round++) begin
        status_across_reset(round % 2 == 0);
        wait_cycles(10 + round);
      end

      // The first updates after a reset meet the limit and the reserve bound exactly, one pipeline
      // per cycle of the pool totals path, so that every reset value on that path shows.
      drain();
      set_pools(9000, 5000, 1000000, 0, 0, 0);
      set_profile(0, 7, 0, 5000);
      for (int round = 0; round < 3; round++) begin
        next_cycle();
        if (round == 1 && bus.axi_clk == 0)
          next_cycle();
        jobs_done = 0;
        if (round == 2)
          fork
            begin
              read_register(TOTAL_BORROW);
              read_register(TOTAL_SHARED);
              jobs_done++;
            end
          join_none
        bus.rst_n = 0;
        next_cycle();
        bus.rst_n = 1;
        for (int i = 0; i < 5; i++)
          push(0, 0, 4 + i, i, 9000);
        for (int p = 1; p < 4; p++) begin
          push_idle(p, p - 1);
          push(p, 0, 4, 4, 5000);
          push(p, 0, 4, 4, 1);
        end
        if (round < 2)
          fork
            begin
              read_register(TOTAL_SHARED);
              read_register(pipe_borrow_address(round + 1));
              jobs_done++;
            end
          join_none
        while (jobs_done < 1)
          next_cycle();
        drain();
      end
      set_pools(200000, 30000, 50000, 50000, 50000, 50000);
      set_profile(0, 7, 1000, 5000);
      empty_pairs();

      // status, errors and a counter read while the core is held in reset
      drain();
      for (int p = 0; p < 4; p++)
        push(p, 1, 1, 1, 16383);
      drain();
      read_register(ERRORS);
      bus.rst_n = 0;
      wait_cycles(4);
      fork
        begin
          require_slverr = 1;
          axi_read(counter_address(pair_of(2, 3, 3)), data, resp);
          if (resp !== SLVERR)
            bench_fail("counter read during a core reset was not answered with SLVERR");
        end
      join
      read_register(STATUS);
      read_register(ERRORS);
      wait_cycles(6);
      bus.rst_n = 1;
      push(0, 0, 4, 4, 1500);
      push(1, 0, 4, 4, 1500);
      wait_cycles(6);
      read_register(STATUS);
      read_register(ERRORS);
      read_register(SHARED_SIZE);
      read_register(factor_address(1));
      for (int p = 0; p < 4; p++)
        generator_set(p, 800, 45, 16'hFFFF, 8'hFF, 64, 9600);
      wait_cycles(200);
      empty_pairs();

      // a core reset while every pair is locked clears the lock counts
      changes_after_reset();
      changes_after_reset();
    endtask

    // test: the AXI reset alone, in mid-traffic

    task test_axi_reset();
      int pair;
      int other;
      int start;
      int drops;
      set_pools(200000, 30000, 50000, 50000, 50000, 50000);
      for (int k = 0; k < PROFILES; k++)
        set_profile(k, 3 + k, 500 * k + 300, 4000 + 1000 * k);
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 4; i++)
          write_register(index_address(pair_of(p, 2 + 3 * i, i + p)), 1 + i + p);
      set_headroom_range(0, 63, 15000, 30000);
      set_lock(1, 4);
      write_register(QUANTA, 16'h4321);
      write_register(REFRESH, 40);
      write_register(CONTROL, 1);
      for (int p = 0; p < 4; p++)
        generator_set(p, 1000, 45, 16'hFFFF, 8'hFF, 64, 9600);
      wait_cycles(200);

      // a pending counter read is abandoned; a later read of another pair returns that pair's word
      pair = pair_of(0, 3, 3);
      other = pair_of(0, 12, 5);
      push(0, 0, 12, 5, 2500);
      wait_cycles(10);
      start_pending_counter_read(pair);
      next_axi_cycle();
      bus.axi_rst_n = 0;
      wait_cycles(6);
      next_axi_cycle();
      bus.axi_rst_n = 1;

      // with zero pools every enqueue of a byte or more is dropped, from the first clock on
      drops = drop_count;
      for (int p = 0; p < 4; p++) begin
        generator_on[p] = 0;
        push(p, 0, 1, 1, 1);
        push(p, 0, 1, 2, 9600);
      end
      wait_cycles(20);
      if (drop_count - drops < 8)
        bench_fail("an enqueue after axi_rst_n was admitted");
      if (pending_done && !pending_abandoned)
        bench_fail("a counter read pending across axi_rst_n got a response");
      read_register(ERRORS);
      read_counter(other);
      while (!pending_done)
        next_cycle();

      // paused pairs drain under zero pools and must be resumed once the issue is enabled again
      empty_pairs();
      write_register(CONTROL, 1);
      wait_cycles(40);
      for (int i = 0; i < 64; i++)
        if (last_xoff[i] != 0)
          bench_fail($sformatf("port %0d still paused after its pairs were drained", i));

      // an access in the first AXI cycle after the reset, writes and reads held through the reset
      for (int round = 0; round < 3; round++) begin
        for (int p = 0; p < 4; p++)
          generator_set(p, 950, 45, 16'hFFFF, 8'hFF, 64, 9600);
        next_axi_cycle();
        bus.axi_rst_n = 0;
        next_axi_cycle();
        jobs_done = 0;
        if (round == 0) begin
          fork
            begin
              write_register(SHARED_SIZE, 12345);
              jobs_done++;
            end
            begin
              read_register(STATUS);
              jobs_done++;
            end
          join_none
          next_axi_cycle();
          bus.axi_rst_n = 1;
        end else if (round == 1) begin
          fork
            begin
              write_register(QUANTA, 16'h5555);
              jobs_done++;
            end
            begin
              read_register(QUANTA);
              jobs_done++;
            end
          join_none
          next_axi_cycle();
          next_axi_cycle();
          bus.axi_rst_n = 1;
        end else begin
          next_axi_cycle();
          bus.axi_rst_n = 1;
          fork
            begin
              write_register(pool_address(2), 777);
              jobs_done++;
            end
            begin
              read_counter(pair_of(2, 1, 1));
              jobs_done++;
            end
          join_none
        end
        while (jobs_done < 2)
          next_cycle();
        read_register(SHARED_SIZE);
        read_register(QUANTA);
        read_register(pool_address(2));
        wait_cycles(40);
      end

      // a write accepted just before the reset is abandoned
      start = aw_count;
      jobs_done = 0;
      fork
        begin
          write_register(REFRESH, 99);
          jobs_done++;
        end
      join_none
      while (aw_count == start)
        next_cycle();
      bus.axi_rst_n = 0;
      next_axi_cycle();
      next_axi_cycle();
      bus.axi_rst_n = 1;
      while (jobs_done < 1)
        next_cycle();
      read_register(REFRESH);

      // the configuration is back at zero
      foreach (small_registers[i])
        read_register(small_registers[i]);
      for (int k = 0; k < PROFILES; k++) begin
        read_register(factor_address(k));
        read_register(guarantee_address(k));
        read_register(xon_address(k));
      end
      for (int p = 0; p < 4; p++)
        read_register(index_address(pair_of(p, 2 + 3 * p, 2 * p)));

      // a working configuration again, then traffic on pairs whose index was reset
      set_pools(200000, 30000, 50000, 50000, 50000, 50000);
      set_profile(0, 7, 1000, 5000);
      for (int k = 1; k < PROFILES; k++)
        set_profile(k, 1, 0, 0);
      set_headroom_range(0, 63, 15000, 30000);
      write_register(CONTROL, 1);
      for (int p = 0; p < 4; p++)
        generator_set(p, 700, 45, 16'b0010_0100_1001_0100, 8'hFF, 64, 9600);
      wait_cycles(150);
      empty_pairs();
    endtask

    // test: counters and registers near the top of their ranges

    task test_full_range();
      int pair;
      bit [63:0] counter_word;
      set_pools(26'h3FF_FFFF, 26'h3FF_FFFF, 0, 26'h3FF_FFFF, 26'h3FF_FFFF, 0);
      set_profile(0, 10, 0, 26'h3FF_FFFF);
      set_profile(1, 15, 18'h3_FFFF, 0);
      set_profile(2, 0, 0, 0);
      set_profile(3, 14, 100000, 26'h100_0000);
      for (int p = 0; p < 4; p++)
        write_register(headroom_address(p * 16 + 1), 20'hF_FFFF);
      write_register(index_address(pair_of(1, 1, 0)), 2);
      write_register(index_address(pair_of(2, 2, 0)), 1);
      write_register(index_address(pair_of(3, 3, 3)), 3);
      set_lock(0, 0);
      write_register(QUANTA, 16'hFFFF);
      write_register(REFRESH, 16'hFFFF);
      write_register(CONTROL, 1);

      // Shared usage past 2^25 on one pair, with the whole pipeline borrowed from the reserve.
      // Back-to-back updates are forwarded, so gaps of three clocks make the memory read data
      // show shared usage bits 19 to 24 set (at 2,032 updates), then bit 25 alone (at 2,060).
      for (int i = 0; i < 2032; i++)
        push(0, 0, 0, 0, 16383);
      push_idle(0, 3);
      for (int i = 0; i < 28; i++)
        push(0, 0, 0, 0, 16383);
      push_idle(0, 3);
      push(0, 1, 0, 0, 16383);
      for (int i = 0; i < 12; i++)
        push(0, 1, 0, 0, 16383);
      push_idle(0, 3);
      push(0, 1, 0, 0, 16383);
      // shared usage up to the limit, headroom usage up to the port size, then drops
      for (int i = 0; i < 110; i++)
        push(1, 0, 1, 0, 16383);
      // min-guarantee usage up to the guarantee
      for (int i = 0; i < 17; i++)
        push(2, 0, 2, 0, 16383);
      for (int i = 0; i < 30; i++)
        push(3, i % 3 == 2, 3, 3, 12000);
      fork
        begin
          wait_cycles(300);
          read_core_registers();
          read_counter(pair_of(1, 1, 0));
          read_counter(pair_of(2, 2, 0));
          read_register(usage_address(17));
        end
        wait_queues();
      join
      drain();
      read_core_registers();
      read_counter(pair_of(0, 0, 0));

      // every high bit falls again
      for (int p = 0; p < 3; p++) begin
        pair = pair_of(p, p, 0);
        counter_word = pair_word(pair);
        push(p, 1, p, 0, 16383);
        push(p, 1, p, 0, 16383);
      end
      drain();
      for (int p = 0; p < 4; p++)
        read_register(usage_address(p * 16 + 1));
      read_core_registers();
      bus.rst_n = 0;
      next_cycle();
      bus.rst_n = 1;
      for (int p = 0; p < 4; p++)
        generator_set(p, 800, 40, 16'hFFFF, 8'hFF, 8000, 16383);
      wait_cycles(150);
      empty_pairs();
    endtask

    // test: random configuration, traffic and register traffic

    task random_profile_index();
      int pair;
      int profile;
      pair = random_below(RNG_TEST, 512);
      profile = random_below(RNG_TEST, 8);
      write_register(index_address(pair), profile);
    endtask

    task random_lock();
      int ticks;
      int period;
      ticks = random_below(RNG_TEST, 8);
      period = random_below(RNG_TEST, 12);
      set_lock(ticks, period);
    endtask

    task random_configuration();
      int value [6];
      int code;
      int guarantee;
      int offset;
      for (int i = 0; i < 6; i++)
        value[i] = i == 0 ? random_range(RNG_TEST, 20000, 600000) :
                   i == 1 ? random_range(RNG_TEST, 0, 100000) : random_range(RNG_TEST, 5000, 200000);
      set_pools(value[0], value[1], value[2], value[3], value[4], value[5]);
      for (int k = 0; k < PROFILES; k++) begin
        code = random_below(RNG_TEST, 16);
        guarantee = random_below(RNG_TEST, 2) ? random_below(RNG_TEST, 8000) : 0;
        offset = random_below(RNG_TEST, 60000);
        set_profile(k, code, guarantee, offset);
      end
      for (int i = 0; i < 40; i++)
        random_profile_index();
      set_headroom_range(0, 63, 0, 50000);
      random_lock();
      write_register(REFRESH, random_below(RNG_TEST, 3) == 0 ? 0 : random_range(RNG_TEST, 5, 200));
      write_register(QUANTA, random_below(RNG_TEST, 65536));
      write_register(CONTROL, 1);
    endtask

    task random_register_access();
      int pair;
      int k;
      bit [15:0] addr;
      pair = random_below(RNG_TEST, 512);
      k = random_below(RNG_TEST, PROFILES);
      case (random_below(RNG_TEST, 16))
        0: read_counter(pair);
        1: read_counter(pair);
        2: read_register(usage_address(pair / 8));
        3: read_register(pipe_shared_address(pair / 128));
        4: read_register(pipe_borrow_address(pair / 128));
        5: read_register(random_below(RNG_TEST, 2) ? TOTAL_SHARED : TOTAL_BORROW);
        6: write_register(index_address(pair), random_below(RNG_TEST, 8));
        7: write_register(factor_address(k), random_below(RNG_TEST, 16));
        8: write_register(guarantee_address(k), random_below(RNG_TEST, 6000));
        9: write_register(xon_address(k), random_below(RNG_TEST, 60000));
        10: write_register(headroom_address(pair / 8), random_below(RNG_TEST, 50000));
        11: write_register(pool_address(pair / 128), random_range(RNG_TEST, 5000, 200000));
        12: begin
          addr = random_below(RNG_TEST, 2) ? SHARED_SIZE : RESERVE_SIZE;
          write_register(addr, random_range(RNG_TEST, 0, 400000));
        end
        13: read_register(16'(random_below(RNG_TEST, 16'h4000)) & 16'hFFFC);
        14: read_register(ERRORS);
        default: write_register(QUANTA, random_below(RNG_TEST, 65536));
      endcase
    endtask

    task test_random();
      bit done;
      int load;
      int release_share;
      bit [15:0] ports;
      bit [7:0] prios;
      int min_bytes;
      int max_bytes;
      random_configuration();
      for (int phase = 0; phase < 5; phase++) begin
        for (int p = 0; p < 4; p++) begin
          load = random_range(RNG_TEST, 300, 1000);
          release_share = random_range(RNG_TEST, 30, 60);
          ports = random_below(RNG_TEST, 3) == 0 ? 16'(next_random(RNG_TEST)) | 16'h0001 : 16'hFFFF;
          prios = random_below(RNG_TEST, 3) == 0 ? 8'(next_random(RNG_TEST)) | 8'h01 : 8'hFF;
          min_bytes = random_range(RNG_TEST, 0, 2000);
          max_bytes = random_range(RNG_TEST, 2000, 16383);
          generator_set(p, load, release_share, ports, prios, min_bytes, max_bytes);
          generator_special[p] = random_range(RNG_TEST, 0, 40);
          generator_edge[p] = random_range(RNG_TEST, 0, 30);
          generator_underflow[p] = random_below(RNG_TEST, 10);
        end
        done = 0;
        fork
          begin
            wait_cycles(500);
            done = 1;
          end
          while (!done) begin
            random_register_access();
            wait_cycles(random_below(RNG_TEST, 20));
          end
        join
        if (phase == 2) begin
          random_lock();
          write_register(REFRESH, random_range(RNG_TEST, 1, 100));
        end
      end
      drain();
      read_register(ERRORS);
      write_register(ERRORS, 32'hF);
      read_register(ERRORS);
      empty_pairs();
    endtask

    // start, reset, run the chosen test and finish

    task run();
      finished = 0;
      checking = 0;
      cycle = 0;
      period_ns = 1.176;
      if ($value$plusargs("period_ns=%f", period_ns)) begin
      end
      trace = $test$plusargs("trace");
      failures = 0;
      failure_limit = 1;
      if ($value$plusargs("failures=%d", failure_limit)) begin
      end
      test_name = "random";
      if ($value$plusargs("test=%s", test_name)) begin
      end
      seed = 1;
      if ($value$plusargs("seed=%d", seed)) begin
      end
      for (int i = 0; i < 7; i++)
        rng[i] = 64'h9E37_79B9_7F4A_7C15 * longint'(seed * 8 + i + 1) ^ 64'h2545_F491_4F6C_DD1D;
      axi_slot_time = -1.0;
      aw_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      axi_reset_count = 0;
      last_bresp = 0;
      last_rdata = 0;
      last_rresp = 0;
      write_busy = 0;
      write_abandoned = 0;
      commit_pending = 0;
      commit_at_edge = 0;
      commit_address = 0;
      commit_data = 0;
      commit_strobe = 0;
      bvalid_expected = 0;
      bresp_expected = 0;
      read_window = 0;
      read_accepted = 0;
      read_data_seen = 0;
      read_abandoned = 0;
      read_address = 0;
      read_data_held = 0;
      read_resp_held = 0;
      read_reset_seen = 0;
      require_slverr = 0;
      status_window = 0;
      snapshot_known = 0;
      axi_outputs_before = 0;
      axi_outputs_seen = 0;
      axi_edge_before = 0;
      bresp_idle = 0;
      rdata_idle = 0;
      rresp_idle = 0;
      awready_before = 0;
      arready_before = 0;
      rvalid_before = 0;
      rready_before = 0;
      counter_reads_ok = 0;
      counter_reads_error = 0;
      latency_min = 1000;
      latency_max = 0;
      admits_counted = 0;
      counting_admits = 0;
      drop_count = 0;
      underflow_count = 0;
      frame_count = 0;
      refresh_frames = 0;
      last_reset_cycle = 0;
      issue_enabled_cycle = 0;
      for (int i = 0; i < 4; i++) begin
        pool_count[i] = 0;
        generator_on[i] = 0;
        generator_load[i] = 0;
        generator_release[i] = 0;
        generator_ports[i] = 16'hFFFF;
        generator_prios[i] = 8'hFF;
        generator_min[i] = 64;
        generator_max[i] = 1500;
        generator_special[i] = 0;
        generator_edge[i] = 0;
        generator_underflow[i] = 0;
      end
      for (int i = 0; i < 64; i++) begin
        last_xoff[i] = 0;
        last_frame_cycle[i] = -1;
      end
      for (int i = 0; i < 512; i++) begin
        frame_change_cycle[i] = 0;
        first_headroom_cycle[i] = -1;
      end
      bus.rst_n = 0;
      bus.axi_rst_n = 0;
      bus.scan_in = 0;
      bus.s_axi_awvalid = 0;
      bus.s_axi_awaddr = 0;
      bus.s_axi_wvalid = 0;
      bus.s_axi_wdata = 0;
      bus.s_axi_wstrb = 0;
      bus.s_axi_bready = 0;
      bus.s_axi_arvalid = 0;
      bus.s_axi_araddr = 0;
      bus.s_axi_rready = 0;
      model = new();

      // both resets, with the pulse of the test enable, then the outputs are checked
      wait_cycles(5);
      checking = 1;
      wait_cycles(4);
      next_axi_cycle();
      bus.axi_rst_n = 1;
      changes_after_reset();

      // both resets again, so that every test starts from zero
      drain(4);
      next_axi_cycle();
      bus.rst_n = 0;
      bus.axi_rst_n = 0;
      wait_cycles(3);
      next_axi_cycle();
      bus.rst_n = 1;
      bus.axi_rst_n = 1;
      wait_cycles(2);

      case (test_name)
        "workload": test_workload();
        "incast": test_incast();
        "pools": test_pools();
        "pause_lock": test_pause_lock();
        "axi": test_axi();
        "core_reset": test_core_reset();
        "axi_reset": test_axi_reset();
        "random": test_random();
        "full_range": test_full_range();
        "headroom_port": test_headroom_port();
        default: bench_fail($sformatf("unknown test %s", test_name));
      endcase
      drain(20);
      read_core_registers();

      if (latency_min != latency_max)
        bench_fail($sformatf("admit latency varies from %0d to %0d", latency_min, latency_max));
      $display("admits by pool %0d %0d %0d %0d, drops %0d, underflows %0d, pause frames %0d (refresh %0d), state changes %0d, counter reads %0d ok %0d error",
               pool_count[0], pool_count[1], pool_count[2], pool_count[3], drop_count, underflow_count,
               frame_count, refresh_frames, model.changes, counter_reads_ok, counter_reads_error);
      if (test_name == "workload")
        $display("FIGURE admit_latency_cycles %0d", latency_max);
      $display("FIGURE cycles %0d", cycle);
      finished = 1;
      if (failures > 0)
        $fatal(1, "bench failed");
      $display("BENCH PASS");
      $finish;
    endtask

  endclass

  bench tb;

  // clocks
  initial begin
    bus.clk = 0;
    bus.axi_clk = 0;
    period_ns = 1.176;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    forever begin
      #(period_ns / 2.0);
      bus.clk = 1;
      bus.axi_clk = !bus.axi_clk;
      #(period_ns / 2.0);
      bus.clk = 0;
    end
  end

  always @(negedge bus.clk)
    if (tb != null)
      tb.monitor();

  // The clock gates' test enable is pulsed under both resets, where every gate is open anyway,
  // so that it toggles once. It is driven here and not by the bench class, because toggle
  // coverage in Verilator does not see changes made by class code.
  initial begin
    bus.scan_en = 1'b0;
    @(posedge bus.clk);
    #(period_ns / 8.0);
    bus.scan_en = 1'b1;
    repeat (2) @(posedge bus.clk);
    #(period_ns / 8.0);
    bus.scan_en = 1'b0;
  end

  initial begin
    tb = new(bus);
    fork
      tb.drive_updates();
      tb.run();
    join
  end

endmodule
