# ============================================================================
# rxbf_patch.csv : spare cells rewired for the error flag in STATUS bit 1
# ============================================================================
#
# The error flag takes spare group 77, whose flops are on clk with the core
# reset, and whose gates leave no other spare input without its tie when cut.
#
#   error_none_a    = NOR2(valid error increment, position increment bit 0)
#   error_none_b    = NOR2(position increment bits 1 and 2)
#   error_increment = NAND2(error_none_a, error_none_b)
#   error_hold_n    = NOR2(flag, error_increment)
#   error_next      = NOR2(counter clear, error_hold_n)
#
# Bit 3 of the position increment never rises at four lanes, so it takes no
# gate. net36103 is one of the counter clear's inverter outputs.
instance,pin,net_before,net_after
spare_g077_nor2_0,A,spare_g077_low1,u_line_seq.cnt_valid_err_inc
spare_g077_nor2_0,B,spare_g077_low1,u_line_seq.cnt_pos_err_inc[0]
spare_g077_nor2_0,Y,,error_none_a
spare_g077_nor2_1,A,spare_g077_low1,u_line_seq.cnt_pos_err_inc[1]
spare_g077_nor2_1,B,spare_g077_low1,u_line_seq.cnt_pos_err_inc[2]
spare_g077_nor2_1,Y,,error_none_b
spare_g077_nand2_0,A,spare_g077_low0,error_none_a
spare_g077_nand2_0,B,spare_g077_low0,error_none_b
spare_g077_nand2_0,Y,,error_increment
spare_g077_nor2_2,A,spare_g077_low1,spare_g077_flop0_scan_q
spare_g077_nor2_2,B,spare_g077_low1,error_increment
spare_g077_nor2_2,Y,,error_hold_n
spare_g077_nor2_3,A,spare_g077_low2,net36103
spare_g077_nor2_3,B,spare_g077_low2,error_hold_n
spare_g077_nor2_3,Y,,error_next
spare_g077_flop0,D,spare_g077_low4,error_next
_035466_,B1,u_tables.pending,spare_g077_flop0_scan_q
