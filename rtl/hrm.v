module hrm #(
    parameter PROFILES = 5
) (
    // update inputs
    input upd0_valid,
    input upd0_release,
    input [3:0] upd0_port,
    input [2:0] upd0_prio,
    input [13:0] upd0_bytes,

    input upd1_valid,
    input upd1_release,
    input [3:0] upd1_port,
    input [2:0] upd1_prio,
    input [13:0] upd1_bytes,

    input upd2_valid,
    input upd2_release,
    input [3:0] upd2_port,
    input [2:0] upd2_prio,
    input [13:0] upd2_bytes,

    input upd3_valid,
    input upd3_release,
    input [3:0] upd3_port,
    input [2:0] upd3_prio,
    input [13:0] upd3_bytes,

    // admit and pause outputs
    output adm0_valid,
    output adm0_admit,
    output [1:0] adm0_pool,
    output pause0_valid,
    output [3:0] pause0_port,
    output [7:0] pause0_xoff,
    output [15:0] pause0_quanta,

    output adm1_valid,
    output adm1_admit,
    output [1:0] adm1_pool,
    output pause1_valid,
    output [3:0] pause1_port,
    output [7:0] pause1_xoff,
    output [15:0] pause1_quanta,

    output adm2_valid,
    output adm2_admit,
    output [1:0] adm2_pool,
    output pause2_valid,
    output [3:0] pause2_port,
    output [7:0] pause2_xoff,
    output [15:0] pause2_quanta,

    output adm3_valid,
    output adm3_admit,
    output [1:0] adm3_pool,
    output pause3_valid,
    output [3:0] pause3_port,
    output [7:0] pause3_xoff,
    output [15:0] pause3_quanta,

    // AXI4-Lite slave
    input s_axi_awvalid,
    output s_axi_awready,
    input [15:0] s_axi_awaddr,
    input s_axi_wvalid,
    output s_axi_wready,
    input [31:0] s_axi_wdata,
    input [3:0] s_axi_wstrb,
    output s_axi_bvalid,
    input s_axi_bready,
    output [1:0] s_axi_bresp,
    input s_axi_arvalid,
    output s_axi_arready,
    input [15:0] s_axi_araddr,
    output s_axi_rvalid,
    input s_axi_rready,
    output [31:0] s_axi_rdata,
    output [1:0] s_axi_rresp,

    // clocks, resets and scan
    input clk,
    input rst_n,
    input axi_clk,
    input axi_rst_n,
    input scan_en,
    input [7:0] scan_in,
    output [7:0] scan_out
);

    // configuration
    wire cfg_we;
    wire [15:2] cfg_addr;
    wire [31:0] cfg_wdata;
    wire [3:0] cfg_wstrb;
    wire [15:2] cfg_raddr;
    wire [31:0] config_rdata;
    wire [127:0] pipe_rdata;

    wire pause_enable;
    wire [25:0] shared_size;
    wire [25:0] reserve_size;
    wire [15:0] quanta;
    wire [15:0] refresh;
    wire [2:0] lock_ticks;
    wire [15:0] lock_period;
    wire [103:0] pool_size;
    wire [PROFILES*4-1:0] prof_factor;
    wire [PROFILES*18-1:0] prof_guarantee;
    wire [PROFILES*26-1:0] prof_xon_offset;

    // core
    wire lock_tick;
    wire refresh_pulse;
    wire [111:0] near_shared;
    wire [111:0] near_borrow;
    wire [29:0] centre_shared;
    wire [29:0] centre_borrow;
    wire [3:0] underflow;

    // counter read
    wire rd_req;
    wire [8:0] rd_pair;
    wire [3:0] rd_done;
    wire [255:0] rd_word;

    assign scan_out = 8'd0;

    // core reset stretched to two clocks, so that an axi_clk edge sees even a one-clock rst_n
    reg core_reset_delayed;
    reg core_reset;

    always @(posedge clk) begin
        if (!rst_n) begin
            core_reset_delayed <= 1'b1;
            core_reset <= 1'b1;
        end else begin
            core_reset_delayed <= 1'b0;
            core_reset <= core_reset_delayed;
        end
    end

    hrm_axi_slave #(.PROFILES(PROFILES)) u_axi_slave (
        .axi_clk(axi_clk),
        .axi_rst_n(axi_rst_n),
        .s_axi_awvalid(s_axi_awvalid),
        .s_axi_awready(s_axi_awready),
        .s_axi_awaddr(s_axi_awaddr),
        .s_axi_wvalid(s_axi_wvalid),
        .s_axi_wready(s_axi_wready),
        .s_axi_wdata(s_axi_wdata),
        .s_axi_wstrb(s_axi_wstrb),
        .s_axi_bvalid(s_axi_bvalid),
        .s_axi_bready(s_axi_bready),
        .s_axi_bresp(s_axi_bresp),
        .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(s_axi_arready),
        .s_axi_araddr(s_axi_araddr),
        .s_axi_rvalid(s_axi_rvalid),
        .s_axi_rready(s_axi_rready),
        .s_axi_rdata(s_axi_rdata),
        .s_axi_rresp(s_axi_rresp),
        .core_reset(core_reset),
        .cfg_we(cfg_we),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_wstrb(cfg_wstrb),
        .cfg_raddr(cfg_raddr),
        .config_rdata(config_rdata),
        .pipe_rdata(pipe_rdata),
        .total_shared(centre_shared),
        .total_borrow(centre_borrow),
        .rd_req(rd_req),
        .rd_pair(rd_pair),
        .rd_done(rd_done),
        .rd_word(rd_word)
    );

    hrm_config #(.PROFILES(PROFILES)) u_config (
        .axi_clk(axi_clk),
        .axi_rst_n(axi_rst_n),
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .cfg_we(cfg_we),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_wstrb(cfg_wstrb),
        .cfg_raddr(cfg_raddr),
        .config_rdata(config_rdata),
        .underflow(underflow),
        .pause_enable(pause_enable),
        .shared_size(shared_size),
        .reserve_size(reserve_size),
        .quanta(quanta),
        .refresh(refresh),
        .lock_ticks(lock_ticks),
        .lock_period(lock_period),
        .pool_size(pool_size),
        .prof_factor(prof_factor),
        .prof_guarantee(prof_guarantee),
        .prof_xon_offset(prof_xon_offset)
    );

    hrm_timers u_timers (
        .clk(clk),
        .rst_n(rst_n),
        .lock_period(lock_period),
        .refresh(refresh),
        .lock_tick(lock_tick),
        .refresh_pulse(refresh_pulse)
    );

    hrm_totals u_totals (
        .clk(clk),
        .rst_n(rst_n),
        .near_shared(near_shared),
        .near_borrow(near_borrow),
        .centre_shared(centre_shared),
        .centre_borrow(centre_borrow)
    );

    hrm_pipe #(
        .PIPE(0),
        .PROFILES(PROFILES)
    ) u_pipe0 (
        .clk(clk),
        .rst_n(rst_n),
        .axi_clk(axi_clk),
        .axi_rst_n(axi_rst_n),
        .scan_en(scan_en),
        .upd_valid(upd0_valid),
        .upd_release(upd0_release),
        .upd_port(upd0_port),
        .upd_prio(upd0_prio),
        .upd_bytes(upd0_bytes),
        .adm_valid(adm0_valid),
        .adm_admit(adm0_admit),
        .adm_pool(adm0_pool),
        .pause_valid(pause0_valid),
        .pause_port(pause0_port),
        .pause_xoff(pause0_xoff),
        .pause_quanta(pause0_quanta),
        .prof_factor(prof_factor),
        .prof_guarantee(prof_guarantee),
        .prof_xon_offset(prof_xon_offset),
        .shared_size(shared_size),
        .reserve_size(reserve_size),
        .pool_size(pool_size[25:0]),
        .quanta(quanta),
        .pause_enable(pause_enable),
        .lock_ticks(lock_ticks),
        .lock_tick(lock_tick),
        .refresh_pulse(refresh_pulse),
        .cfg_we(cfg_we),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_wstrb(cfg_wstrb),
        .cfg_raddr(cfg_raddr),
        .cfg_rdata(pipe_rdata[31:0]),
        .cfg_rhit(),
        .shared_usage(),
        .near_shared(near_shared[27:0]),
        .near_borrow(near_borrow[27:0]),
        .centre_shared(centre_shared),
        .centre_borrow(centre_borrow),
        .rd_req(rd_req),
        .rd_pair(rd_pair),
        .rd_done(rd_done[0]),
        .rd_word(rd_word[63:0]),
        .underflow(underflow[0])
    );

    hrm_pipe #(
        .PIPE(1),
        .PROFILES(PROFILES)
    ) u_pipe1 (
        .clk(clk),
        .rst_n(rst_n),
        .axi_clk(axi_clk),
        .axi_rst_n(axi_rst_n),
        .scan_en(scan_en),
        .upd_valid(upd1_valid),
        .upd_release(upd1_release),
        .upd_port(upd1_port),
        .upd_prio(upd1_prio),
        .upd_bytes(upd1_bytes),
        .adm_valid(adm1_valid),
        .adm_admit(adm1_admit),
        .adm_pool(adm1_pool),
        .pause_valid(pause1_valid),
        .pause_port(pause1_port),
        .pause_xoff(pause1_xoff),
        .pause_quanta(pause1_quanta),
        .prof_factor(prof_factor),
        .prof_guarantee(prof_guarantee),
        .prof_xon_offset(prof_xon_offset),
        .shared_size(shared_size),
        .reserve_size(reserve_size),
        .pool_size(pool_size[51:26]),
        .quanta(quanta),
        .pause_enable(pause_enable),
        .lock_ticks(lock_ticks),
        .lock_tick(lock_tick),
        .refresh_pulse(refresh_pulse),
        .cfg_we(cfg_we),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_wstrb(cfg_wstrb),
        .cfg_raddr(cfg_raddr),
        .cfg_rdata(pipe_rdata[63:32]),
        .cfg_rhit(),
        .shared_usage(),
        .near_shared(near_shared[55:28]),
        .near_borrow(near_borrow[55:28]),
        .centre_shared(centre_shared),
        .centre_borrow(centre_borrow),
        .rd_req(rd_req),
        .rd_pair(rd_pair),
        .rd_done(rd_done[1]),
        .rd_word(rd_word[127:64]),
        .underflow(underflow[1])
    );

    hrm_pipe #(
        .PIPE(2),
        .PROFILES(PROFILES)
    ) u_pipe2 (
        .clk(clk),
        .rst_n(rst_n),
        .axi_clk(axi_clk),
        .axi_rst_n(axi_rst_n),
        .scan_en(scan_en),
        .upd_valid(upd2_valid),
        .upd_release(upd2_release),
        .upd_port(upd2_port),
        .upd_prio(upd2_prio),
        .upd_bytes(upd2_bytes),
        .adm_valid(adm2_valid),
        .adm_admit(adm2_admit),
        .adm_pool(adm2_pool),
        .pause_valid(pause2_valid),
        .pause_port(pause2_port),
        .pause_xoff(pause2_xoff),
        .pause_quanta(pause2_quanta),
        .prof_factor(prof_factor),
        .prof_guarantee(prof_guarantee),
        .prof_xon_offset(prof_xon_offset),
        .shared_size(shared_size),
        .reserve_size(reserve_size),
        .pool_size(pool_size[77:52]),
        .quanta(quanta),
        .pause_enable(pause_enable),
        .lock_ticks(lock_ticks),
        .lock_tick(lock_tick),
        .refresh_pulse(refresh_pulse),
        .cfg_we(cfg_we),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_wstrb(cfg_wstrb),
        .cfg_raddr(cfg_raddr),
        .cfg_rdata(pipe_rdata[95:64]),
        .cfg_rhit(),
        .shared_usage(),
        .near_shared(near_shared[83:56]),
        .near_borrow(near_borrow[83:56]),
        .centre_shared(centre_shared),
        .centre_borrow(centre_borrow),
        .rd_req(rd_req),
        .rd_pair(rd_pair),
        .rd_done(rd_done[2]),
        .rd_word(rd_word[191:128]),
        .underflow(underflow[2])
    );

    hrm_pipe #(
        .PIPE(3),
        .PROFILES(PROFILES)
    ) u_pipe3 (
        .clk(clk),
        .rst_n(rst_n),
        .axi_clk(axi_clk),
        .axi_rst_n(axi_rst_n),
        .scan_en(scan_en),
        .upd_valid(upd3_valid),
        .upd_release(upd3_release),
        .upd_port(upd3_port),
        .upd_prio(upd3_prio),
        .upd_bytes(upd3_bytes),
        .adm_valid(adm3_valid),
        .adm_admit(adm3_admit),
        .adm_pool(adm3_pool),
        .pause_valid(pause3_valid),
        .pause_port(pause3_port),
        .pause_xoff(pause3_xoff),
        .pause_quanta(pause3_quanta),
        .prof_factor(prof_factor),
        .prof_guarantee(prof_guarantee),
        .prof_xon_offset(prof_xon_offset),
        .shared_size(shared_size),
        .reserve_size(reserve_size),
        .pool_size(pool_size[103:78]),
        .quanta(quanta),
        .pause_enable(pause_enable),
        .lock_ticks(lock_ticks),
        .lock_tick(lock_tick),
        .refresh_pulse(refresh_pulse),
        .cfg_we(cfg_we),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_wstrb(cfg_wstrb),
        .cfg_raddr(cfg_raddr),
        .cfg_rdata(pipe_rdata[127:96]),
        .cfg_rhit(),
        .shared_usage(),
        .near_shared(near_shared[111:84]),
        .near_borrow(near_borrow[111:84]),
        .centre_shared(centre_shared),
        .centre_borrow(centre_borrow),
        .rd_req(rd_req),
        .rd_pair(rd_pair),
        .rd_done(rd_done[3]),
        .rd_word(rd_word[255:192]),
        .underflow(underflow[3])
    );

endmodule
