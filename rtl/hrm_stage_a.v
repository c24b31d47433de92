module hrm_stage_a (
    input clk,
    input rst_n,
    input scan_en,

    // stage A register
    input a_valid,
    input a_release,
    input [3:0] a_port,
    input [2:0] a_prio,
    input [13:0] a_bytes,
    input [17:0] a_guarantee,
    input [28:0] a_limit,
    input [25:0] a_xon_offset,
    input a_select_w,
    input a_select_x,
    input a_select_bank0,
    input a_select_bank1,

    // bank read data
    input [63:0] bank0_data,
    input [63:0] bank1_data,

    // port headroom of the update's port
    input [19:0] port_usage,
    input [19:0] port_size,
    output [19:0] port_usage_next,

    // pipeline pool
    input [25:0] pool_size,
    input [25:0] reserve_size,
    input [29:0] others_borrow,
    output reg [27:0] shared_usage,

    // word before the update, also for counter reads
    output [63:0] a_word,

    // W register
    output reg w_valid,
    output reg [6:0] w_pair,
    output reg [63:0] w_word,
    output reg [28:0] w_limit,
    output reg [25:0] w_xon_offset,
    output reg w_refused,
    output reg w_admit,
    output reg [1:0] w_pool,

    output reg underflow
);

// copy of the word written at the end of stage W
reg [63:0] x_word;

// word select, all selects registered in stage L
assign a_word = ({64{a_select_w}} & w_word)
              | ({64{a_select_x}} & x_word)
              | ({64{a_select_bank0}} & bank0_data)
              | ({64{a_select_bank1}} & bank1_data);

wire [17:0] pair_min = a_word[17:0];
wire [25:0] pair_shared = a_word[43:18];
wire [19:0] pair_headroom = a_word[63:44];

// enqueue sums
wire [18:0] min_sum = {1'b0, pair_min} + {5'd0, a_bytes};
wire [25:0] shared_sum = pair_shared + {12'd0, a_bytes};
wire [20:0] headroom_sum = {1'b0, pair_headroom} + {7'd0, a_bytes};
wire [28:0] usage_sum = {1'b0, shared_usage} + {15'd0, a_bytes};
wire [20:0] port_sum = {1'b0, port_usage} + {7'd0, a_bytes};

// enqueue compares beside the sums, each a sign bit
wire [19:0] min_room = {2'd0, a_guarantee} - {2'd0, pair_min} - {6'd0, a_bytes};
wire [29:0] limit_room = {1'b0, a_limit} - {4'd0, pair_shared} - {16'd0, a_bytes};
wire [21:0] port_room = {2'd0, port_size} - {2'd0, port_usage} - {8'd0, a_bytes};

// the pool check is written as two flat compares, U + B within the pool size
// or U + B + O within the pool size plus the reserve, to keep the U loop short
wire [29:0] pool_room = {4'd0, pool_size} - {2'd0, shared_usage} - {16'd0, a_bytes};
wire [31:0] reserve_room = {6'd0, pool_size} + {6'd0, reserve_size} - {4'd0, shared_usage} - {18'd0, a_bytes} - {2'd0, others_borrow};

wire min_fits = !min_room[19];
wire pool_fits = !pool_room[29] || !reserve_room[31];
wire shared_fits = !limit_room[29] && pool_fits;
wire headroom_fits = !port_room[21];

wire to_min = min_fits;
wire to_shared = !min_fits && shared_fits;
wire to_headroom = !min_fits && !shared_fits && headroom_fits;

// release differences, each with its compare as the sign
wire [20:0] left_headroom = {1'b0, pair_headroom} - {7'd0, a_bytes};
wire [27:0] left_shared = {8'd0, pair_headroom} + {2'd0, pair_shared} - {14'd0, a_bytes};
wire [27:0] left_min = {8'd0, pair_headroom} + {2'd0, pair_shared} + {10'd0, pair_min} - {14'd0, a_bytes};

wire from_headroom = !left_headroom[20];
wire from_shared = !left_shared[27];
wire from_min = !left_min[27];

// new word
wire [17:0] enqueue_min = to_min ? min_sum[17:0] : pair_min;
wire [25:0] enqueue_shared = to_shared ? shared_sum[25:0] : pair_shared;
wire [19:0] enqueue_headroom = to_headroom ? headroom_sum[19:0] : pair_headroom;

wire [17:0] release_min = from_shared ? pair_min : from_min ? left_min[17:0] : 18'd0;
wire [25:0] release_shared = from_headroom ? pair_shared : from_shared ? left_shared[25:0] : 26'd0;
wire [19:0] release_headroom = from_headroom ? left_headroom[19:0] : 20'd0;

wire [63:0] new_word = a_release
    ? {release_headroom, release_shared, release_min}
    : {enqueue_headroom, enqueue_shared, enqueue_min};

// port headroom usage
wire [19:0] port_less_bytes = port_usage - {6'd0, a_bytes};
wire [19:0] port_less_headroom = port_usage - pair_headroom;
wire [19:0] enqueue_port = to_headroom ? port_sum[19:0] : port_usage;
wire [19:0] release_port = from_headroom ? port_less_bytes : port_less_headroom;

assign port_usage_next = a_release ? release_port : enqueue_port;

// pipeline shared usage
wire [27:0] usage_less_part = shared_usage + {8'd0, pair_headroom} - {14'd0, a_bytes};
wire [27:0] usage_less_shared = shared_usage - {2'd0, pair_shared};
wire [27:0] enqueue_usage = to_shared ? usage_sum[27:0] : shared_usage;
wire [27:0] release_usage = from_headroom ? shared_usage : from_shared ? usage_less_part : usage_less_shared;
wire [27:0] usage_next = a_release ? release_usage : enqueue_usage;

// admit
wire enqueue_admit = to_min || to_shared || to_headroom;
wire [1:0] enqueue_pool = to_min ? 2'd0 : to_shared ? 2'd1 : to_headroom ? 2'd2 : 2'd3;
wire [1:0] release_pool = (pair_headroom != 20'd0) ? 2'd2 : (pair_shared != 26'd0) ? 2'd1 : 2'd0;

// W register
wire stage_clk;

hrm_clock_gate u_stage_gate (
    .clk(clk),
    .enable(a_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
);

always @(posedge stage_clk) begin
    w_pair <= {a_port, a_prio};
    w_word <= new_word;
    w_limit <= a_limit;
    w_xon_offset <= a_xon_offset;
    w_refused <= !a_release && !min_fits && !shared_fits;
    w_admit <= a_release ? from_min : enqueue_admit;
    w_pool <= a_release ? release_pool : enqueue_pool;
end

always @(posedge stage_clk)
    if (!rst_n)
        shared_usage <= 28'd0;
    else
        shared_usage <= usage_next;

always @(posedge clk)
    if (!rst_n) begin
        w_valid <= 1'b0;
        underflow <= 1'b0;
    end else begin
        w_valid <= a_valid;
        underflow <= a_valid && a_release && !from_min;
    end

// X register
wire copy_clk;

hrm_clock_gate u_copy_gate (
    .clk(clk),
    .enable(w_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(copy_clk)
);

always @(posedge copy_clk)
    x_word <= w_word;

endmodule
