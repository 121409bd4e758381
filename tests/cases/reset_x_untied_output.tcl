# ============================================================================
# reset_x_untied_output.tcl : a ring FIFO pointer flop without its reset
# ============================================================================

# Bit 0 of the ring FIFO's read pointer has its reset pin tied high, as if
# it had been mapped to a flop without reset. The pointer moves only when
# the FIFO is read, so it stays unknown while the ring is idle. The FIFO's
# fill flag then reaches the ring output register, and the reset test must
# fail on ring_out_valid and ring_out_data.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_tiehi"} {
        set high [[$inst findITerm L_HI] getNet]
        break
    }
}

set register ""
foreach inst [$block getInsts] {
    if {[string match {u_ring.u_node.u_fifo.read_pointer\[0\]$*} [unit_path $inst]]} {
        set register $inst
    }
}
if {$register eq ""} {
    error "case: the ring FIFO's read pointer is not in the design"
}
[$register findITerm RESET_B] disconnect
[$register findITerm RESET_B] connect $high
puts "case: reset of [$register getName] tied to [$high getName]"
