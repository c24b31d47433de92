module hrm_pipe #(
    parameter PIPE = 0,
    parameter PROFILES = 8,
    parameter INDEX_BITS = (PROFILES > 8) ? 4 : (PROFILES > 4) ? 3 : 2
) (
    input clk,
    input rst_n,
    input axi_clk,
    input axi_rst_n,
    input scan_en,

    // update stream
    input upd_valid,
    input upd_release,
    input [3:0] upd_port,
    input [2:0] upd_prio,
    input [13:0] upd_bytes,

    // admit stream
    output adm_valid,
    output adm_admit,
    output [1:0] adm_pool,

    // pause stream
    output pause_valid,
    output [3:0] pause_port,
    output [7:0] pause_xoff,
    output [15:0] pause_quanta,

    // block configuration, axi_clk registers
    input [PROFILES*4-1:0] prof_factor,
    input [PROFILES*18-1:0] prof_guarantee,
    input [PROFILES*26-1:0] prof_xon_offset,
    input [25:0] shared_size,
    input [25:0] reserve_size,
    input [25:0] pool_size,
    input [15:0] quanta,
    input pause_enable,
    input [2:0] lock_ticks,

    // block timers, clk
    input lock_tick,
    input refresh_pulse,

    // configuration write and read port, axi_clk
    input cfg_we,
    input [15:2] cfg_addr,
    input [31:0] cfg_wdata,
    input [3:0] cfg_wstrb,
    input [15:2] cfg_raddr,
    output [31:0] cfg_rdata,
    output cfg_rhit,

    // pool totals
    output [27:0] shared_usage,
    output [27:0] near_shared,
    output [27:0] near_borrow,
    input [29:0] centre_shared,
    input [29:0] centre_borrow,

    // counter read
    input rd_req,
    input [8:0] rd_pair,
    output rd_done,
    output [63:0] rd_word,

    // release underflow, one clk pulse
    output underflow
);

// stage L
wire l_valid;
wire read_enter;
wire [6:0] lookup_pair;
wire lookup_written;
wire [INDEX_BITS-1:0] lookup_index;
wire [25:0] free_pool;
wire bank0_read;
wire bank1_read;
wire [5:0] bank_address;

// stage A
wire a_valid;
wire a_read;
wire a_release;
wire [3:0] a_port;
wire [2:0] a_prio;
wire [13:0] a_bytes;
wire [17:0] a_guarantee;
wire [28:0] a_limit;
wire [25:0] a_xon_offset;
wire a_select_w;
wire a_select_x;
wire a_select_bank0;
wire a_select_bank1;
wire [63:0] bank0_data;
wire [63:0] bank1_data;
wire [19:0] port_usage;
wire [19:0] port_size;
wire [19:0] port_usage_next;
wire [15:0] headroom_busy;
wire [29:0] others_borrow;
wire [63:0] a_word;

// stage W
wire w_valid;
wire [6:0] w_pair;
wire [63:0] w_word;
wire [28:0] w_limit;
wire [25:0] w_xon_offset;
wire w_refused;
wire w_admit;
wire [1:0] w_pool;

// stages P and T
wire p_valid;
wire p_set;
wire p_clear;
wire [6:0] p_pair;
wire p_admit;
wire [1:0] p_pool;
wire [127:0] pause;
wire issue_valid;
wire [3:0] issue_port;
wire [7:0] issue_xoff;
wire [15:0] issue_quanta;

// register reads
wire [31:0] lookup_rdata;
wire lookup_rhit;
wire [31:0] headroom_rdata;
wire headroom_rhit;

hrm_counter_read #(
    .PIPE(PIPE)
) u_counter_read (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rd_req(rd_req),
    .rd_pipe(rd_pair[8:7]),
    .stage_l_busy(l_valid),
    .read_enter(read_enter),
    .a_read(a_read),
    .a_word(a_word),
    .rd_done(rd_done),
    .rd_word(rd_word)
);

hrm_lookup #(
    .PIPE(PIPE),
    .INDEX_BITS(INDEX_BITS)
) u_lookup (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .scan_en(scan_en),
    .lookup_pair(lookup_pair),
    .lookup_written(lookup_written),
    .lookup_index(lookup_index),
    .write_valid(w_valid),
    .write_pair(w_pair),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_raddr(cfg_raddr),
    .cfg_rdata(lookup_rdata),
    .cfg_rhit(lookup_rhit)
);

hrm_stage_l #(
    .PROFILES(PROFILES),
    .INDEX_BITS(INDEX_BITS)
) u_stage_l (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .upd_valid(upd_valid),
    .upd_release(upd_release),
    .upd_port(upd_port),
    .upd_prio(upd_prio),
    .upd_bytes(upd_bytes),
    .rd_req(rd_req),
    .rd_pair(rd_pair[6:0]),
    .l_valid(l_valid),
    .read_enter(read_enter),
    .lookup_pair(lookup_pair),
    .lookup_written(lookup_written),
    .lookup_index(lookup_index),
    .prof_factor(prof_factor),
    .prof_guarantee(prof_guarantee),
    .prof_xon_offset(prof_xon_offset),
    .free_pool(free_pool),
    .w_valid(w_valid),
    .w_pair(w_pair),
    .bank0_read(bank0_read),
    .bank1_read(bank1_read),
    .bank_address(bank_address),
    .a_valid(a_valid),
    .a_read(a_read),
    .a_release(a_release),
    .a_port(a_port),
    .a_prio(a_prio),
    .a_bytes(a_bytes),
    .a_guarantee(a_guarantee),
    .a_limit(a_limit),
    .a_xon_offset(a_xon_offset),
    .a_select_w(a_select_w),
    .a_select_x(a_select_x),
    .a_select_bank0(a_select_bank0),
    .a_select_bank1(a_select_bank1)
);

// counter banks, ports 0 to 7 and 8 to 15
hrm_sram u_bank0 (
    .clk(clk),
    .read_enable(bank0_read),
    .read_address(bank_address),
    .read_data(bank0_data),
    .write_enable(w_valid && !w_pair[6]),
    .write_address(w_pair[5:0]),
    .write_data(w_word)
);

hrm_sram u_bank1 (
    .clk(clk),
    .read_enable(bank1_read),
    .read_address(bank_address),
    .read_data(bank1_data),
    .write_enable(w_valid && w_pair[6]),
    .write_address(w_pair[5:0]),
    .write_data(w_word)
);

hrm_headroom #(
    .PIPE(PIPE)
) u_headroom (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .scan_en(scan_en),
    .port(a_port),
    .usage(port_usage),
    .size(port_size),
    .update(a_valid),
    .usage_next(port_usage_next),
    .busy(headroom_busy),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_raddr(cfg_raddr),
    .cfg_rdata(headroom_rdata),
    .cfg_rhit(headroom_rhit)
);

hrm_stage_a u_stage_a (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .a_valid(a_valid),
    .a_release(a_release),
    .a_port(a_port),
    .a_prio(a_prio),
    .a_bytes(a_bytes),
    .a_guarantee(a_guarantee),
    .a_limit(a_limit),
    .a_xon_offset(a_xon_offset),
    .a_select_w(a_select_w),
    .a_select_x(a_select_x),
    .a_select_bank0(a_select_bank0),
    .a_select_bank1(a_select_bank1),
    .bank0_data(bank0_data),
    .bank1_data(bank1_data),
    .port_usage(port_usage),
    .port_size(port_size),
    .port_usage_next(port_usage_next),
    .pool_size(pool_size),
    .reserve_size(reserve_size),
    .others_borrow(others_borrow),
    .shared_usage(shared_usage),
    .a_word(a_word),
    .w_valid(w_valid),
    .w_pair(w_pair),
    .w_word(w_word),
    .w_limit(w_limit),
    .w_xon_offset(w_xon_offset),
    .w_refused(w_refused),
    .w_admit(w_admit),
    .w_pool(w_pool),
    .underflow(underflow)
);

hrm_pool_view u_pool_view (
    .clk(clk),
    .rst_n(rst_n),
    .shared_usage(shared_usage),
    .pool_size(pool_size),
    .shared_size(shared_size),
    .near_shared(near_shared),
    .near_borrow(near_borrow),
    .centre_shared(centre_shared),
    .centre_borrow(centre_borrow),
    .free_pool(free_pool),
    .others_borrow(others_borrow)
);

hrm_stage_w u_stage_w (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .w_valid(w_valid),
    .w_pair(w_pair),
    .w_word(w_word),
    .w_limit(w_limit),
    .w_xon_offset(w_xon_offset),
    .w_refused(w_refused),
    .w_admit(w_admit),
    .w_pool(w_pool),
    .p_valid(p_valid),
    .p_set(p_set),
    .p_clear(p_clear),
    .p_pair(p_pair),
    .p_admit(p_admit),
    .p_pool(p_pool)
);

hrm_pause_state u_pause_state (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .p_set(p_set),
    .p_clear(p_clear),
    .p_pair(p_pair),
    .lock_tick(lock_tick),
    .lock_ticks(lock_ticks),
    .headroom_busy(headroom_busy),
    .pause(pause)
);

hrm_pause_gen u_pause_gen (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pause(pause),
    .pause_enable(pause_enable),
    .refresh_pulse(refresh_pulse),
    .quanta(quanta),
    .o_valid(issue_valid),
    .o_port(issue_port),
    .o_xoff(issue_xoff),
    .o_quanta(issue_quanta)
);

hrm_output u_output (
    .clk(clk),
    .rst_n(rst_n),
    .p_valid(p_valid),
    .p_admit(p_admit),
    .p_pool(p_pool),
    .issue_valid(issue_valid),
    .issue_port(issue_port),
    .issue_xoff(issue_xoff),
    .issue_quanta(issue_quanta),
    .adm_valid(adm_valid),
    .adm_admit(adm_admit),
    .adm_pool(adm_pool),
    .pause_valid(pause_valid),
    .pause_port(pause_port),
    .pause_xoff(pause_xoff),
    .pause_quanta(pause_quanta)
);

// pipeline usage registers, read at 0x3100 and 0x3110
localparam integer SHARED_WORD = 'h0c40 + PIPE;
localparam integer BORROW_WORD = 'h0c44 + PIPE;

wire shared_hit = cfg_raddr == SHARED_WORD[13:0];
wire borrow_hit = cfg_raddr == BORROW_WORD[13:0];
wire [31:0] shared_rdata = shared_hit ? {4'd0, shared_usage} : 32'd0;
wire [31:0] borrow_rdata = borrow_hit ? {4'd0, near_borrow} : 32'd0;

assign cfg_rdata = lookup_rdata | headroom_rdata | shared_rdata | borrow_rdata;
assign cfg_rhit = lookup_rhit || headroom_rhit || shared_hit || borrow_hit;

endmodule
