module hrm_stage_l #(
    parameter PROFILES = 8,
    parameter INDEX_BITS = 3
) (
    input clk,
    input rst_n,
    input scan_en,

    // update stream
    input upd_valid,
    input upd_release,
    input [3:0] upd_port,
    input [2:0] upd_prio,
    input [13:0] upd_bytes,

    // counter read
    input rd_req,
    input [6:0] rd_pair,
    output reg l_valid,
    input read_enter,

    // lookup state
    output [6:0] lookup_pair,
    input lookup_written,
    input [INDEX_BITS-1:0] lookup_index,

    // profiles and free pool
    input [PROFILES*4-1:0] prof_factor,
    input [PROFILES*18-1:0] prof_guarantee,
    input [PROFILES*26-1:0] prof_xon_offset,
    input [25:0] free_pool,

    // update two ahead, for the X match
    input w_valid,
    input [6:0] w_pair,

    // bank reads at the end of stage L
    output bank0_read,
    output bank1_read,
    output [5:0] bank_address,

    // stage A register
    output reg a_valid,
    output reg a_read,
    output reg a_release,
    output reg [3:0] a_port,
    output reg [2:0] a_prio,
    output reg [13:0] a_bytes,
    output reg [17:0] a_guarantee,
    output reg [28:0] a_limit,
    output reg [25:0] a_xon_offset,
    output reg a_select_w,
    output reg a_select_x,
    output reg a_select_bank0,
    output reg a_select_bank1
);

localparam SLOTS = 1 << INDEX_BITS;

// input register
reg l_release;
reg [3:0] l_port;
reg [2:0] l_prio;
reg [13:0] l_bytes;
wire input_clk;

hrm_clock_gate u_input_gate (
    .clk(clk),
    .enable(upd_valid || rd_req || !rst_n),
    .test_enable(scan_en),
    .gated_clk(input_clk)
);

// without an update the pair register takes the counter read's pair, sampled
// at the same edge as the read request, so stage L needs no pair select
always @(posedge input_clk) begin
    l_release <= upd_release;
    l_port <= upd_valid ? upd_port : rd_pair[6:3];
    l_prio <= upd_valid ? upd_prio : rd_pair[2:0];
    l_bytes <= upd_bytes;
end

wire stage_active = l_valid || read_enter;

assign lookup_pair = {l_port, l_prio};
assign bank_address = lookup_pair[5:0];
assign bank0_read = stage_active && !lookup_pair[6];
assign bank1_read = stage_active && lookup_pair[6];

// profile table, with codes above 10 clamped and unused slots zero
wire [SLOTS*4-1:0] factor_table;
wire [SLOTS*18-1:0] guarantee_table;
wire [SLOTS*26-1:0] offset_table;

genvar slot;
generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_profile
        if (slot < PROFILES) begin : g_used
            wire [3:0] code = prof_factor[slot*4 +: 4];

            assign factor_table[slot*4 +: 4] = (code > 4'd10) ? 4'd10 : code;
            assign guarantee_table[slot*18 +: 18] = prof_guarantee[slot*18 +: 18];
            assign offset_table[slot*26 +: 26] = prof_xon_offset[slot*26 +: 26];
        end else begin : g_unused
            assign factor_table[slot*4 +: 4] = 4'd0;
            assign guarantee_table[slot*18 +: 18] = 18'd0;
            assign offset_table[slot*26 +: 26] = 26'd0;
        end
    end
endgenerate

wire [3:0] factor = factor_table[lookup_index*4 +: 4];
wire [17:0] guarantee = guarantee_table[lookup_index*18 +: 18];
wire [25:0] xon_offset = offset_table[lookup_index*26 +: 26];

// limit is the free pool times 2^(factor - 7)
wire [35:0] scaled_pool = {10'd0, free_pool} << factor;
wire [28:0] limit = scaled_pool[35:7];

// forwarding matches against the two updates ahead
wire match_w = a_valid && {a_port, a_prio} == lookup_pair;
wire match_x = w_valid && w_pair == lookup_pair;

// stage A register
wire stage_clk;

hrm_clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_active || !rst_n),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
);

always @(posedge stage_clk) begin
    a_release <= l_release;
    a_port <= l_port;
    a_prio <= l_prio;
    a_bytes <= l_bytes;
    a_guarantee <= guarantee;
    a_limit <= limit;
    a_xon_offset <= xon_offset;
    a_select_w <= match_w;
    a_select_x <= !match_w && match_x;
    a_select_bank0 <= !match_w && !match_x && lookup_written && !lookup_pair[6];
    a_select_bank1 <= !match_w && !match_x && lookup_written && lookup_pair[6];
end

always @(posedge clk)
    if (!rst_n) begin
        l_valid <= 1'b0;
        a_valid <= 1'b0;
        a_read <= 1'b0;
    end else begin
        l_valid <= upd_valid;
        a_valid <= l_valid;
        a_read <= read_enter;
    end

endmodule
