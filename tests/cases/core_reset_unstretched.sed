s/core_reset_delayed <= 1'b1;/core_reset_delayed <= 1'b0;/
