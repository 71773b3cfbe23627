# =============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# =============================================================================

# Capture registers go to their macros' pin edges first, so that the
# chains are stitched through their final places
source $::env(GEMFISH_CAPTURE_PLACE)

set block [ord::get_db_block]

# Clock port behind a clock pin, through gates and buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Net that a port's signal reaches past any port buffers
proc past_buffers {net direction} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![regexp {^sg13g2_buf_} [$master getName]]} {
                continue
            }
            if {$direction eq "in" && [$iterm isInputSignal]} {
                set next [[[$iterm getInst] findITerm X] getNet]
            } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
                set next [[[$iterm getInst] findITerm A] getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return $net
        }
        set net $next
    }
    return $net
}

# -----------------------------------------------------------------------------
# Scan flops by clock
# -----------------------------------------------------------------------------
set flops {clk_core {} clk_reg {}}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $flops $clock]} {
        utl::error FLW 970 "scan: [$inst getName] is clocked from '$clock'"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $inst $x $y]
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------
# A clock's flops are cut into two horizontal strips for each chain, equal in
# count. Each chain runs east along its lower strip and back west along the
# upper one, so that both its ends lie near the scan pins on the west edge.
set chains {}
set strip_flops {}
foreach {clock count} {clk_core 8 clk_reg 1} {
    set sorted [lsort -integer -index 2 [dict get $flops $clock]]
    set total  [llength $sorted]
    set strips [expr {2 * $count}]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {$strip * $total / $strips}]
        set last  [expr {($strip + 1) * $total / $strips - 1}]
        set part  [lrange $sorted $first $last]
        if {$strip % 2 == 0} {
            set order [lsort -integer -increasing -index 1 $part]
        } else {
            set order [lsort -integer -decreasing -index 1 $part]
        }
        dict lappend strip_flops $clock {*}[lmap entry $order {lindex $entry 0}]
        if {$strip % 2 == 1} {
            lappend chains [list $clock [dict get $strip_flops $clock]]
            dict set strip_flops $clock {}
        }
    }
}

# A synchroniser's first stage moves in front of its second stage, so that
# no chain ends on it and its output reaches only that stage.
set second_of {}
foreach entry $chains {
    foreach inst [lindex $entry 1] {
        if {[regexp {first_stage} [$inst getName]]} {
            foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    dict set second_of $inst [$iterm getInst]
                }
            }
        }
    }
}
set ordered {}
foreach entry $chains {
    lassign $entry clock members
    set chain {}
    foreach inst $members {
        if {[dict exists $second_of $inst]} {
            continue
        }
        dict for {first second} $second_of {
            if {$second eq $inst} {
                lappend chain $first
            }
        }
        lappend chain $inst
    }
    if {[regexp {first_stage} [[lindex $chain end] getName]]} {
        utl::error FLW 971 "scan: chain ends on [[lindex $chain end] getName]"
    }
    lappend ordered [list $clock $chain]
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------
# Each scan pin gets a buffer of its own at the west edge, so that no chain
# end loads a function net with the wire to its pin.
set buffer [[ord::get_db] findMaster sg13g2_buf_2]
set core [$block getCoreArea]
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]

proc pin_buffer {block master core row_h port name input output} {
    set pin_y [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
    set y [expr {[$core yMin] + (([$pin_y yMin] - [$core yMin]) / $row_h) * $row_h}]
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation [$core xMin] $y
    $inst setPlacementStatus PLACED
}

set scan_en [past_buffers [[$block findBTerm scan_en] getNet] in]

set index 0
set lengths {}
foreach entry $ordered {
    lassign $entry clock chain
    set scan_in  "scan_in\[$index\]"
    set scan_out "scan_out\[$index\]"

    # Scan input
    set port_net [[$block findBTerm $scan_in] getNet]
    set previous [odb::dbNet_create $block "scan_in_${index}_chain"]
    pin_buffer $block $buffer $core $row_h $scan_in "scan_in_${index}_buffer" $port_net $previous

    foreach inst $chain {
        [$inst findITerm SCE] connect $scan_en
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
        }
        set previous [$output getNet]
    }

    # Scan output, until now held low by a tie cell of its own
    set port_net [[$block findBTerm $scan_out] getNet]
    set tied [past_buffers $port_net out]
    if {[llength [$tied getITerms]] + [llength [$tied getBTerms]] != 2} {
        utl::error FLW 973 "scan: $scan_out shares its tie cell"
    }
    foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    pin_buffer $block $buffer $core $row_h $scan_out "scan_out_${index}_buffer" $previous $tied

    lappend lengths [llength $chain]
    incr index
}
utl::info FLW 972 "scan: chains of [join $lengths {, }] flops"
