module hrm_bank_old (
    input clk,
    input [6:0] raddr,
    output [63:0] rdata
);

fakeregfile_128x64 u_ram (
    .rclk(clk),
    .wclk(clk),
    .ren_in(1'b1),
    .wen_in(1'b0),
    .raddr_in(raddr),
    .waddr_in(7'd0),
    .wdata_in(64'd0),
    .wmask_in(64'd0),
    .rdata_out(rdata)
);

endmodule
