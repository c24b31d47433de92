module hrm_timers (
    input clk,
    input rst_n,
    input [15:0] lock_period,
    input [15:0] refresh,
    output reg lock_tick,
    output reg refresh_pulse
);

    reg [15:0] lock_count;
    reg [15:0] refresh_count;

    wire lock_wrap;
    wire [16:0] refresh_next;
    wire refresh_off;
    wire refresh_wrap;

    // lock tick divider
    assign lock_wrap = lock_count >= lock_period;

    always @(posedge clk) begin
        if (!rst_n) begin
            lock_count <= 16'd0;
            lock_tick <= 1'b0;
        end else begin
            lock_tick <= lock_wrap;
            if (lock_wrap)
                lock_count <= 16'd0;
            else
                lock_count <= lock_count + 16'd1;
        end
    end

    // refresh timer
    // the wrap compares count + 1 with the interval, so the incrementer also serves the compare and a lowered interval wraps at once
    assign refresh_next = {1'b0, refresh_count} + 17'd1;
    assign refresh_off = refresh == 16'd0;
    assign refresh_wrap = !refresh_off && refresh_next >= {1'b0, refresh};

    always @(posedge clk) begin
        if (!rst_n) begin
            refresh_count <= 16'd0;
            refresh_pulse <= 1'b0;
        end else begin
            refresh_pulse <= refresh_wrap;
            if (refresh_off || refresh_wrap)
                refresh_count <= 16'd0;
            else
                refresh_count <= refresh_next[15:0];
        end
    end

endmodule
