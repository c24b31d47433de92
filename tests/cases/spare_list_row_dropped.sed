/^spare_07_xor2_0,/d
