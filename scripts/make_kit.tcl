#!/usr/bin/env tclsh
# ============================================================================
# make_kit.tcl : approved cell views from the installed kit
# ============================================================================

# ----------------------------------------------------------------------------
# Cells without yield history
# ----------------------------------------------------------------------------

set removed_cells {
    sg13g2_nand4_1  sg13g2_nor4_1  sg13g2_nor4_2
    sg13g2_mux4_1
    sg13g2_a221oi_1
    sg13g2_ebufn_2  sg13g2_ebufn_4  sg13g2_ebufn_8
    sg13g2_einvn_2  sg13g2_einvn_4  sg13g2_einvn_8
    sg13g2_dlhq_1   sg13g2_dlhr_1   sg13g2_dlhrq_1  sg13g2_dllr_1  sg13g2_dllrq_1
    sg13g2_dlygate4sd1_1  sg13g2_dlygate4sd2_1  sg13g2_dlygate4sd3_1
    sg13g2_buf_16   sg13g2_inv_16
}

# The clock gates are latches too, and stay on the list
set required_cells {sg13g2_lgcp_1 sg13g2_slgcp_1}

proc fail {message} {
    puts stderr "make_kit: error: $message"
    exit 1
}

proc read_file {path} {
    if {[catch {open $path r} channel]} {
        fail "cannot read $path"
    }
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# ----------------------------------------------------------------------------
# LEF macros
# ----------------------------------------------------------------------------

proc lef_cells_of {lines} {
    set names {}
    foreach line $lines {
        if {[regexp {^\s*MACRO\s+(\S+)\s*$} $line -> name]} {
            lappend names $name
        }
    }
    return $names
}

proc filter_lef {lines removed} {
    set kept {}
    set skipping ""
    foreach line $lines {
        if {$skipping eq "" && [regexp {^\s*MACRO\s+(\S+)\s*$} $line -> name] \
                && $name in $removed} {
            set skipping $name
            continue
        }
        if {$skipping ne ""} {
            if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $skipping} {
                set skipping ""
            }
            continue
        }
        lappend kept $line
    }
    if {$skipping ne ""} {
        fail "MACRO $skipping has no END"
    }
    return $kept
}

# ----------------------------------------------------------------------------
# Liberty cell groups
# ----------------------------------------------------------------------------

# Braces are counted outside strings and comments. Each line is tagged with
# the depth at its start, and cell groups are the ones opened at depth 1.
proc liberty_scan {lines} {
    set depth 0
    set in_comment 0
    set result {}
    foreach line $lines {
        set start_depth $depth
        set cell ""
        set plain ""
        set rest $line
        while {$rest ne ""} {
            if {$in_comment} {
                set end [string first "*/" $rest]
                if {$end < 0} {
                    set rest ""
                } else {
                    set rest [string range $rest [expr {$end + 2}] end]
                    set in_comment 0
                }
                continue
            }
            if {[regexp -indices {/\*|"} $rest match]} {
                set at [lindex $match 0]
                append plain [string range $rest 0 [expr {$at - 1}]]
                if {[string index $rest $at] eq "\""} {
                    set close [string first "\"" $rest [expr {$at + 1}]]
                    if {$close < 0} {
                        set rest ""
                    } else {
                        append plain [string range $rest $at $close]
                        set rest [string range $rest [expr {$close + 1}] end]
                    }
                } else {
                    set in_comment 1
                    set rest [string range $rest [expr {$at + 2}] end]
                }
            } else {
                append plain $rest
                set rest ""
            }
        }
        if {$start_depth == 1 && [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $plain -> name]} {
            set cell $name
        }
        set braces [regsub -all {[^{}]} [regsub -all {"[^"]*"} $plain ""] ""]
        foreach brace [split $braces ""] {
            if {$brace eq "\{"} {
                incr depth
            } else {
                incr depth -1
            }
        }
        lappend result [list $start_depth $depth $cell]
    }
    if {$depth != 0} {
        fail "unbalanced braces, depth $depth at the end"
    }
    return $result
}

proc lib_cells_of {lines} {
    set names {}
    foreach entry [liberty_scan $lines] {
        set cell [lindex $entry 2]
        if {$cell ne ""} {
            lappend names $cell
        }
    }
    return $names
}

proc filter_lib {lines removed} {
    set kept {}
    set skipping 0
    foreach line $lines entry [liberty_scan $lines] {
        lassign $entry start_depth end_depth cell
        if {!$skipping && $cell ne "" && $cell in $removed} {
            set skipping 1
        }
        if {$skipping} {
            if {$end_depth <= 1} {
                set skipping 0
            }
            continue
        }
        lappend kept $line
    }
    return $kept
}

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

if {[llength $argv] < 2} {
    fail "usage: make_kit.tcl OUT_DIR KIT_FILE..."
}
set out_dir [lindex $argv 0]
set inputs [lrange $argv 1 end]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Filter each view
# ----------------------------------------------------------------------------

set errors 0
foreach input $inputs {
    set tail [file tail $input]
    if {[regexp {^(.*)\.lef$} $tail -> stem]} {
        set kind lef
        set output [file join $out_dir ${stem}_approved.lef]
    } elseif {[regexp {^sg13g2_stdcell_(.*)\.lib$} $tail -> corner]} {
        set kind lib
        set output [file join $out_dir sg13g2_stdcell_approved_${corner}.lib]
    } else {
        fail "$input is neither a cell LEF nor a cell Liberty file"
    }

    set lines [split [read_file $input] "\n"]
    set before [${kind}_cells_of $lines]
    foreach cell $removed_cells {
        if {$cell ni $before} {
            puts stderr "make_kit: error: $cell is absent from $input"
            incr errors
        }
    }
    foreach cell $required_cells {
        if {$cell ni $before} {
            puts stderr "make_kit: error: $cell is absent from $input"
            incr errors
        }
    }
    if {$errors} {
        continue
    }

    write_file $output [join [filter_$kind $lines $removed_cells] "\n"]

    # Check the written file, not the filter
    set after [${kind}_cells_of [split [read_file $output] "\n"]]
    foreach cell $after {
        if {$cell in $removed_cells} {
            puts stderr "make_kit: error: $cell is still present in $output"
            incr errors
        }
    }
    foreach cell $before {
        if {$cell ni $removed_cells && $cell ni $after} {
            puts stderr "make_kit: error: $cell was lost from $output"
            incr errors
        }
    }
    puts [format "make_kit: %-44s %3d cells, %2d removed" \
        [file tail $output] [llength $after] [expr {[llength $before] - [llength $after]}]]
}

if {$errors} {
    fail "$errors problem(s), approved views are not valid"
}
