module hrm_counter_read #(
    parameter PIPE = 0
) (
    input clk,
    input rst_n,
    input scan_en,

    // request from the slave, axi_clk registers
    input rd_req,
    input [1:0] rd_pipe,

    // entry into stage L when the input register holds no update
    input stage_l_busy,
    output read_enter,

    // word at the end of stage A
    input a_read,
    input [63:0] a_word,
    output reg rd_done,
    output reg [63:0] rd_word
);

localparam [1:0] PIPE_ID = PIPE[1:0];

reg requested;
reg issued;

assign read_enter = requested && !issued && !stage_l_busy;

always @(posedge clk)
    if (!rst_n) begin
        requested <= 1'b0;
        issued <= 1'b0;
        rd_done <= 1'b0;
    end else begin
        requested <= rd_req && rd_pipe == PIPE_ID;
        issued <= requested && (issued || read_enter);
        rd_done <= requested && (rd_done || a_read);
    end

// captured word
wire word_clk;

hrm_clock_gate u_word_gate (
    .clk(clk),
    .enable(a_read || !rst_n),
    .test_enable(scan_en),
    .gated_clk(word_clk)
);

always @(posedge word_clk)
    rd_word <= a_word;

endmodule
