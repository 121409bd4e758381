# ============================================================================
# mask_arrivals.tcl : clock arrivals of the base's gates at slow
# ============================================================================

# One corner in the session, so that the arrivals are the slow corner's own
source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(MASK_BASE_DB)
read_liberty [glob $kit_dir/*_slow_1p08V_125C.lib]
read_liberty $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib
set ::clock_tree_built 1
read_sdc $::env(MASK_SDC)
read_spef $::env(MASK_BASE_SPEF)

proc late {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

# Clock pins of the core clock's tree, through its buffers and gates
set core_pins [dict create]
set todo [list [[[ord::get_db_block] findBTerm clk] getNet]]
while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        dict set core_pins [$iterm getName] 1
        foreach output {X GCLK} {
            set next [$inst findITerm $output]
            if {$next ne "NULL" && [$next getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
                lappend todo [$next getNet]
            }
        }
    }
}

# Every base clock gate's clock pin, and the window of the core clock's
# flops and macros
set out [open $::env(MASK_ARRIVALS) w]
set first 1e9
set last 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1" && ![string match spare_* $name]} {
        puts $out [format "gate %s %.4f" [list $name] [late $name/CLK]]
    }
    set clock [$inst findITerm [expr {$master eq $sram_master ? "A_CLK" : "CLK"}]]
    if {([regexp {dfrbp} $master] || $master eq $sram_master) && ![string match spare_* $name]} {
        if {[dict exists $core_pins [$clock getName]]} {
            set arrival [late [string map {\\ ""} [$clock getName]]]
            set first [expr {min($first, $arrival)}]
            set last  [expr {max($last, $arrival)}]
        }
    }
}
puts $out [format "window %.4f %.4f" $first $last]
close $out
puts [format "mask arrivals: flops and macros of the base between %.3f and %.3f ns at slow" $first $last]
