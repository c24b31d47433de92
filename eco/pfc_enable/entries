# Directed entries of the flow control change, which the ECO stage (flow/eco_patch.py) applies before it searches the
# base for the places where the rest of the change enters.
#
#   or REGISTER = LITERAL & LITERAL ... [for VAR in LOW..HIGH]
#
# REGISTER's input becomes release 1.0's input ORed with the AND of the literals. A literal is a register (by its name,
# of release 1.0 or new), an input port, or a bus of registers compared with a constant (NAME[HIGH:LOW] == VALUE);
# ~ negates a register or port. {VAR} takes each index of the range, and literals without it are built once.

# AXI read data bits 7:0, which PFC_ENABLE adds at 0x0030.
# In release 1.0, hrm_config drives config_rdata with zero at every address that its case does not name (0x0030
# among them), every other source of the read data is zero outside its own addresses, and hrm_axi_slave ORs them into
# block_rdata, which s_axi_rdata captures while read_lookup is set and axi_rst_n is high. So each new bit is release
# 1.0's bit ORed with the register's bit while a read of 0x0030 (cfg_raddr, address bits 15:2, at 0x000c) is
# captured. No single net of the new synthesis carries that term: synthesis merged the new bit into the read
# multiplexer of the configuration registers, and without this entry the stage copies that multiplexer's cones.
or u_axi_slave.s_axi_rdata[{i}] = axi_rst_n & u_axi_slave.read_lookup & u_axi_slave.cfg_raddr[15:2] == 0x000c & u_config.u_pfc_enable.value[{i}] for i in 0..7
