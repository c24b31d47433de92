# a context line of the RTL patch no longer matches the frozen RTL, as after an edit of the tree
s/^\( *localparam \[15:0\] ADDRESS_LOCK_PERIOD = \)16'h0024;/\116'h0028;/
