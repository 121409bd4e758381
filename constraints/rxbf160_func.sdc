# ============================================================================
# rxbf160_func.sdc : functional mode constraints at 160 MHz
# ============================================================================

# The same constraints as rxbf's functional file at 136 MHz, with every
# value that follows from the core period taken at 6.25 ns: the clock, the
# one-period bounds on both reset inputs and on the crossings, and the scan
# ports' budgets in functional use (40% of the period). The port budgets of
# the sample, line start and beam ports keep their values in ns, since the
# neighbours' delays are their own clock-to-output and wire (Specification,
# section 16). It is also the functional base of rxbf's synthesis and layout.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 6.25  [get_ports clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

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

# Scan is off in functional use: the resets come from their synchronizers
set_case_analysis 0 [get_ports scan_mode]

# Scan is off in functional use: every scan flop loads its functional input
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Core clock interface
# ----------------------------------------------------------------------------

set clk_arrival [at_mean_arrival clk]

set_input_delay  {*}$clk_arrival -max 2.9 [get_ports {smp_data[*] smp_valid}]
set_input_delay  {*}$clk_arrival -min 0.0 [get_ports {smp_data[*] smp_valid}]

set_input_delay  {*}$clk_arrival -max 3.7 [get_ports line_start]
set_input_delay  {*}$clk_arrival -min 0.0 [get_ports line_start]

set_output_delay {*}$clk_arrival -max 3.3 [get_ports {beam_data[*] beam_valid beam_depth[*]}]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports {beam_data[*] beam_valid beam_depth[*]}]

# ----------------------------------------------------------------------------
# Ring clock interface
# ----------------------------------------------------------------------------

set ring_arrival [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_arrival -max 45.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay  {*}$ring_arrival -min 0.0  [get_ports {ring_in_data[*] ring_in_valid}]

set_output_delay {*}$ring_arrival -max 45.0 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_arrival -min 0.0  [get_ports {ring_out_data[*] ring_out_valid}]

# ----------------------------------------------------------------------------
# Scan interface
# ----------------------------------------------------------------------------

# The chain ports carry nothing in functional use. They get 40% of their
# chain's clock period, so that no port is left untimed. Chains 0 to 7
# shift on clk and chain 8 on ring_clk.
set_input_delay  {*}$clk_arrival  -max 2.5  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$clk_arrival  -min 0.0  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$ring_arrival -max 40.0 [get_ports {scan_in[8]}]
set_input_delay  {*}$ring_arrival -min 0.0  [get_ports {scan_in[8]}]

set_output_delay {*}$clk_arrival  -max 2.5  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$clk_arrival  -min 0.0  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$ring_arrival -max 40.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_arrival -min 0.0  [get_ports {scan_out[8]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n is asserted asynchronously and released through its synchronizers,
# so the pin has no clock. Its wire to the synchronizers is bounded by one
# core period, and hold is not checked against a clock that it does not share.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asserted asynchronously and released through its
# synchronizers like rst_n, with the same bound on its wire
set_max_delay 6.25 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Requests cross as held words behind a toggle
# that passes four receiving flops, so the words need only arrive within one
# core period. Hold has no meaning between the two clocks.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Responses and reset indicators back to the ring, under the same rule
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
