package hrm_model_pkg;

  localparam int PIPES = 4;
  localparam int PAIRS = 512;
  localparam int PORTS = 64;
  localparam int PROFILES = 5;
  localparam int INDEX_BITS = 3;
  localparam int LATENCY = 7;

  // clocks between a timer reaching its count and the pulse acting on the pairs and ports
  localparam int REFRESH_DELAY = 1;
  localparam int TICK_DELAY = 1;

  localparam bit [1:0] OKAY = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;
  localparam bit [1:0] DECERR = 2'd3;

  localparam bit [1:0] HOLD = 2'd0;
  localparam bit [1:0] SET = 2'd1;
  localparam bit [1:0] CLEAR = 2'd2;

  // register kinds of the address map
  localparam int REG_NONE = 0;
  localparam int REG_CONFIG = 1;
  localparam int REG_STATUS = 2;
  localparam int REG_ERRORS = 3;
  localparam int REG_COUNTER_LOW = 4;
  localparam int REG_COUNTER_HIGH = 5;
  localparam int REG_CORE = 6;

  typedef struct packed {
    bit valid;
    bit is_release;
    bit [3:0] port;
    bit [2:0] prio;
    bit [13:0] bytes;
  } update_t;

  typedef struct packed {
    update_t update;
    bit [28:0] limit;
    bit [25:0] xon_offset;
    bit [17:0] guarantee;
    bit admit;
    bit [1:0] pool;
    bit refused;
    bit [63:0] word;
    bit [1:0] command;
  } slot_t;

  typedef struct packed {
    bit valid;
    bit [3:0] port;
    bit [7:0] xoff;
    bit [15:0] quanta;
  } pause_t;

  function automatic int pair_of(int pipe, int port, int prio);
    return pipe * 128 + port * 8 + prio;
  endfunction

  function automatic bit [17:0] word_min(bit [63:0] word);
    return word[17:0];
  endfunction

  function automatic bit [25:0] word_shared(bit [63:0] word);
    return word[43:18];
  endfunction

  function automatic bit [19:0] word_headroom(bit [63:0] word);
    return word[63:44];
  endfunction

  function automatic bit [63:0] make_word(longint unsigned m, longint unsigned s, longint unsigned h);
    bit [63:0] word;
    word[17:0] = m[17:0];
    word[43:18] = s[25:0];
    word[63:44] = h[19:0];
    return word;
  endfunction

  class hrm_model;

    // configuration registers, content in the current cycle
    bit control;
    bit [25:0] shared_size;
    bit [25:0] reserve_size;
    bit [15:0] quanta;
    bit [15:0] refresh;
    bit [2:0] lock_ticks;
    bit [15:0] lock_period;
    bit [25:0] pool_size [PIPES];
    bit [3:0] factor [PROFILES];
    bit [17:0] guarantee [PROFILES];
    bit [25:0] xon_offset [PROFILES];
    bit [INDEX_BITS-1:0] profile_index [PAIRS];
    bit [19:0] headroom_size [PORTS];

    // counters and usage
    bit [3:0] errors;
    bit [63:0] word [PAIRS];
    bit [19:0] headroom_usage [PORTS];
    // ports holding headroom bytes, one clock behind the counters
    bit headroom_busy [PORTS];
    bit [27:0] pipe_shared [PIPES];

    // pool totals path, index 0 is one cycle old
    bit [27:0] old_shared [PIPES][3];
    bit [27:0] old_borrow [PIPES][3];
    bit [25:0] shared_size_before;

    // update stages, slot d holds the update d cycles after its capture
    slot_t slot [PIPES][LATENCY + 1];

    // pause, lock and generators
    bit pause_state [PAIRS];
    bit target [PAIRS];
    bit [2:0] lock_count [PAIRS];
    bit [7:0] sent [PORTS];
    bit refresh_due [PORTS];
    bit [3:0] pointer [PIPES];
    pause_t pause_pipe [PIPES][2];
    bit [15:0] lock_timer;
    bit [15:0] refresh_timer;
    bit [1:0] tick_pipe;
    bit [1:0] pulse_pipe;

    // core reset as the slave sees it
    bit [1:0] reset_history;

    // outputs in the current cycle
    bit adm_valid [PIPES];
    bit adm_admit [PIPES];
    bit [1:0] adm_pool [PIPES];
    pause_t pause_out [PIPES];

    // facts of the last step, for the testbench
    longint unsigned cycle;
    bit last_tick;
    bit last_pulse;
    bit stage_l_empty [PIPES];
    int changes;
    int lock_end_updates;

    // lock spacing assertion
    longint unsigned last_change [PAIRS];
    longint unsigned change_gap [PAIRS];
    longint unsigned lock_config_cycle;
    bit failed;
    string failure;

    function new();
      cycle = 0;
      failed = 0;
      failure = "";
      changes = 0;
      lock_end_updates = 0;
      last_tick = 0;
      last_pulse = 0;
      reset_history = 2'b11;
      lock_config_cycle = 0;
      for (int i = 0; i < PAIRS; i++) begin
        last_change[i] = 0;
        change_gap[i] = 0;
      end
      axi_reset();
      core_reset();
      shared_size_before = 0;
    endfunction

    function void axi_reset();
      control = 0;
      shared_size = 0;
      reserve_size = 0;
      quanta = 0;
      refresh = 0;
      lock_ticks = 0;
      lock_period = 0;
      for (int p = 0; p < PIPES; p++)
        pool_size[p] = 0;
      for (int k = 0; k < PROFILES; k++) begin
        factor[k] = 0;
        guarantee[k] = 0;
        xon_offset[k] = 0;
      end
      for (int i = 0; i < PAIRS; i++)
        profile_index[i] = 0;
      for (int i = 0; i < PORTS; i++)
        headroom_size[i] = 0;
      lock_config_cycle = cycle;
    endfunction

    function void core_reset();
      errors = 0;
      for (int i = 0; i < PAIRS; i++) begin
        word[i] = 0;
        pause_state[i] = 0;
        target[i] = 0;
        lock_count[i] = 0;
      end
      for (int i = 0; i < PORTS; i++) begin
        headroom_usage[i] = 0;
        headroom_busy[i] = 0;
        sent[i] = 0;
        refresh_due[i] = 0;
      end
      for (int p = 0; p < PIPES; p++) begin
        pipe_shared[p] = 0;
        pointer[p] = 0;
        for (int d = 0; d < 3; d++) begin
          old_shared[p][d] = 0;
          old_borrow[p][d] = 0;
        end
        for (int d = 0; d <= LATENCY; d++)
          slot[p][d] = '0;
        pause_pipe[p][0] = '0;
        pause_pipe[p][1] = '0;
      end
      lock_timer = 0;
      refresh_timer = 0;
      tick_pipe = 0;
      pulse_pipe = 0;
      lock_config_cycle = cycle;
      update_outputs();
    endfunction

    // address map

    function int kind(bit [15:0] addr);
      int offset;
      if (addr[1:0] != 0)
        return REG_NONE;
      case (addr)
        16'h0000, 16'h0010, 16'h0014, 16'h0018, 16'h001C, 16'h0020, 16'h0024,
        16'h0040, 16'h0044, 16'h0048, 16'h004C:
          return REG_CONFIG;
        16'h0004:
          return REG_STATUS;
        16'h0008:
          return REG_ERRORS;
        16'h3120, 16'h3124:
          return REG_CORE;
        default: ;
      endcase
      if (addr >= 16'h0100 && addr < 16'h0100 + 16 * PROFILES) begin
        offset = addr[3:0];
        return offset < 12 ? REG_CONFIG : REG_NONE;
      end
      if (addr >= 16'h0800 && addr < 16'h1000)
        return REG_CONFIG;
      if (addr >= 16'h1000 && addr < 16'h1100)
        return REG_CONFIG;
      if (addr >= 16'h2000 && addr < 16'h3000)
        return addr[2] ? REG_COUNTER_HIGH : REG_COUNTER_LOW;
      if (addr >= 16'h3000 && addr < 16'h3120)
        return REG_CORE;
      return REG_NONE;
    endfunction

    function bit [1:0] response(bit [15:0] addr);
      return kind(addr) == REG_NONE ? DECERR : OKAY;
    endfunction

    // configuration and read-only registers as held in the current cycle
    function bit [31:0] read_value(bit [15:0] addr);
      int index;
      bit [31:0] value;
      value = 0;
      case (kind(addr))
        REG_CONFIG: begin
          if (addr < 16'h0100) begin
            case (addr)
              16'h0000: value = control;
              16'h0010: value = shared_size;
              16'h0014: value = reserve_size;
              16'h0018: value = quanta;
              16'h001C: value = refresh;
              16'h0020: value = lock_ticks;
              16'h0024: value = lock_period;
              default: value = pool_size[addr[3:2]];
            endcase
          end else if (addr < 16'h0800) begin
            index = (addr - 16'h0100) >> 4;
            case (addr[3:2])
              2'd0: value = factor[index];
              2'd1: value = guarantee[index];
              default: value = xon_offset[index];
            endcase
          end else if (addr < 16'h1000) begin
            value = profile_index[(addr - 16'h0800) >> 2];
          end else begin
            value = headroom_size[(addr - 16'h1000) >> 2];
          end
        end
        REG_STATUS:
          value = {31'd0, |reset_history};
        REG_ERRORS:
          value = errors;
        REG_CORE: begin
          if (addr < 16'h3100)
            value = headroom_usage[(addr - 16'h3000) >> 2];
          else if (addr < 16'h3110)
            value = pipe_shared[addr[3:2]];
          else if (addr < 16'h3120)
            value = borrow_of(addr[3:2]);
          else if (addr == 16'h3120)
            value = total_shared();
          else
            value = total_borrow();
        end
        default:
          value = 0;
      endcase
      return value;
    endfunction

    // other values that a read of a core register may see during its transfer
    function bit [31:0] read_value_alternative(bit [15:0] addr);
      if (addr >= 16'h3110 && addr < 16'h3120)
        return old_borrow[addr[3:2]][0];
      return read_value(addr);
    endfunction

    function bit [27:0] borrow_of(int pipe);
      return pipe_shared[pipe] > pool_size[pipe] ? pipe_shared[pipe] - pool_size[pipe] : 28'd0;
    endfunction

    // centre adder register content, two cycles behind the pipelines
    function bit [29:0] total_shared();
      longint unsigned sum;
      sum = 0;
      for (int p = 0; p < PIPES; p++)
        sum += old_shared[p][1];
      return sum[29:0];
    endfunction

    function bit [29:0] total_borrow();
      longint unsigned sum;
      sum = 0;
      for (int p = 0; p < PIPES; p++)
        sum += old_borrow[p][1];
      return sum[29:0];
    endfunction

    // a write that lands at the end of the current cycle
    function void write(bit [15:0] addr, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] mask;
      bit [31:0] value;
      int index;
      for (int b = 0; b < 4; b++)
        mask[8 * b +: 8] = strobe[b] ? 8'hFF : 8'h00;
      case (kind(addr))
        REG_ERRORS:
          errors = errors & ~(data[3:0] & mask[3:0]);
        REG_CONFIG: begin
          value = (read_value(addr) & ~mask) | (data & mask);
          if (addr < 16'h0100) begin
            case (addr)
              16'h0000: control = value[0];
              16'h0010: shared_size = value[25:0];
              16'h0014: reserve_size = value[25:0];
              16'h0018: quanta = value[15:0];
              16'h001C: refresh = value[15:0];
              16'h0020: begin
                lock_ticks = value[2:0];
                lock_config_cycle = cycle;
              end
              16'h0024: begin
                lock_period = value[15:0];
                lock_config_cycle = cycle;
              end
              default: pool_size[addr[3:2]] = value[25:0];
            endcase
          end else if (addr < 16'h0800) begin
            index = (addr - 16'h0100) >> 4;
            case (addr[3:2])
              2'd0: factor[index] = value[3:0];
              2'd1: guarantee[index] = value[17:0];
              default: xon_offset[index] = value[25:0];
            endcase
          end else if (addr < 16'h1000) begin
            profile_index[(addr - 16'h0800) >> 2] = value[INDEX_BITS-1:0];
          end else begin
            headroom_size[(addr - 16'h1000) >> 2] = value[19:0];
          end
        end
        default: ;
      endcase
    endfunction

    // limit of a profile against a free pool
    function bit [28:0] limit_of(bit [25:0] free_pool, bit [3:0] code);
      int f;
      bit [28:0] wide;
      f = code > 10 ? 10 : code;
      wide = free_pool;
      if (f < 7)
        return wide >> (7 - f);
      return wide << (f - 7);
    endfunction

    function bit [2:0] ticks_now();
      return lock_ticks == 7 ? 3'd6 : lock_ticks;
    endfunction

    function bit [7:0] vector(int port_index);
      bit [7:0] v;
      for (int i = 0; i < 8; i++)
        v[i] = pause_state[port_index * 8 + i];
      return v;
    endfunction

    // stage L: profile and limit
    function void stage_l(int pipe, bit [25:0] free_pool);
      int pair;
      int profile;
      pair = pair_of(pipe, slot[pipe][1].update.port, slot[pipe][1].update.prio);
      profile = profile_index[pair];
      if (profile >= PROFILES) begin
        slot[pipe][1].limit = limit_of(free_pool, 4'd0);
        slot[pipe][1].xon_offset = 0;
        slot[pipe][1].guarantee = 0;
      end else begin
        slot[pipe][1].limit = limit_of(free_pool, factor[profile]);
        slot[pipe][1].xon_offset = xon_offset[profile];
        slot[pipe][1].guarantee = guarantee[profile];
      end
    endfunction

    // stage A: admission against the pair word, the port and the pipeline
    function void stage_a(int pipe, longint unsigned others);
      slot_t entry;
      int pair;
      int port_index;
      longint unsigned m, s, h, b, u, pool, over, port_usage;
      bit pool_ok;
      entry = slot[pipe][2];
      pair = pair_of(pipe, entry.update.port, entry.update.prio);
      port_index = pipe * 16 + entry.update.port;
      m = word_min(word[pair]);
      s = word_shared(word[pair]);
      h = word_headroom(word[pair]);
      b = entry.update.bytes;
      u = pipe_shared[pipe];
      pool = pool_size[pipe];
      port_usage = headroom_usage[port_index];
      entry.refused = 0;
      if (!entry.update.is_release) begin
        if (m + b <= entry.guarantee) begin
          m += b;
          entry.admit = 1;
          entry.pool = 0;
        end else begin
          over = u + b > pool ? u + b - pool : 0;
          pool_ok = (u + b <= pool) || (others + over <= reserve_size);
          if (s + b <= entry.limit && pool_ok) begin
            s += b;
            u += b;
            entry.admit = 1;
            entry.pool = 1;
          end else begin
            entry.refused = 1;
            if (port_usage + b <= headroom_size[port_index]) begin
              h += b;
              port_usage += b;
              entry.admit = 1;
              entry.pool = 2;
            end else begin
              entry.admit = 0;
              entry.pool = 3;
            end
          end
        end
      end else begin
        entry.pool = h > 0 ? 2 : (s > 0 ? 1 : 0);
        entry.admit = 1;
        if (b <= h) begin
          h -= b;
          port_usage -= b;
        end else if (b <= h + s) begin
          port_usage -= h;
          u -= b - h;
          s = h + s - b;
          h = 0;
        end else if (b <= h + s + m) begin
          port_usage -= h;
          u -= s;
          m = h + s + m - b;
          s = 0;
          h = 0;
        end else begin
          port_usage -= h;
          u -= s;
          m = 0;
          s = 0;
          h = 0;
          entry.admit = 0;
          errors[pipe] = 1;
        end
      end
      word[pair] = make_word(m, s, h);
      entry.word = word[pair];
      headroom_usage[port_index] = port_usage[19:0];
      pipe_shared[pipe] = u[27:0];
      slot[pipe][2] = entry;
    endfunction

    // stage W: pause command from the usage after the update
    function void stage_w(int pipe);
      slot_t entry;
      longint unsigned s, h, xon_level;
      entry = slot[pipe][3];
      s = word_shared(entry.word);
      h = word_headroom(entry.word);
      xon_level = entry.limit > entry.xon_offset ? entry.limit - entry.xon_offset : 0;
      if (h > 0 || (s > 0 && (s >= entry.limit || entry.refused)))
        entry.command = SET;
      else if (h == 0 && s <= xon_level)
        entry.command = CLEAR;
      else
        entry.command = HOLD;
      slot[pipe][3] = entry;
    endfunction

    function void update_outputs();
      for (int p = 0; p < PIPES; p++) begin
        adm_valid[p] = slot[p][LATENCY].update.valid;
        adm_admit[p] = slot[p][LATENCY].update.valid & slot[p][LATENCY].admit;
        adm_pool[p] = slot[p][LATENCY].update.valid ? slot[p][LATENCY].pool : 2'd0;
        pause_out[p] = pause_pipe[p][1];
      end
    endfunction

    // one rising edge of clk: the end of the current cycle
    function void step(bit rst_n, update_t updates [PIPES]);
      bit tick;
      bit pulse;
      bit timer_tick;
      bit timer_pulse;
      bit [2:0] ticks;
      longint unsigned total, free_pool, period;
      longint unsigned others [PIPES];
      bit [1:0] command [PAIRS];
      bit in_stage_p [PAIRS];
      bit busy_next [PORTS];
      pause_t chosen [PIPES];
      bit [7:0] v;
      int port_index;
      int pair;
      bit next_target;
      bit wanted;
      bit [2:0] count;

      // timers and lock length
      timer_tick = lock_timer >= lock_period;
      timer_pulse = refresh != 0 && refresh_timer >= refresh - 1;
      tick = TICK_DELAY == 0 ? timer_tick : tick_pipe[TICK_DELAY - 1];
      pulse = REFRESH_DELAY == 0 ? timer_pulse : pulse_pipe[REFRESH_DELAY - 1];
      ticks = lock_ticks == 7 ? 3'd6 : lock_ticks;
      period = lock_period + 1;
      last_tick = tick;
      last_pulse = pulse;

      // free pool of this cycle
      total = 0;
      for (int q = 0; q < PIPES; q++)
        total += old_shared[q][2];
      free_pool = shared_size_before > total ? shared_size_before - total : 0;

      // pause arbitration on this cycle's vectors
      for (int p = 0; p < PIPES; p++) begin
        chosen[p] = '0;
        for (int i = 0; i < 16; i++) begin
          port_index = p * 16 + ((pointer[p] + i) % 16);
          v = vector(port_index);
          if (!chosen[p].valid && control && (v != sent[port_index] || (refresh_due[port_index] && v != 0))) begin
            chosen[p].valid = 1;
            chosen[p].port = port_index % 16;
            chosen[p].xoff = v;
            chosen[p].quanta = quanta;
          end
        end
      end
      for (int i = 0; i < PORTS; i++)
        if (pulse && vector(i) != 0)
          refresh_due[i] = 1;
      for (int p = 0; p < PIPES; p++)
        if (chosen[p].valid) begin
          port_index = p * 16 + chosen[p].port;
          sent[port_index] = chosen[p].xoff;
          refresh_due[port_index] = 0;
          pointer[p] = chosen[p].port + 1;
        end

      // update stages
      for (int i = 0; i < PAIRS; i++) begin
        command[i] = HOLD;
        in_stage_p[i] = 0;
      end
      for (int p = 0; p < PIPES; p++) begin
        stage_l_empty[p] = !slot[p][1].update.valid;
        if (slot[p][4].update.valid) begin
          pair = pair_of(p, slot[p][4].update.port, slot[p][4].update.prio);
          command[pair] = slot[p][4].command;
          in_stage_p[pair] = 1;
        end
        if (slot[p][3].update.valid)
          stage_w(p);
      end
      for (int i = 0; i < PORTS; i++)
        busy_next[i] = headroom_usage[i] != 0;
      for (int p = 0; p < PIPES; p++) begin
        others[p] = 0;
        for (int q = 0; q < PIPES; q++)
          if (q != p)
            others[p] += old_borrow[q][2];
      end
      for (int p = 0; p < PIPES; p++) begin
        if (slot[p][1].update.valid)
          stage_l(p, free_pool[25:0]);
        old_shared[p][2] = old_shared[p][1];
        old_shared[p][1] = old_shared[p][0];
        old_shared[p][0] = pipe_shared[p];
        old_borrow[p][2] = old_borrow[p][1];
        old_borrow[p][1] = old_borrow[p][0];
        old_borrow[p][0] = borrow_of(p);
        if (slot[p][2].update.valid)
          stage_a(p, others[p]);
      end
      shared_size_before = shared_size;

      // lock and pause state of every pair
      for (int i = 0; i < PAIRS; i++) begin
        next_target = command[i] == SET ? 1'b1 : (command[i] == CLEAR ? 1'b0 : target[i]);
        wanted = next_target || headroom_busy[i / 8];
        count = (tick && lock_count[i] > 0) ? lock_count[i] - 1 : lock_count[i];
        if (in_stage_p[i] && tick && lock_count[i] == 1)
          lock_end_updates++;
        if (count == 0 && wanted != pause_state[i]) begin
          if (last_change[i] > lock_config_cycle && cycle - last_change[i] < change_gap[i]) begin
            failed = 1;
            $sformat(failure, "pair %0d changed state twice within %0d clocks (cycles %0d and %0d)",
                     i, change_gap[i] - 1, last_change[i], cycle);
          end
          pause_state[i] = wanted;
          lock_count[i] = ticks + 1;
          last_change[i] = cycle;
          change_gap[i] = ticks * period + 1;
          changes++;
        end else begin
          lock_count[i] = count;
        end
        target[i] = next_target;
      end

      for (int i = 0; i < PORTS; i++)
        headroom_busy[i] = busy_next[i];

      // timers
      lock_timer = timer_tick ? 16'd0 : lock_timer + 16'd1;
      refresh_timer = (timer_pulse || refresh == 0) ? 16'd0 : refresh_timer + 16'd1;
      tick_pipe = {tick_pipe[0], timer_tick};
      pulse_pipe = {pulse_pipe[0], timer_pulse};

      // advance the stages and take the new updates
      for (int p = 0; p < PIPES; p++) begin
        for (int d = LATENCY; d > 1; d--)
          slot[p][d] = slot[p][d - 1];
        slot[p][1] = '0;
        slot[p][1].update = updates[p];
        pause_pipe[p][1] = pause_pipe[p][0];
        pause_pipe[p][0] = chosen[p];
      end

      reset_history = {reset_history[0], !rst_n};
      if (!rst_n)
        core_reset();
      cycle++;
      update_outputs();
    endfunction

  endclass

endpackage
