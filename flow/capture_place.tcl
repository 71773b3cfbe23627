# =============================================================================
# capture_place.tcl : SRAM read capture registers at the pin edge
# =============================================================================

set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set site   [[lindex [$block getRows] 0] getSite]
set site_w [$site getWidth]
set row_h  [$site getHeight]
set core   [$block getCoreArea]

# -----------------------------------------------------------------------------
# Cells at each macro's pin edge
# -----------------------------------------------------------------------------
# Every read data pin in use drives exactly one register, its capture
# register; bits that no unit reads have lost theirs in synthesis.
# Each neighbour-table data input also gets its own buffer at the macro: the
# write data of both tables come from one gate a bit, whose wire across both
# macros broke the pins' slew limit after routing.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc capture_register {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        return ""
    }
    set loads {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"
            && [[$load getInst] findITerm CLK] ne "NULL"} {
            lappend loads [$load getInst]
        }
    }
    if {[llength $loads] != 1 || [llength [$net getITerms]] != 2} {
        utl::error FLW 990 "capture_place: [[$iterm getInst] getName] [[$iterm getMTerm] getName] drives [llength [$net getITerms]] pins, [llength $loads] of them registers"
    }
    return [lindex $loads 0]
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set edge_cells {}
set macro_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macro_count
    set cells {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[string match {A_DOUT\[*\]} $pin]} {
            set register [capture_register $iterm]
            if {$register ne ""} {
                lappend cells [list $register {*}[pin_centre $iterm]]
            }
        }
        if {[string match "u_nbr_mem_*" [$inst getName]] && [string match {A_DIN\[*\]} $pin]} {
            set net [$iterm getNet]
            set name [regsub -all {[^A-Za-z0-9_]} "[$inst getName]_$pin" _]
            set buffer [odb::dbInst_create $block $buffer_master "din_buffer_$name"]
            set wire [odb::dbNet_create $block "din_$name"]
            $iterm disconnect
            $iterm connect $wire
            [$buffer findITerm X] connect $wire
            [$buffer findITerm A] connect $net
            lappend cells [list $buffer {*}[pin_centre $iterm]]
        }
    }
    dict set edge_cells $inst $cells
}
if {$macro_count != 10} {
    utl::error FLW 991 "capture_place: $macro_count macros found, 10 expected"
}

# -----------------------------------------------------------------------------
# Rows along the pin edge
# -----------------------------------------------------------------------------
# The cells fill the rows next to the macro's halo in pin order, each as
# close under its pin as the cells before it allow, with one free site on
# each side for the padding. They stay fixed for the rest of the flow. Each
# takes the width of the widest size of its cell, so that a resized cell
# overlaps no fixed neighbour.
proc widest_size {master} {
    set family [regsub {_[0-9]+$} [$master getName] ""]
    set widest [$master getWidth]
    foreach library [[ord::get_db] getLibs] {
        foreach other [$library getMasters] {
            if {[regsub {_[0-9]+$} [$other getName] ""] eq $family} {
                set widest [expr {max($widest, [$other getWidth])}]
            }
        }
    }
    return $widest
}

set gap [expr {2 * $site_w}]
set region_box ""
set group [$block findGroup ca_updater]
if {$group ne "NULL"} {
    set region_box [lindex [[$group getRegion] getBoundaries] 0]
}

set placed 0
set worst 0
dict for {macro cells} $edge_cells {
    set box [$macro getBBox]
    set halo [expr {20 * $dbu}]
    set pin_y [lindex [lindex $cells 0] 2]
    set below [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y}]

    # Rows from the halo outward
    set rows {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] - y
        if {$below && $y + $row_h <= [$box yMin] - $halo} {
            lappend rows [list $row $y]
        } elseif {!$below && $y >= [$box yMax] + $halo} {
            lappend rows [list $row $y]
        }
    }
    set rows [lsort -integer -index 1 [expr {$below ? "-decreasing" : "-increasing"}] $rows]
    set rows [lrange $rows 0 3]
    set right [lrepeat [llength $rows] [$core xMin]]

    foreach cell [lsort -integer -index 1 $cells] {
        lassign $cell inst pin_x
        set width [[$inst getMaster] getWidth]
        set room [widest_size [$inst getMaster]]
        set target [expr {[$core xMin] + round(($pin_x - $width / 2 - [$core xMin]) / double($site_w)) * $site_w}]
        set best -1
        for {set index 0} {$index < [llength $rows]} {incr index} {
            set x [expr {max($target, [lindex $right $index] + $gap)}]
            if {$best < 0 || $x < $best_x} {
                set best $index
                set best_x $x
            }
            if {$x - $target <= $width} {
                break
            }
        }
        if {$best_x + $room > [$core xMax]} {
            utl::error FLW 992 "capture_place: no room for [$inst getName] beside [$macro getName]"
        }
        lassign [lindex $rows $best] row y
        $inst setOrient [$row getOrient]
        $inst setLocation $best_x $y
        $inst setPlacementStatus FIRM
        lset right $best [expr {$best_x + $room}]
        set worst [expr {max($worst, abs($best_x + $width / 2 - $pin_x) + abs($y + $row_h / 2 - $pin_y))}]
        incr placed

        # Cells in the updater fence join its group
        if {$region_box ne "" && $best_x >= [$region_box xMin] && $best_x + $width <= [$region_box xMax]
            && $y >= [$region_box yMin] && $y + $row_h <= [$region_box yMax] && [$inst getGroup] eq "NULL"} {
            $group addInst $inst
        }
    }
}
global_connect
utl::info FLW 993 [format "capture_place: %d cells fixed at the pin edges of %d macros, %.1f um from their pins at most" \
    $placed $macro_count [expr {$worst / double($dbu)}]]
