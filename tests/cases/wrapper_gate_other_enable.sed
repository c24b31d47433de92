# deliberate test bug: the read gate opens on the complement of the read enable
/u_read_gate/,/);/s/\.enable(read_enable)/.enable(!read_enable)/
