/end else if (s_axi_rready) begin/{
n
s/s_axi_rvalid <= 1'b0;/s_axi_rvalid <= 1'b0; s_axi_rdata <= 32'd0;/
}
