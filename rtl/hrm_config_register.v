module hrm_config_register #(
    parameter WIDTH = 26
) (
    input axi_clk,
    input axi_rst_n,
    input scan_en,
    input write,
    input [31:0] wdata,
    input [3:0] wstrb,
    output reg [WIDTH-1:0] value
);

    wire gated_clk;
    wire [WIDTH-1:0] next_value;

    // byte strobes
    genvar i;
    generate
        for (i = 0; i < WIDTH; i = i + 1) begin : merge
            assign next_value[i] = wstrb[i / 8] ? wdata[i] : value[i];
        end
    endgenerate

    hrm_clock_gate u_clock_gate (
        .clk(axi_clk),
        .enable(write | ~axi_rst_n),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    always @(posedge gated_clk) begin
        if (!axi_rst_n)
            value <= {WIDTH{1'b0}};
        else
            value <= next_value;
    end

endmodule
