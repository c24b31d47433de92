module hrm_totals (
    input clk,
    input rst_n,
    input [111:0] near_shared,
    input [111:0] near_borrow,
    output reg [29:0] centre_shared,
    output reg [29:0] centre_borrow
);

    wire [29:0] shared_sum;
    wire [29:0] borrow_sum;

    assign shared_sum = {2'b00, near_shared[27:0]}
                      + {2'b00, near_shared[55:28]}
                      + {2'b00, near_shared[83:56]}
                      + {2'b00, near_shared[111:84]};

    assign borrow_sum = {2'b00, near_borrow[27:0]}
                      + {2'b00, near_borrow[55:28]}
                      + {2'b00, near_borrow[83:56]}
                      + {2'b00, near_borrow[111:84]};

    always @(posedge clk) begin
        if (!rst_n) begin
            centre_shared <= 30'd0;
            centre_borrow <= 30'd0;
        end else begin
            centre_shared <= shared_sum;
            centre_borrow <= borrow_sum;
        end
    end

endmodule
