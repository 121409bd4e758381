# ============================================================================
# finish.tcl : final checks, supply drop and the finished database
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]

# A layout finished under another name, such as the base of a metal-only
# change, keeps its reports in a folder of that name
set finish_stage [setting_from_env FINISH_STAGE ${design_name}_final]
if {$finish_stage ne "${design_name}_final"} {
    set reports_dir $reports_dir/$finish_stage
    file mkdir $reports_dir
}

open_stage $finish_input 1

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement
set antenna_faults [check_antennas -report_file $reports_dir/final_antenna.rpt]
set wiring_faults  [check_wiring]
global_connect

# TopMetal2 belongs to the chip, so no shape of the block may lie on it
set top_metal_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getName] eq "TopMetal2"} {
                incr top_metal_shapes
            }
        }
    }
}

# A ring of wire on one net is listed by the wiring check but breaks no rule
puts "finish: $antenna_faults antenna faults, $wiring_faults wiring faults, $top_metal_shapes shapes on TopMetal2"
if {$antenna_faults > 0 || $top_metal_shapes > 0} {
    error "finish: the routed design breaks an antenna rule or uses TopMetal2"
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# Hold repair names its buffers hold*; fillers and macros are not cells here
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
}
set hold_line [format "hold buffer area %.1f um2 (%.2f %% of %.1f um2 of cells)" \
    $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
puts $hold_line

# ----------------------------------------------------------------------------
# Supply drop
# ----------------------------------------------------------------------------

# The block is fed over its TopMetal1 straps, which are its supply pins
extract_parasitics -ext_model_file $rcx_rules
write_spef $results_dir/$finish_stage.spef
read_spef $results_dir/$finish_stage.spef

foreach net [list $power_net $ground_net] {
    analyze_power_grid -net $net -corner typical -source_type FULL \
        -voltage_file $reports_dir/ir_$net.csv -error_file $reports_dir/ir_$net.err
}

save_stage $finish_stage

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report $reports_dir/final_timing.txt
report_worst_slack -max -digits 3           > $report
report_tns -max -digits 3                   >> $report
report_worst_slack -min -digits 3           >> $report
report_tns -min -digits 3                   >> $report
report_design_area                          >> $report
exec echo $hold_line                        >> $report
foreach {corner cell_suffix sram_suffix} $corners {
    report_clock_latency -corner $corner -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 >> $report
puts [exec head -5 $report]
