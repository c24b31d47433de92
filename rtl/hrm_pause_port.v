module hrm_pause_port (
    input clk,
    input rst_n,
    input scan_en,

    // command for a pair of this port
    input command,
    input set,
    input [2:0] prio,

    // lock
    input lock_tick,
    input [2:0] lock_load,

    // the port holds headroom bytes
    input headroom_busy,

    output reg [7:0] pause
);

reg [7:0] target;
reg [23:0] count;

wire [7:0] locked;
wire [7:0] target_next;
wire [7:0] wanted;
wire [7:0] change;
wire [23:0] count_next;

genvar index;
generate
    for (index = 0; index < 8; index = index + 1) begin : g_pair
        localparam [2:0] PRIO_ID = index;

        wire [2:0] current = count[index*3 +: 3];
        wire [2:0] counted = (lock_tick && locked[index]) ? current - 3'd1 : current;

        assign locked[index] = current != 3'd0;
        assign target_next[index] = (command && prio == PRIO_ID) ? set : target[index];
        assign wanted[index] = target_next[index] || headroom_busy;
        assign change[index] = counted == 3'd0 && wanted[index] != pause[index];
        assign count_next[index*3 +: 3] = change[index] ? lock_load : counted;
    end
endgenerate

// The port is clocked by a command, by a tick while a pair is locked, and by a change that the headroom flag
// alone makes.
wire port_clk;

hrm_clock_gate u_port_gate (
    .clk(clk),
    .enable(command || (lock_tick && locked != 8'd0) || change != 8'd0 || !rst_n),
    .test_enable(scan_en),
    .gated_clk(port_clk)
);

always @(posedge port_clk)
    if (!rst_n) begin
        pause <= 8'd0;
        target <= 8'd0;
        count <= 24'd0;
    end else begin
        pause <= pause ^ change;
        target <= target_next;
        count <= count_next;
    end

endmodule
