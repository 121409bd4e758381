# ============================================================================
# rxbf8_patch.csv : spare cells rewired for the error flag in STATUS bit 1
# ============================================================================
#
# The error flag takes spare group 95, whose flops are on clk with the core
# reset, and whose gates leave no other spare input without its tie when cut.
# Bit 3 of the position increment runs on Metal5 past group 95 and comes
# down to Metal3 only at its loads, so an inverter of group 96, east of them,
# takes it there and brings it to group 95.
#
#   error_none_a    = NOR2(valid error increment, position increment bit 0)
#   error_none_b    = NOR2(position increment bits 1 and 2)
#   error_increment = NAND2(error_none_a, error_none_b)
#   error_hold_n    = NOR2(flag, error_increment)
#   error_position3_n = INV(position increment bit 3)
#   error_next      = A21OI(error_hold_n, error_position3_n, counter clear)
#
# The next state is (flag or an increment) and not clear. _003488_ is one of
# the counter clear's inverter outputs.
instance,pin,net_before,net_after
spare_g095_nor2_0,A,spare_g095_low1,u_rxbf.u_line_seq.cnt_valid_err_inc
spare_g095_nor2_0,B,spare_g095_low1,u_rxbf.u_line_seq.cnt_pos_err_inc[0]
spare_g095_nor2_0,Y,,error_none_a
spare_g095_nor2_1,A,spare_g095_low1,u_rxbf.u_line_seq.cnt_pos_err_inc[1]
spare_g095_nor2_1,B,spare_g095_low1,u_rxbf.u_line_seq.cnt_pos_err_inc[2]
spare_g095_nor2_1,Y,,error_none_b
spare_g095_nand2_3,A,spare_g095_low0,error_none_a
spare_g095_nand2_3,B,spare_g095_low1,error_none_b
spare_g095_nand2_3,Y,,error_increment
spare_g095_nor2_2,A,spare_g095_low1,spare_g095_flop0_scan_q
spare_g095_nor2_2,B,spare_g095_low1,error_increment
spare_g095_nor2_2,Y,,error_hold_n
spare_g096_inv_0,A,spare_g096_low2,u_rxbf.u_line_seq.cnt_pos_err_inc[3]
spare_g096_inv_0,Y,,error_position3_n
spare_g095_a21oi_0,A1,spare_g095_low3,error_hold_n
spare_g095_a21oi_0,A2,spare_g095_low3,error_position3_n
spare_g095_a21oi_0,B1,spare_g095_low3,_003488_
spare_g095_a21oi_0,Y,,error_next
spare_g095_flop0,D,spare_g095_low4,error_next
_043678_,B1,u_rxbf.u_tables.pending,spare_g095_flop0_scan_q
