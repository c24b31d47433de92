s/wstrb\[i \/ 8\] ? wdata\[i\] : value\[i\]/(i < 8 || wstrb[i \/ 8]) ? wdata[i] : value[i]/
