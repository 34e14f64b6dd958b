# Trial metal-only ECO of the top, not released
# A sticky flag in spare cluster u_spare01 (clk_core): u_flop0 is set once
# u_perf reports a pop and a write of partition 0 in one cycle, and cleared by
# the cluster's reset. D = flag OR (pop AND write), built as
# nand1(inv0(flag), nand0(pop, write)). The flag is read through the scan chain.
# The revision goes from 0x01 to 0x02: bit 0 moves to its tie-low cell and
# bit 1 to its tie-high cell.
#
# One edit a line, names as in the DEF:
#   net NAME                  a new net
#   connect INSTANCE/PIN NET  an input, or an output that drives no load, onto a net
#   tie INSTANCE/PIN TIE      a tied pin onto the output of another tie cell

net eco_pop_write_n
net eco_flag_n
net eco_flag_next

connect u_spare01.u_nand0/A u_perf.pop\[0\]
connect u_spare01.u_nand0/B u_perf.write\[0\]
connect u_spare01.u_nand0/Y eco_pop_write_n

connect u_spare01.u_inv0/A _00512_
connect u_spare01.u_inv0/Y eco_flag_n

connect u_spare01.u_nand1/A eco_flag_n
connect u_spare01.u_nand1/B eco_pop_write_n
connect u_spare01.u_nand1/Y eco_flag_next

connect u_spare01.u_flop0/D eco_flag_next

tie u_regs.u_revision._01_/B u_regs.rev_bit_0_lo
tie u_regs.u_revision._02_/B u_regs.rev_bit_1_hi
