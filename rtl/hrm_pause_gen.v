module hrm_pause_gen (
    input clk,
    input rst_n,
    input scan_en,

    // pause states, port p at bits p*8 +: 8
    input [127:0] pause,

    input pause_enable,
    input refresh_pulse,
    input [15:0] quanta,

    // arbitration register
    output reg o_valid,
    output reg [3:0] o_port,
    output reg [7:0] o_xoff,
    output reg [15:0] o_quanta
);

reg [127:0] sent;
reg [15:0] refresh_due;
reg [3:0] pointer;

wire [15:0] request;
wire [15:0] paused;

genvar port;
generate
    for (port = 0; port < 16; port = port + 1) begin : g_port
        wire [7:0] vector = pause[port*8 +: 8];
        wire [7:0] last = sent[port*8 +: 8];

        assign paused[port] = vector != 8'd0;
        assign request[port] = pause_enable && (vector != last || (refresh_due[port] && paused[port]));
    end
endgenerate

// round robin from the pointer, in ascending port order
wire [15:0] upper = request & (16'hffff << pointer);
wire [15:0] candidates = (upper != 16'd0) ? upper : request;
wire [15:0] grant = candidates & (~candidates + 16'd1);
wire granted = request != 16'd0;

wire [3:0] chosen;

assign chosen[0] = (grant & 16'haaaa) != 16'd0;
assign chosen[1] = (grant & 16'hcccc) != 16'd0;
assign chosen[2] = (grant & 16'hf0f0) != 16'd0;
assign chosen[3] = (grant & 16'hff00) != 16'd0;

wire [7:0] chosen_vector = pause[chosen*8 +: 8];

// generator state
wire [127:0] sent_next;
wire [15:0] due_next;

generate
    for (port = 0; port < 16; port = port + 1) begin : g_next
        // an issue in the cycle of a refresh pulse serves as the refresh
        assign sent_next[port*8 +: 8] = grant[port] ? pause[port*8 +: 8] : sent[port*8 +: 8];
        assign due_next[port] = !grant[port] && (refresh_due[port] || (refresh_pulse && paused[port]));
    end
endgenerate

always @(posedge clk)
    if (!rst_n) begin
        sent <= 128'd0;
        refresh_due <= 16'd0;
        pointer <= 4'd0;
        o_valid <= 1'b0;
    end else begin
        sent <= sent_next;
        refresh_due <= due_next;
        if (granted)
            pointer <= chosen + 4'd1;
        o_valid <= granted;
    end

// arbitration register
wire issue_clk;

hrm_clock_gate u_issue_gate (
    .clk(clk),
    .enable(granted || !rst_n),
    .test_enable(scan_en),
    .gated_clk(issue_clk)
);

always @(posedge issue_clk) begin
    o_port <= chosen;
    o_xoff <= chosen_vector;
    o_quanta <= quanta;
end

endmodule
