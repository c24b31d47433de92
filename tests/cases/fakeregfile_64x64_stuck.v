module fakeregfile_64x64 (
    input rclk,
    input wclk,
    input ren_in,
    input wen_in,
    input [5:0] raddr_in,
    input [5:0] waddr_in,
    input [63:0] wdata_in,
    input [63:0] wmask_in,
    output reg [63:0] rdata_out
);

reg [63:0] mem [0:63];

always @(posedge rclk)
    if (ren_in) begin
        if (wen_in && waddr_in == raddr_in)
            rdata_out <= {64{1'bx}};
        else
            rdata_out <= mem[raddr_in];
    end

// a faulty memory: bit 20 of every word, bit 2 of the shared usage, is stuck at zero
always @(posedge wclk)
    if (wen_in)
        mem[waddr_in] <= ((mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in)) & ~(64'd1 << 20);

endmodule
