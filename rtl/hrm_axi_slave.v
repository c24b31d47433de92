module hrm_axi_slave #(
    parameter PROFILES = 8
) (
    input axi_clk,
    input axi_rst_n,

    // AXI4-Lite
    input s_axi_awvalid,
    output s_axi_awready,
    input [15:0] s_axi_awaddr,
    input s_axi_wvalid,
    output s_axi_wready,
    input [31:0] s_axi_wdata,
    input [3:0] s_axi_wstrb,
    output reg s_axi_bvalid,
    input s_axi_bready,
    output [1:0] s_axi_bresp,
    input s_axi_arvalid,
    output reg s_axi_arready,
    input [15:0] s_axi_araddr,
    output reg s_axi_rvalid,
    input s_axi_rready,
    output reg [31:0] s_axi_rdata,
    output reg [1:0] s_axi_rresp,

    // stretched core reset, clk register
    input core_reset,

    // configuration write and read port
    output reg cfg_we,
    output reg [15:2] cfg_addr,
    output reg [31:0] cfg_wdata,
    output reg [3:0] cfg_wstrb,
    output reg [15:2] cfg_raddr,
    input [31:0] config_rdata,
    input [127:0] pipe_rdata,
    input [29:0] total_shared,
    input [29:0] total_borrow,

    // counter read
    output reg rd_req,
    output [8:0] rd_pair,
    input [3:0] rd_done,
    input [255:0] rd_word
);

    localparam [1:0] OKAY = 2'b00;
    localparam [1:0] SLVERR = 2'b10;
    localparam [1:0] DECERR = 2'b11;
    localparam [4:0] PROFILE_COUNT = PROFILES[4:0];

    // address map
    function address_mapped;
        input [15:2] address;
        begin
            case (address[15:8])
                8'h00:
                    address_mapped = (address[7:2] <= 6'd2)
                                  || (address[7:2] >= 6'd4 && address[7:2] <= 6'd9)
                                  || address[7:4] == 4'h4;
                8'h01:
                    address_mapped = {1'b0, address[7:4]} < PROFILE_COUNT && address[3:2] != 2'd3;
                8'h10:
                    address_mapped = 1'b1;
                8'h30:
                    address_mapped = 1'b1;
                8'h31:
                    address_mapped = address[7:2] <= 6'd9;
                default:
                    address_mapped = address[15:11] == 5'b00001 || address[15:12] == 4'h2;
            endcase
        end
    endfunction

    function counter_low;
        input [15:2] address;
        begin
            counter_low = address[15:12] == 4'h2 && !address[2];
        end
    endfunction

    // write channel
    // awready and wready are one register, raised for one cycle once both valids are seen
    reg write_ready;
    wire write_handshake;

    assign s_axi_awready = write_ready;
    assign s_axi_wready = write_ready;
    assign write_handshake = write_ready && s_axi_awvalid && s_axi_wvalid;

    always @(posedge axi_clk) begin
        if (!axi_rst_n) begin
            write_ready <= 1'b0;
            cfg_we <= 1'b0;
        end else begin
            write_ready <= s_axi_awvalid && s_axi_wvalid && !write_ready && !cfg_we && !s_axi_bvalid;
            cfg_we <= write_handshake;
        end
    end

    always @(posedge axi_clk) begin
        if (write_handshake) begin
            cfg_addr <= s_axi_awaddr[15:2];
            cfg_wdata <= s_axi_wdata;
            cfg_wstrb <= s_axi_wstrb;
        end
    end

    // write response
    // a write answers OKAY or DECERR only, so one register drives both bits of bresp
    reg write_decode_error;

    assign s_axi_bresp = {write_decode_error, write_decode_error};

    always @(posedge axi_clk) begin
        if (!axi_rst_n) begin
            s_axi_bvalid <= 1'b0;
            write_decode_error <= 1'b0;
        end else if (cfg_we) begin
            s_axi_bvalid <= 1'b1;
            write_decode_error <= !address_mapped(cfg_addr);
        end else if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
        end
    end

    // read address channel
    reg read_lookup;
    wire read_handshake;
    wire counter_request;

    assign read_handshake = s_axi_arready && s_axi_arvalid;
    assign counter_request = counter_low(s_axi_araddr[15:2]) && !core_reset;
    assign rd_pair = cfg_raddr[11:3];

    always @(posedge axi_clk) begin
        if (!axi_rst_n) begin
            s_axi_arready <= 1'b0;
            read_lookup <= 1'b0;
        end else begin
            s_axi_arready <= s_axi_arvalid && !s_axi_arready && !read_lookup && !rd_req && !s_axi_rvalid;
            read_lookup <= read_handshake && !counter_request;
        end
    end

    always @(posedge axi_clk) begin
        if (read_handshake)
            cfg_raddr <= s_axi_araddr[15:2];
    end

    // counter read request
    wire counter_done;
    wire [63:0] counter_word;

    assign counter_done = rd_done[rd_pair[8:7]];
    assign counter_word = rd_word[rd_pair[8:7]*64 +: 64];

    always @(posedge axi_clk) begin
        if (!axi_rst_n)
            rd_req <= 1'b0;
        else if (read_handshake && counter_request)
            rd_req <= 1'b1;
        else if (core_reset || counter_done)
            rd_req <= 1'b0;
    end

    // read data mux
    // every source is zero outside its own addresses, so the sources are simply ORed
    reg [31:0] block_rdata;
    reg [31:0] counter_high;
    wire [15:0] read_address;

    assign read_address = {cfg_raddr, 2'b00};

    always @* begin
        block_rdata = config_rdata | pipe_rdata[31:0] | pipe_rdata[63:32] | pipe_rdata[95:64] | pipe_rdata[127:96];
        if (read_address == 16'h0004)
            block_rdata[1:0] = {rd_req, core_reset};
        if (read_address[15:12] == 4'h2 && read_address[2])
            block_rdata = counter_high;
        if (read_address == 16'h3120)
            block_rdata[29:0] = total_shared;
        if (read_address == 16'h3124)
            block_rdata[29:0] = total_borrow;
    end

    // read response
    // a waiting counter read ends on a core reset or on rd_done, and the reset wins
    always @(posedge axi_clk) begin
        if (!axi_rst_n) begin
            s_axi_rvalid <= 1'b0;
            s_axi_rdata <= 32'd0;
            s_axi_rresp <= OKAY;
            counter_high <= 32'd0;
        end else if (read_lookup) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rdata <= block_rdata;
            // a counter read only comes here when it was issued during a core reset
            if (counter_low(cfg_raddr))
                s_axi_rresp <= SLVERR;
            else if (address_mapped(cfg_raddr))
                s_axi_rresp <= OKAY;
            else
                s_axi_rresp <= DECERR;
        end else if (rd_req && core_reset) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rdata <= 32'd0;
            s_axi_rresp <= SLVERR;
        end else if (rd_req && counter_done) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rdata <= counter_word[31:0];
            s_axi_rresp <= OKAY;
            counter_high <= counter_word[63:32];
        end else if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
        end
    end

endmodule
