# Release 1.7 of the top: the buffer-full flag set on the edge that pushes the header
# The set input of u_seq.buffer_full's cone (a21o _17935_, pin B1) moves from
# the push register's output u_seq.hdr_push to the push's next value. The
# net on the register's D pin (net1763, from rebuffer1763) already drives
# the fanout limit of 8, so a spare inverter of the clk_core cluster
# u_spare13 beside the sequencer makes the value again from net1763's
# inverted source net1787, which has 7 loads.
# The revision goes from 0x01 to 0x02: bit 0 moves to its tie-low cell and
# bit 1 to its tie-high cell.
#
# One edit a line, names as in the DEF:
#   net NAME                  a new net
#   connect INSTANCE/PIN NET  an input, or an output that drives no load, onto a net
#   tie INSTANCE/PIN TIE      a tied pin onto the output of another tie cell

net eco_hdr_push_next

connect u_spare13.u_inv1/A net1787
connect u_spare13.u_inv1/Y eco_hdr_push_next
connect _17935_/B1 eco_hdr_push_next

tie u_regs.u_revision._01_/B u_regs.rev_bit_0_lo
tie u_regs.u_revision._02_/B u_regs.rev_bit_1_hi
