module hrm_stage_w (
    input clk,
    input rst_n,
    input scan_en,

    // W register
    input w_valid,
    input [6:0] w_pair,
    input [63:0] w_word,
    input [28:0] w_limit,
    input [25:0] w_xon_offset,
    input w_refused,
    input w_admit,
    input [1:0] w_pool,

    // stage P register
    output reg p_valid,
    output reg p_set,
    output reg p_clear,
    output reg [6:0] p_pair,
    output reg p_admit,
    output reg [1:0] p_pool
);

// XON level
wire [29:0] xon_room = {1'b0, w_limit} - {4'd0, w_xon_offset};
wire [28:0] xon_level = xon_room[29] ? 29'd0 : xon_room[28:0];

// pause command from the usage after the update
wire [25:0] new_shared = w_word[43:18];
wire [19:0] new_headroom = w_word[63:44];
wire holds_shared = new_shared != 26'd0;
wire holds_headroom = new_headroom != 20'd0;
wire at_limit = {3'd0, new_shared} >= w_limit;
wire below_xon = {3'd0, new_shared} <= xon_level;

wire pause_set = holds_headroom || (holds_shared && (at_limit || w_refused));
wire pause_clear = !pause_set && below_xon;

// stage P register
wire stage_clk;

hrm_clock_gate u_stage_gate (
    .clk(clk),
    .enable(w_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
);

always @(posedge stage_clk) begin
    p_pair <= w_pair;
    p_admit <= w_admit;
    p_pool <= w_pool;
end

always @(posedge clk)
    if (!rst_n) begin
        p_valid <= 1'b0;
        p_set <= 1'b0;
        p_clear <= 1'b0;
    end else begin
        p_valid <= w_valid;
        p_set <= w_valid && pause_set;
        p_clear <= w_valid && pause_clear;
    end

endmodule
