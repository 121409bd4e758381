# ============================================================================
# patch.tcl : rewires spare cells by a patch list
# ============================================================================

source [file join [file dirname [info script]] .. flow stage.tcl]

set patch_file [setting_from_env PATCH_LIST ""]
set base_stage [setting_from_env PATCH_BASE ${design_name}_base]
set out_stage  [setting_from_env PATCH_OUTPUT 9_1_connected]

source [file join $project_dir eco patch_list.tcl]

read_views
read_db $results_dir/$base_stage.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Rewire
# ----------------------------------------------------------------------------

set rows [read_patch_list $patch_file]
set implied [enable_rows $block $rows]
lappend rows {*}$implied
lassign [apply_patch_rows $block $rows] used_insts edited_nets created touched
puts "patch: [llength $rows] pins rewired on [llength $used_insts] cells, [llength $implied] of them implied by branch\
      enables, $created nets created, dont_touch lifted and set again on $touched objects"

# ----------------------------------------------------------------------------
# Pins for the wiring edit
# ----------------------------------------------------------------------------

# Every pin of every edited net, with its shapes in database units, so that
# the wiring edit can cut the old connections and route the new ones
set pins_file [open $results_dir/${out_stage}_pins.txt w]
foreach name $edited_nets {
    set net [$block findNet [db_name $name]]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set shapes {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            lappend shapes "[$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
        set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
        puts $pins_file "pin [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] $direction [join $shapes { ; }]"
    }
}
foreach row $rows {
    lassign $row inst_name pin_name before after
    puts $pins_file "edit [db_name $inst_name] $pin_name [expr {$before eq "" ? "-" : [db_name $before]}] [db_name $after]"
}
close $pins_file

save_stage $out_stage
