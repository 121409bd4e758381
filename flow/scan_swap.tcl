# ============================================================================
# scan_swap.tcl : every flop to its scan twin
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]

open_stage 2_pins

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Twins
# ----------------------------------------------------------------------------

# A flop is a cell with a clock pin and a data pin. Its twin carries the
# same name with an s in front of the function, and adds SCD and SCE.
set twins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[dict exists $twins $name] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL"
            || [$master findMTerm SCD] ne "NULL"} {
        continue
    }
    set twin [$db findMaster [regsub {^sg13g2_} $name sg13g2_s]]
    if {$twin eq "NULL"} {
        error "flop $name has no scan twin"
    }
    dict set twins $name $twin
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    [$block findBTerm $scan_enable_port] connect $enable_net
}

# The masters differ in their pins, so each flop is made anew under its own
# name; SCD stays open until the chains are stitched by location
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $twins $name]} {
        continue
    }
    set inst_name [$inst getName]
    set scan_inst [odb::dbInst_create $block [dict get $twins $name] ${inst_name}_scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan_inst findITerm SCE] connect $enable_net
    if {[set region [$inst getRegion]] ne "NULL"} {
        $region addInst $scan_inst
    }
    if {[$inst isPlaced]} {
        lassign [$inst getLocation] x y
        $scan_inst setOrient [$inst getOrient]
        $scan_inst setLocation $x $y
        $scan_inst setPlacementStatus [$inst getPlacementStatus]
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $inst_name
    incr swapped
}

set report [open $reports_dir/scan_swap.txt w]
puts $report "flops swapped $swapped"
dict for {name twin} $twins {
    puts $report "$name -> [$twin getName]"
}
close $report
puts "scan swap: $swapped flops"

save_stage 3_scan_swap
