s/assign change\[index\] = counted == 3'd0 && /assign change[index] = /
