module hrm_headroom #(
    parameter PIPE = 0
) (
    input clk,
    input rst_n,
    input axi_clk,
    input axi_rst_n,
    input scan_en,

    // port of the update in stage A
    input [3:0] port,
    output [19:0] usage,
    output [19:0] size,
    input update,
    input [19:0] usage_next,

    // ports holding headroom bytes, for stage P
    output [15:0] busy,

    // configuration port
    input cfg_we,
    input [15:2] cfg_addr,
    input [31:0] cfg_wdata,
    input [3:0] cfg_wstrb,
    input [15:2] cfg_raddr,
    output [31:0] cfg_rdata,
    output cfg_rhit
);

localparam [1:0] PIPE_ID = PIPE[1:0];

wire [16*20-1:0] usages;
wire [16*20-1:0] sizes;

wire size_write = cfg_we && cfg_addr[15:8] == 8'h10 && cfg_addr[7:6] == PIPE_ID && cfg_wstrb[2:0] != 3'd0;

genvar index;
generate
    for (index = 0; index < 16; index = index + 1) begin : g_port
        localparam [3:0] PORT_ID = index;

        // headroom usage counter
        wire usage_enable = (update && port == PORT_ID) || !rst_n;
        wire usage_clk;
        reg [19:0] usage_q;

        hrm_clock_gate u_usage_gate (
            .clk(clk),
            .enable(usage_enable),
            .test_enable(scan_en),
            .gated_clk(usage_clk)
        );

        always @(posedge usage_clk)
            if (!rst_n)
                usage_q <= 20'd0;
            else
                usage_q <= usage_next;

        assign usages[index*20 +: 20] = usage_q;

        // The flag lags the counter by one clock, so that it reaches stage P together with the update that
        // changed the counter.
        reg busy_q;

        always @(posedge clk)
            if (!rst_n)
                busy_q <= 1'b0;
            else
                busy_q <= usage_q != 20'd0;

        assign busy[index] = busy_q;

        // headroom size
        wire size_enable = (size_write && cfg_addr[5:2] == PORT_ID) || !axi_rst_n;
        wire size_clk;
        reg [19:0] size_q;

        hrm_clock_gate u_size_gate (
            .clk(axi_clk),
            .enable(size_enable),
            .test_enable(scan_en),
            .gated_clk(size_clk)
        );

        always @(posedge size_clk)
            if (!axi_rst_n) begin
                size_q <= 20'd0;
            end else begin
                if (cfg_wstrb[0])
                    size_q[7:0] <= cfg_wdata[7:0];
                if (cfg_wstrb[1])
                    size_q[15:8] <= cfg_wdata[15:8];
                if (cfg_wstrb[2])
                    size_q[19:16] <= cfg_wdata[19:16];
            end

        assign sizes[index*20 +: 20] = size_q;
    end
endgenerate

assign usage = usages[port*20 +: 20];
assign size = sizes[port*20 +: 20];

// register read
wire own_port = cfg_raddr[7:6] == PIPE_ID;
wire size_hit = cfg_raddr[15:8] == 8'h10 && own_port;
wire usage_hit = cfg_raddr[15:8] == 8'h30 && own_port;
wire [19:0] read_size = sizes[cfg_raddr[5:2]*20 +: 20];
wire [19:0] read_usage = usages[cfg_raddr[5:2]*20 +: 20];

assign cfg_rhit = size_hit || usage_hit;
assign cfg_rdata = size_hit ? {12'd0, read_size} : usage_hit ? {12'd0, read_usage} : 32'd0;

endmodule
