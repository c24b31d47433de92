module hrm_pause_state (
    input clk,
    input rst_n,
    input scan_en,

    // stage P register
    input p_set,
    input p_clear,
    input [6:0] p_pair,

    // lock
    input lock_tick,
    input [2:0] lock_ticks,

    // ports holding headroom bytes
    input [15:0] headroom_busy,

    // pause states, port p at bits p*8 +: 8
    output [127:0] pause
);

// a change locks the pair for N + 1 ticks, and 7 acts as 6
wire [2:0] lock_load = (lock_ticks == 3'd7) ? 3'd7 : lock_ticks + 3'd1;

wire command = p_set || p_clear;

genvar port;
generate
    for (port = 0; port < 16; port = port + 1) begin : g_port
        localparam [3:0] PORT_ID = port;

        hrm_pause_port u_port (
            .clk(clk),
            .rst_n(rst_n),
            .scan_en(scan_en),
            .command(command && p_pair[6:3] == PORT_ID),
            .set(p_set),
            .prio(p_pair[2:0]),
            .lock_tick(lock_tick),
            .lock_load(lock_load),
            .headroom_busy(headroom_busy[port]),
            .pause(pause[port*8 +: 8])
        );
    end
endgenerate

endmodule
