# ============================================================================
# spare_q_buffer_load.tcl : a logic input behind a buffer on a spare Q
# ============================================================================

# A spare flop near the core centre keeps its scan path through a buffer on
# Q, a hold buffer of the layout where one is there and a new buffer
# otherwise. An input of the nearest logic cell then moves onto the buffer's
# output with no row in the patch list. The check must fail and name the
# flop.
set block    [ord::get_db_block]
set core     [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# A buffer that is no spare on a net
proc buffer_on {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "A" && [$inst findITerm X] ne "NULL"
                && ![string match spare_* [$inst getName]]} {
            return $inst
        }
    }
    return ""
}

# Unused flop nearest the centre, one with a buffer on Q first
set chosen ""
set nearest Inf
foreach pass {buffered any} {
    foreach inst [$block getInsts] {
        if {![regexp {^spare_g(\d{3})_flop\d+$} [$inst getName] -> group]
                || ![string match "spare_g${group}_low*" [[[$inst findITerm D] getNet] getName]]} {
            continue
        }
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL" || ($pass eq "buffered" && [buffer_on $net] eq "")} {
            continue
        }
        lassign [centre $inst] x y
        set distance [expr {hypot($x - $middle_x, $y - $middle_y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set chosen  $inst
        }
    }
    if {$chosen ne ""} {
        break
    }
}
if {$chosen eq ""} {
    error "case: the design holds no unused spare flop"
}

# A new buffer takes over every load of Q, so the scan path runs through it
set q_net  [[$chosen findITerm Q] getNet]
set buffer [buffer_on $q_net]
if {$buffer eq ""} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] case_q_buffer]
    set output [odb::dbNet_create $block case_q_buffered]
    foreach iterm [$q_net getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $output
        }
    }
    [$buffer findITerm A] connect $q_net
    [$buffer findITerm X] connect $output
    $buffer setLocation [[$chosen getBBox] xMin] [[$chosen getBBox] yMin]
    $buffer setPlacementStatus PLACED
}
set behind [[$buffer findITerm X] getNet]

# First signal input of the nearest logic cell other than a spare, a buffer
# or an inverter
lassign [centre $chosen] spare_x spare_y
set target ""
set nearest Inf
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]] || [regexp {^sg13g2_(buf|inv)_} $master]
            || ![string match CORE* [[$inst getMaster] getType]]} {
        continue
    }
    lassign [centre $inst] x y
    set distance [expr {hypot($x - $spare_x, $y - $spare_y)}]
    if {$distance >= $nearest} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$iterm isInputSignal] && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ni {CLK SCD SCE RESET_B}
                && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $behind && [$iterm getNet] ne $q_net} {
            set nearest $distance
            set target  $iterm
            break
        }
    }
}
if {$target eq ""} {
    error "case: no logic input near [$chosen getName]"
}

set marked {}
foreach object [list [$target getInst] [$target getNet] $behind] {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend marked $object
    }
}
set before [$target getNet]
$target disconnect
$target connect $behind
foreach object $marked {
    $object setDoNotTouch 1
}
puts "case: [string map {\\ ""} [[$target getInst] getName]]/[[$target getMTerm] getName] moved from\
      [string map {\\ ""} [$before getName]] to [$behind getName] behind [$buffer getName] on [$chosen getName]/Q"
