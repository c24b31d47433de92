module hrm_output (
    input clk,
    input rst_n,

    // admit from stage P
    input p_valid,
    input p_admit,
    input [1:0] p_pool,

    // pause from the arbitration register
    input issue_valid,
    input [3:0] issue_port,
    input [7:0] issue_xoff,
    input [15:0] issue_quanta,

    // output port registers
    output reg adm_valid,
    output reg adm_admit,
    output reg [1:0] adm_pool,
    output reg pause_valid,
    output reg [3:0] pause_port,
    output reg [7:0] pause_xoff,
    output reg [15:0] pause_quanta
);

// transport of the admit through stages T and O
reg t_valid;
reg t_admit;
reg [1:0] t_pool;
reg o_valid;
reg o_admit;
reg [1:0] o_pool;

always @(posedge clk) begin
    t_admit <= p_admit;
    t_pool <= p_pool;
    o_admit <= t_admit;
    o_pool <= t_pool;
end

// outputs are zero while their valid is low
always @(posedge clk)
    if (!rst_n) begin
        t_valid <= 1'b0;
        o_valid <= 1'b0;
        adm_valid <= 1'b0;
        adm_admit <= 1'b0;
        adm_pool <= 2'd0;
        pause_valid <= 1'b0;
        pause_port <= 4'd0;
        pause_xoff <= 8'd0;
        pause_quanta <= 16'd0;
    end else begin
        t_valid <= p_valid;
        o_valid <= t_valid;
        adm_valid <= o_valid;
        adm_admit <= o_valid && o_admit;
        adm_pool <= o_valid ? o_pool : 2'd0;
        pause_valid <= issue_valid;
        pause_port <= issue_valid ? issue_port : 4'd0;
        pause_xoff <= issue_valid ? issue_xoff : 8'd0;
        pause_quanta <= issue_valid ? issue_quanta : 16'd0;
    end

endmodule
