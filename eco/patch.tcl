# ============================================================================
# patch.tcl : rewires spare cells by the committed patch list
# ============================================================================

source [file join [file dirname [info script]] .. flow stage.tcl]

set patch_file [setting_from_env PATCH_LIST $project_dir/eco/${design_name}_patch.csv]
set base_stage [setting_from_env PATCH_BASE ${design_name}_base]
set out_stage  [setting_from_env PATCH_OUTPUT 9_1_connected]

read_views
read_db $results_dir/$base_stage.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Patch list
# ----------------------------------------------------------------------------

# Names are written as the netlist has them, so brackets are escaped here
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

set rows {}
set file [open $patch_file]
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#" || [string match instance,* $line]} {
        continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 4} {
        error "patch: malformed line in $patch_file: $line"
    }
    lappend rows $fields
}
close $file
if {[llength $rows] == 0} {
    error "patch: $patch_file lists no connection"
}

# ----------------------------------------------------------------------------
# Check every row against the base
# ----------------------------------------------------------------------------

set used_insts {}
set edited_nets {}
set pin_lines {}
foreach row $rows {
    lassign $row inst_name pin_name before after
    set inst [$block findInst [db_name $inst_name]]
    if {$inst eq "NULL"} {
        error "patch: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "patch: $inst_name has no pin $pin_name"
    }
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [string map {\\ ""} [$net getName]]}]
    if {$net_name ne $before} {
        error "patch: $inst_name/$pin_name is on '$net_name', the list expects '$before'"
    }
    if {$after eq ""} {
        error "patch: $inst_name/$pin_name gets no net"
    }
    if {[lsearch -exact $used_insts $inst] < 0} {
        lappend used_insts $inst
    }
    foreach name [list $before $after] {
        if {$name ne "" && [lsearch -exact $edited_nets $name] < 0} {
            lappend edited_nets $name
        }
    }
}

# ----------------------------------------------------------------------------
# Rewire
# ----------------------------------------------------------------------------

# The spares and their ties carry dont_touch, which refuses any new
# connection, so it is lifted for the edit and set again after it
set touched {}
foreach inst $used_insts {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend touched $inst
    }
}
foreach name $edited_nets {
    set net [$block findNet [db_name $name]]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend touched $net
    }
}

set created 0
foreach row $rows {
    lassign $row inst_name pin_name before after
    set iterm [[$block findInst [db_name $inst_name]] findITerm $pin_name]
    set net [$block findNet [db_name $after]]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [db_name $after]]
        $net setSigType SIGNAL
        incr created
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

foreach object $touched {
    $object setDoNotTouch 1
}
puts "patch: [llength $rows] pins rewired on [llength $used_insts] cells, $created nets created,\
      dont_touch lifted and set again on [llength $touched] objects"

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
