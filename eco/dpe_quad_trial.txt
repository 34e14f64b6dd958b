# Trial metal-only ECO of the partition, not released
# A sticky flag in spare cluster u_spare04 (clk_core): u_flop0 is set once
# bits 8 and 7 of u_sweep.found_position are high in one cycle, and cleared
# by the cluster's reset. D = flag OR (bit 8 AND bit 7), built as
# nand1(inv0(flag), nand0(bit 8, bit 7)). The flag is read through the scan chain.
#
# One edit a line, names as in the DEF:
#   net NAME                  a new net
#   connect INSTANCE/PIN NET  an input, or an output that drives no load, onto a net
#   tie INSTANCE/PIN TIE      a tied pin onto the output of another tie cell

net eco_found_high_n
net eco_flag_n
net eco_flag_next

connect u_spare04.u_nand0/A u_sweep.found_position\[8\]
connect u_spare04.u_nand0/B u_sweep.found_position\[7\]
connect u_spare04.u_nand0/Y eco_found_high_n

connect u_spare04.u_inv0/A _00226_
connect u_spare04.u_inv0/Y eco_flag_n

connect u_spare04.u_nand1/A eco_flag_n
connect u_spare04.u_nand1/B eco_found_high_n
connect u_spare04.u_nand1/Y eco_flag_next

connect u_spare04.u_flop0/D eco_flag_next
