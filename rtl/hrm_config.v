module hrm_config #(
    parameter PROFILES = 8
) (
    input axi_clk,
    input axi_rst_n,
    input clk,
    input rst_n,
    input scan_en,

    // configuration write and read port, axi_clk
    input cfg_we,
    input [15:2] cfg_addr,
    input [31:0] cfg_wdata,
    input [3:0] cfg_wstrb,
    input [15:2] cfg_raddr,
    output reg [31:0] config_rdata,

    // underflow pulses, clk
    input [3:0] underflow,

    // configuration registers, axi_clk
    output pause_enable,
    output [25:0] shared_size,
    output [25:0] reserve_size,
    output [15:0] quanta,
    output [15:0] refresh,
    output [2:0] lock_ticks,
    output [15:0] lock_period,
    output [103:0] pool_size,
    output [PROFILES*4-1:0] prof_factor,
    output [PROFILES*18-1:0] prof_guarantee,
    output [PROFILES*26-1:0] prof_xon_offset
);

    localparam [15:0] ADDRESS_CONTROL = 16'h0000;
    localparam [15:0] ADDRESS_ERRORS = 16'h0008;
    localparam [15:0] ADDRESS_SHARED_SIZE = 16'h0010;
    localparam [15:0] ADDRESS_RESERVE_SIZE = 16'h0014;
    localparam [15:0] ADDRESS_QUANTA = 16'h0018;
    localparam [15:0] ADDRESS_REFRESH = 16'h001C;
    localparam [15:0] ADDRESS_LOCK_TICKS = 16'h0020;
    localparam [15:0] ADDRESS_LOCK_PERIOD = 16'h0024;
    localparam [15:0] ADDRESS_POOL_SIZE = 16'h0040;
    localparam [15:0] ADDRESS_PROFILE = 16'h0100;

    wire [15:0] write_address;
    wire [15:0] read_address;

    assign write_address = {cfg_addr, 2'b00};
    assign read_address = {cfg_raddr, 2'b00};

    // control and pools
    hrm_config_register #(.WIDTH(1)) u_control (
        .axi_clk(axi_clk),
        .axi_rst_n(axi_rst_n),
        .scan_en(scan_en),
        .write(cfg_we && write_address == ADDRESS_CONTROL),
        .wdata(cfg_wdata),
        .wstrb(cfg_wstrb),
        .value(pause_enable)
    );

    hrm_config_register #(.WIDTH(26)) u_shared_size (
        .axi_clk(axi_clk),
        .axi_rst_n(axi_rst_n),
        .scan_en(scan_en),
        .write(cfg_we && write_address == ADDRESS_SHARED_SIZE),
        .wdata(cfg_wdata),
        .wstrb(cfg_wstrb),
        .value(shared_size)
    );

    hrm_config_register #(.WIDTH(26)) u_reserve_size (
        .axi_clk(axi_clk),
        .axi_rst_n(axi_rst_n),
        .scan_en(scan_en),
        .write(cfg_we && write_address == ADDRESS_RESERVE_SIZE),
        .wdata(cfg_wdata),
        .wstrb(cfg_wstrb),
        .value(reserve_size)
    );

    hrm_config_register #(.WIDTH(16)) u_quanta (
        .axi_clk(axi_clk),
        .axi_rst_n(axi_rst_n),
        .scan_en(scan_en),
        .write(cfg_we && write_address == ADDRESS_QUANTA),
        .wdata(cfg_wdata),
        .wstrb(cfg_wstrb),
        .value(quanta)
    );

    hrm_config_register #(.WIDTH(16)) u_refresh (
        .axi_clk(axi_clk),
        .axi_rst_n(axi_rst_n),
        .scan_en(scan_en),
        .write(cfg_we && write_address == ADDRESS_REFRESH),
        .wdata(cfg_wdata),
        .wstrb(cfg_wstrb),
        .value(refresh)
    );

    hrm_config_register #(.WIDTH(3)) u_lock_ticks (
        .axi_clk(axi_clk),
        .axi_rst_n(axi_rst_n),
        .scan_en(scan_en),
        .write(cfg_we && write_address == ADDRESS_LOCK_TICKS),
        .wdata(cfg_wdata),
        .wstrb(cfg_wstrb),
        .value(lock_ticks)
    );

    hrm_config_register #(.WIDTH(16)) u_lock_period (
        .axi_clk(axi_clk),
        .axi_rst_n(axi_rst_n),
        .scan_en(scan_en),
        .write(cfg_we && write_address == ADDRESS_LOCK_PERIOD),
        .wdata(cfg_wdata),
        .wstrb(cfg_wstrb),
        .value(lock_period)
    );

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : pool
            hrm_config_register #(.WIDTH(26)) u_pool_size (
                .axi_clk(axi_clk),
                .axi_rst_n(axi_rst_n),
                .scan_en(scan_en),
                .write(cfg_we && write_address == ADDRESS_POOL_SIZE + 4 * p),
                .wdata(cfg_wdata),
                .wstrb(cfg_wstrb),
                .value(pool_size[p*26 +: 26])
            );
        end
    endgenerate

    // profile table
    genvar k;
    generate
        for (k = 0; k < PROFILES; k = k + 1) begin : profile
            hrm_config_register #(.WIDTH(4)) u_factor (
                .axi_clk(axi_clk),
                .axi_rst_n(axi_rst_n),
                .scan_en(scan_en),
                .write(cfg_we && write_address == ADDRESS_PROFILE + 16 * k),
                .wdata(cfg_wdata),
                .wstrb(cfg_wstrb),
                .value(prof_factor[k*4 +: 4])
            );

            hrm_config_register #(.WIDTH(18)) u_guarantee (
                .axi_clk(axi_clk),
                .axi_rst_n(axi_rst_n),
                .scan_en(scan_en),
                .write(cfg_we && write_address == ADDRESS_PROFILE + 16 * k + 4),
                .wdata(cfg_wdata),
                .wstrb(cfg_wstrb),
                .value(prof_guarantee[k*18 +: 18])
            );

            hrm_config_register #(.WIDTH(26)) u_xon_offset (
                .axi_clk(axi_clk),
                .axi_rst_n(axi_rst_n),
                .scan_en(scan_en),
                .write(cfg_we && write_address == ADDRESS_PROFILE + 16 * k + 8),
                .wdata(cfg_wdata),
                .wstrb(cfg_wstrb),
                .value(prof_xon_offset[k*26 +: 26])
            );
        end
    endgenerate

    // sticky underflow flags
    reg [3:0] errors;
    // the clear acts at both clk edges of the write strobe, so only an underflow pulse at the second edge survives it
    wire [3:0] errors_clear;

    assign errors_clear = (cfg_we && write_address == ADDRESS_ERRORS && cfg_wstrb[0]) ? cfg_wdata[3:0] : 4'd0;

    always @(posedge clk) begin
        if (!rst_n)
            errors <= 4'd0;
        else
            errors <= underflow | (errors & ~errors_clear);
    end

    // read mux
    integer j;

    always @* begin
        config_rdata = 32'd0;
        case (read_address)
            ADDRESS_CONTROL: config_rdata[0] = pause_enable;
            ADDRESS_ERRORS: config_rdata[3:0] = errors;
            ADDRESS_SHARED_SIZE: config_rdata[25:0] = shared_size;
            ADDRESS_RESERVE_SIZE: config_rdata[25:0] = reserve_size;
            ADDRESS_QUANTA: config_rdata[15:0] = quanta;
            ADDRESS_REFRESH: config_rdata[15:0] = refresh;
            ADDRESS_LOCK_TICKS: config_rdata[2:0] = lock_ticks;
            ADDRESS_LOCK_PERIOD: config_rdata[15:0] = lock_period;
            default: config_rdata = 32'd0;
        endcase

        for (j = 0; j < 4; j = j + 1) begin
            if (read_address[15:4] == 12'h004 && read_address[3:2] == j[1:0])
                config_rdata[25:0] = pool_size[j*26 +: 26];
        end

        for (j = 0; j < PROFILES; j = j + 1) begin
            if (read_address[15:8] == 8'h01 && read_address[7:4] == j[3:0]) begin
                case (read_address[3:2])
                    2'd0: config_rdata[3:0] = prof_factor[j*4 +: 4];
                    2'd1: config_rdata[17:0] = prof_guarantee[j*18 +: 18];
                    2'd2: config_rdata[25:0] = prof_xon_offset[j*26 +: 26];
                    default: config_rdata = 32'd0;
                endcase
            end
        end
    end

endmodule
