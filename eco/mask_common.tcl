# ============================================================================
# mask_common.tcl : names and records shared by the mask steps
# ============================================================================

# Instance and net names of the database escape their brackets
proc plain {name} {
    return [string map {\\ ""} $name]
}

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Nets and cells copied from the patched synthesis keep its names behind a
# prefix, so that they never meet a name of the base; a register's output
# keeps the register's name
proc copy_net_name {name} {
    if {[regexp {^_\d+_$} $name]} {
        return mask_net$name
    }
    return [escaped $name]
}

proc copy_cell_name {name} {
    return mask_cell[string map {[ _ ] _ . _ $ _} $name]
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    foreach bterm [$net getBTerms] {
        lappend pins [list PIN [$bterm getName]]
    }
    return [lsort $pins]
}

proc sequential_master {name} {
    return [regexp {dfrbp|sdfrbp|slgcp|lgcp|dllrq|dlhq|dllq} $name]
}

# New cells of the stage, by kind, from the records that the steps write:
# mask_cells.txt of the copy, then those of placement and repair
set mask_records {mask_cells.txt mask_place_cells.txt mask_repair_cells.txt}

proc mask_cells {kind} {
    set cells {}
    foreach record $::mask_records {
        if {![file exists $::results_dir/$record]} {
            continue
        }
        set list [open $::results_dir/$record]
        while {[gets $list line] >= 0} {
            if {[lindex $line 0] eq "added" && ($kind eq "" || [lindex $line 2] eq $kind)} {
                lappend cells [lindex $line 1]
            }
        }
        close $list
    }
    return $cells
}
