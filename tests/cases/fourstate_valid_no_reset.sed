# deliberate test bug: the admit transport valid loses its reset
s/^        t_valid <= 1'b0;$//
