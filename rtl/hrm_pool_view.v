module hrm_pool_view (
    input clk,
    input rst_n,

    // this pipeline
    input [27:0] shared_usage,
    input [25:0] pool_size,
    input [25:0] shared_size,

    // near registers, summed at the centre
    output reg [27:0] near_shared,
    output reg [27:0] near_borrow,
    input [29:0] centre_shared,
    input [29:0] centre_borrow,

    // view registers
    output reg [25:0] free_pool,
    output reg [29:0] others_borrow
);

// own borrow one register later, to match the age of the centre sum
reg [27:0] near_borrow_delayed;

wire [28:0] borrow = {1'b0, shared_usage} - {3'd0, pool_size};
wire [30:0] free = {5'd0, shared_size} - {1'b0, centre_shared};

always @(posedge clk)
    if (!rst_n) begin
        near_shared <= 28'd0;
        near_borrow <= 28'd0;
        near_borrow_delayed <= 28'd0;
        free_pool <= shared_size;
        others_borrow <= 30'd0;
    end else begin
        near_shared <= shared_usage;
        near_borrow <= borrow[28] ? 28'd0 : borrow[27:0];
        near_borrow_delayed <= near_borrow;
        free_pool <= free[30] ? 26'd0 : free[25:0];
        others_borrow <= centre_borrow - {2'd0, near_borrow_delayed};
    end

endmodule
