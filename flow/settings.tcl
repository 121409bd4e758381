# ============================================================================
# settings.tcl : layout settings by stage of the flow
# ============================================================================

# Paths may be moved by the environment, so that trial runs keep their own
# inputs and results apart from the main build
proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

set design_name    [setting_from_env DESIGN_NAME rxbf]
set flow_dir       [file normalize [file dirname [info script]]]
set project_dir    [file dirname $flow_dir]

set results_dir    [setting_from_env RESULTS_DIR  $project_dir/build/pnr]
set reports_dir    $results_dir/reports
set netlist_file   [setting_from_env NETLIST_FILE $project_dir/build/synth/$design_name.v]
set sdc_file       [setting_from_env SDC_FILE     $project_dir/constraints/rxbf_flow.sdc]
set kit_dir        [setting_from_env KIT_DIR      $project_dir/build/kit]

set pdk_dir        $::env(PDK_ROOT)/ihp-sg13g2
set tech_lef       $pdk_dir/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef       $kit_dir/sg13g2_stdcell_approved.lef
set sram_dir       $pdk_dir/libs.ref/sg13g2_sram
set sram_master    RM_IHPSG13_1P_256x48_c2_bm_bist
set sram_lef       $sram_dir/lef/$sram_master.lef

set platform_dir   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set layer_rc_file  $platform_dir/setRC.tcl
set rcx_rules      $platform_dir/IHP_rcx_patterns.rules

# Corners: name, cell Liberty, SRAM Liberty
set corners {
    slow     slow_1p08V_125C  slow_1p08V_125C
    typical  typ_1p20V_25C    typ_1p20V_25C
    fast     fast_1p32V_m40C  fast_1p32V_m55C
}

set thread_count   [setting_from_env THREADS 8]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site_name           CoreSite
set core_utilization    0.52
set core_aspect         1.4
set core_margin         10.0
set west_strip_width    60.0
set back_gap_min        4.0
set band_height_min     120.0

# Placement rows stop this far from every macro edge
set macro_row_halo      2.0

# Rows stop further from a macro's east and west sides, so that a cell's
# n-well stays 1.8 um clear of the wells at the macro's edge (NW.b1)
set macro_row_halo_x    4.0

# Soft keep-out in front of each macro's pin edge, and beside its ends
set mouth_keepout       40.0
set end_keepout         10.0

# Bands from south to north, each between the pin edges of one macro pair
set bands {
    cluster0  {window 0}  {window 1}
    cluster1  {window 2}  {window 3}
    control   {table profile}  {table apodization}
    cluster2  {window 4}  {window 5}
    cluster3  {window 6}  {window 7}
}

# The reduction switch is held to the east edge by a region, found by its
# instance name below the design's instance prefix
set reduce_unit         {*reduce*}
set guide_width         350.0
set guide_density       0.4

# One tie cell for each load at first; repair shares them out again
set tie_separation      0.0
set tie_high_port       sg13g2_tiehi/L_HI
set tie_low_port        sg13g2_tielo/L_LO

# Routing tracks on the cells' grid
set track_pitch_x       0.48
set track_pitch_y       0.42
set signal_layers       Metal2-Metal5
set clock_layers        Metal4-Metal5

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_side      Metal3
set pin_layer_end       Metal4
set pin_pitch_east      4.0
set pin_pitch_south     6.0
set clock_pin_space     12.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set power_net           VDD
set ground_net          VSS
set rail_width          0.44
set top_strap_layer     TopMetal1
set top_strap_width     2.2
set top_strap_pitch     50.4
set macro_strap_layer   Metal5
set macro_strap_width   2.0
set macro_strap_pitch   20.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_enable_port    scan_en
set scan_in_port        scan_in
set scan_out_port       scan_out
set scan_mode_port      scan_mode
set scan_output_gate    sg13g2_and2_1
set scan_mode_buffer    sg13g2_buf_2
set scan_chains_core    8
set scan_chain_ring     8
set core_clock_port     clk
set ring_clock_port     ring_clk

# First stages of the synchronizer wrappers, which must not end a chain
set sync_first_stage    {*.meta*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density       0.60

# Units guided to their band for the first global placement, by instance
# path below the design's instance prefix: each lane's own, and its delay
# and weight states in the tables
set lane_units          {g_lane u_tables.u_delay_gen.g_lane u_tables.u_apod.g_lane}
set ring_unit           u_ring

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One group on each point of a grid over the logic area, for fixes in metal
# alone. The group count of each design stands with its outline.
set spare_pitch         120.0
set spare_reach         100.0
set spare_flop          sg13g2_sdfrbp_1
set spare_flops         2
set spare_gates         {sg13g2_nand2_1 4  sg13g2_nor2_1 4  sg13g2_inv_2 2  sg13g2_buf_2 2
                         sg13g2_mux2_1 1   sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_xor2_1 1}
set spare_diode         sg13g2_antennanp
set spare_tie           sg13g2_tielo
set spare_branch_gate   sg13g2_slgcp_1
set spare_branch_on     sg13g2_tiehi
set spare_tie_fanout    8
set core_reset_unit     u_core_reset
set ring_reset_unit     u_ring_reset

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_buffers         {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer     sg13g2_buf_8
set clock_fanout          8

# The builder sizes the tree for this slew at the registers, at the slow
# corner. It gives at most about 110 ps at the typical corner before
# extraction, inside the leaf limit of 120 ps there, which leaves 30 ps to the
# sign-off's 150 ps for the extracted wires. Its own default of 92.5 ps chose
# x8 and x4 leaves where x2 serves.
set clock_slew_aim        0.16
set leaf_slew_limit       0.120
set leaf_slew_corner      typical

# No skew is spent on purpose, and repair keeps the tree as built. Left
# free, repair slowed a west branch of rxbf8 by 0.3 ns for the profile
# table's read path, and the flops of the input register on that branch
# took the skew at the slow corner to 0.51 ns of the 0.6 ns limit.
set clock_skew_spend      0

# Clock gates hang on the upper levels of the tree. Without a bound on the
# wire between two cells of the tree, some of them sat on nets up to 1.1 mm
# long with 0.21 ns of slew at the typical corner.
set clock_buffer_distance 600.0

set gate_fanout           6
set gate_buffer           sg13g2_buf_4
set macro_clock_buffer    sg13g2_buf_4

# Each macro's clock is fed from the tree by its arrival (tree), or from the
# net of its own read gate (read_gate, set in a design's file). By arrival,
# it aims 0.06 ns ahead of the registers' mean, within 0.05. The feeds are
# chosen on placement estimates, and the extracted slow corner reads up to
# 0.04 ns more lead, against a limit of 0.2.
set macro_feed_rule       tree
set macro_clock_lead      0.06
set macro_clock_tolerance 0.05
set macro_feed_reach      250.0
set macro_feed_trials     6
set trunk_levels          4
set hold_margin           0.10
set port_buffer           sg13g2_buf_2

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Global routing keeps half of Metal2 and Metal3 free for the pin access
# that the detailed router needs under the cells
set layer_adjustments {
    Metal2  0.50
    Metal3  0.50
    Metal4  0.15
    Metal5  0.15
}
set bottom_layer        Metal1
set top_layer           Metal5
set antenna_diode       sg13g2_antennanp
set antenna_margin      30
set filler_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The round reads the routed stage, or any database named by the build,
# with the parasitics saved beside it
set eco_input           [setting_from_env FINAL_DB $results_dir/7_route.odb]
set eco_stage           8_eco
set eco_hold_margin     0.03

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

set finish_input        [setting_from_env FINISH_INPUT 7_route]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Outline, instance prefix and the settings that differ for each design
source [setting_from_env DESIGN_SETTINGS $flow_dir/design_$design_name.tcl]
