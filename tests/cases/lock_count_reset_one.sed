s/count <= 24'd0;/count <= 24'h040000;/
