# ============================================================================
# rxbf_shift.sdc : scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Propagated latency once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan mode puts each reset straight on its pin and opens the clock gates'
# test enable path. scan_en stays free, so that both the shift paths
# and the functional paths are timed at the shift period.
set_case_analysis 1 [get_ports scan_mode]

# The spare flops' branch gates have their enable tied low, and in shift
# their test enable passes the clock. The timer reads a gate's enable alone
# and would stop those branches, so their enable counts as 1 here.
set_case_analysis 1 [get_pins -quiet spare_branch_*_gate/GATE]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Core clock interface
# ----------------------------------------------------------------------------

# Functional ports get 40% of the shift period
set clk_arrival [at_mean_arrival clk]

set_input_delay  {*}$clk_arrival -max 16.0 [get_ports {smp_data[*] smp_valid line_start}]
set_input_delay  {*}$clk_arrival -min 0.0  [get_ports {smp_data[*] smp_valid line_start}]

set_output_delay {*}$clk_arrival -max 16.0 [get_ports {beam_data[*] beam_valid beam_depth[*]}]
set_output_delay {*}$clk_arrival -min 0.0  [get_ports {beam_data[*] beam_valid beam_depth[*]}]

# ----------------------------------------------------------------------------
# Ring clock interface
# ----------------------------------------------------------------------------

set ring_arrival [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_arrival -max 16.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay  {*}$ring_arrival -min 0.0  [get_ports {ring_in_data[*] ring_in_valid}]

set_output_delay {*}$ring_arrival -max 16.0 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_arrival -min 0.0  [get_ports {ring_out_data[*] ring_out_valid}]

# ----------------------------------------------------------------------------
# Scan interface
# ----------------------------------------------------------------------------

# Chains 0 to 7 shift on clk and chain 8 on ring_clk
set_input_delay  {*}$clk_arrival  -max 8.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$clk_arrival  -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$ring_arrival -max 8.0 [get_ports {scan_in[8]}]
set_input_delay  {*}$ring_arrival -min 0.0 [get_ports {scan_in[8]}]

set_output_delay {*}$clk_arrival  -max 8.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$clk_arrival  -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$ring_arrival -max 8.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports {scan_out[8]}]

# scan_en reaches the flops and clock gates of both domains
set_input_delay  {*}$clk_arrival  -max 8.0 [get_ports scan_en]
set_input_delay  {*}$clk_arrival  -min 0.0 [get_ports scan_en]
set_input_delay  {*}$ring_arrival -max 8.0 -add_delay [get_ports scan_en]
set_input_delay  {*}$ring_arrival -min 0.0 -add_delay [get_ports scan_en]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# In scan mode rst_n drives the asynchronous clears directly, through the
# synchronizers' bypass, so recovery and removal would be timed at each of
# them: CONTROL, the shadow registers, the counters and error flag, the
# beam_* registers, the synchronizers and the spare flops. That is 541 clear
# pins in rxbf and 595 in rxbf8, and 32 more with CHANNEL_MASK (make
# reset-clears on the final netlists of releases 3.0 and 3.1). The other
# registers take the synchronous core reset at their data inputs. The test
# protocol changes a reset pin only while clk and ring_clk are both stopped,
# in shift and in capture, and starts the next clock edge no earlier than
# 20 ns after the change (Integration Notes, section 9). Every path from the
# pin is bounded by those 20 ns, and with no clock edge near a reset edge
# there is no removal check to make.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n reaches 43 clear pins of the ring the same way, under the same
# protocol
set_max_delay 20.0 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------

# The clocks are asynchronous in shift too, and every chain lies in one
# domain. The crossings keep their bound of one core period in functional
# mode; here it is half the shift period, because scan_en, timed against
# both clocks, reaches each domain's flops under this bound from the other
# clock as well. Hold has no meaning between the two clocks.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Responses, reset indicators and scan_en back to the ring, under the same rule
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
