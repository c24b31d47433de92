module hrm_lookup #(
    parameter PIPE = 0,
    parameter INDEX_BITS = 3
) (
    input clk,
    input rst_n,
    input axi_clk,
    input axi_rst_n,
    input scan_en,

    // stage L lookup
    input [6:0] lookup_pair,
    output lookup_written,
    output [INDEX_BITS-1:0] lookup_index,

    // word written in stage W
    input write_valid,
    input [6:0] write_pair,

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

wire [127:0] written;
wire [128*INDEX_BITS-1:0] indexes;

// profile index registers of this pipeline
wire index_write = cfg_we && cfg_addr[15:11] == 5'b00001 && cfg_addr[10:9] == PIPE_ID && cfg_wstrb[0];

genvar port;
generate
    for (port = 0; port < 16; port = port + 1) begin : g_port
        localparam [3:0] PORT_ID = port;

        // written flags
        wire flag_enable = (write_valid && write_pair[6:3] == PORT_ID) || !rst_n;
        wire flag_clk;
        reg [7:0] flags;

        hrm_clock_gate u_flag_gate (
            .clk(clk),
            .enable(flag_enable),
            .test_enable(scan_en),
            .gated_clk(flag_clk)
        );

        wire [7:0] flag_set = 8'd1 << write_pair[2:0];

        always @(posedge flag_clk)
            if (!rst_n)
                flags <= 8'd0;
            else
                flags <= flags | flag_set;

        assign written[port*8 +: 8] = flags;

        // profile indexes
        wire index_enable = (index_write && cfg_addr[8:5] == PORT_ID) || !axi_rst_n;
        wire index_clk;
        reg [8*INDEX_BITS-1:0] index_group;

        hrm_clock_gate u_index_gate (
            .clk(axi_clk),
            .enable(index_enable),
            .test_enable(scan_en),
            .gated_clk(index_clk)
        );

        wire [8*INDEX_BITS-1:0] index_next;
        genvar entry;

        for (entry = 0; entry < 8; entry = entry + 1) begin : g_entry
            assign index_next[entry*INDEX_BITS +: INDEX_BITS] = (cfg_addr[4:2] == entry)
                ? cfg_wdata[INDEX_BITS-1:0]
                : index_group[entry*INDEX_BITS +: INDEX_BITS];
        end

        always @(posedge index_clk)
            if (!axi_rst_n)
                index_group <= {8*INDEX_BITS{1'b0}};
            else
                index_group <= index_next;

        assign indexes[port*8*INDEX_BITS +: 8*INDEX_BITS] = index_group;
    end
endgenerate

assign lookup_written = written[lookup_pair];
assign lookup_index = indexes[lookup_pair*INDEX_BITS +: INDEX_BITS];

// register read
wire [INDEX_BITS-1:0] read_index = indexes[cfg_raddr[8:2]*INDEX_BITS +: INDEX_BITS];

assign cfg_rhit = cfg_raddr[15:11] == 5'b00001 && cfg_raddr[10:9] == PIPE_ID;
assign cfg_rdata = cfg_rhit ? {{32-INDEX_BITS{1'b0}}, read_index} : 32'd0;

endmodule
