# =============================================================================
# gate_clone.tcl : clock gates at the leaf level
# =============================================================================
#
# Specification section 10 puts the whole clk_core and clk_reg trunk, from
# the root to each leaf-level buffer, on Metal5 and TopMetal1, and leaves the
# leaf nets on the lower layers. Synthesis gives each register bank one clock
# gate, and the tree builder then gives each gate with more than eight
# registers a small buffer tree of its own: 1,606 of the 1,929 trunk nets of
# the 6cb2628 tree were such subtrees, 533 of them inside the updater fence,
# where they could not be routed on the two top layers (runs/closure.rst
# section 14.1).
#
# Each gate is therefore cloned here, on the placed design and ahead of the
# tree builder, so that every gate drives its registers directly: its
# registers are cut into groups of neighbours, and each group gets a gate of
# its own at its centre, with the same clock, enable and test enable. A gate
# output then clocks registers only, which makes it a leaf net, and the
# gates' clock pins become sinks of the one register tree.
#
# The group size is bound by the slew at the registers' clock pins
# (150 ps at the typical corner): sg13g2_slgcp_1 reaches 150 ps at about
# 35 fF there. A group's load, its clock pins and an estimate of its wire,
# stays under gemfish_gate_load_ff, and a group holds at most eight
# registers (the Liberty fanout limit). On the placed design of 6cb2628
# this estimate read 6 to 8 fF below the timer's placement estimate: at
# 20 fF the worst register clock pin read 121 ps at the typical corner, at
# 26 fF 152 ps. 20 fF leaves about 30 ps for the routed wire.

set ::gemfish_gate_max_sinks 8
set ::gemfish_gate_load_ff   20.0
# Clock pin capacitance of a scan flip-flop at the typical corner, and wire capacitance per um,
# the platform's estimate for clock wires
set ::gemfish_gate_pin_ff    2.94
set ::gemfish_gate_wire_ff   0.145

proc gemfish_pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Estimated load of a group of sinks, each {x y iterm}, driven from its
# centre: pins plus a rectilinear Steiner estimate of the wire (half
# perimeter times a factor that grows with the pin count)
proc gemfish_group_load {group dbu} {
    set xs {}
    set ys {}
    foreach sink $group {
        lappend xs [lindex $sink 0]
        lappend ys [lindex $sink 1]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set hpwl [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
    set count [llength $group]
    set factor [expr {$count <= 3 ? 1.0 : 1.0 + 0.07 * ($count - 3)}]
    return [expr {$count * $::gemfish_gate_pin_ff + $hpwl * $factor * $::gemfish_gate_wire_ff}]
}

# Recursive bisection across the wider side of the group's box until every
# group meets both bounds
proc gemfish_split_sinks {group dbu} {
    if {[llength $group] <= $::gemfish_gate_max_sinks &&
        ([llength $group] == 1 || [gemfish_group_load $group $dbu] <= $::gemfish_gate_load_ff)} {
        return [list $group]
    }
    set xs {}
    set ys {}
    foreach sink $group {
        lappend xs [lindex $sink 0]
        lappend ys [lindex $sink 1]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set index [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
    set sorted [lsort -integer -index $index $group]
    set half [expr {[llength $sorted] / 2}]
    return [concat [gemfish_split_sinks [lrange $sorted 0 [expr {$half - 1}]] $dbu] \
                   [gemfish_split_sinks [lrange $sorted $half end] $dbu]]
}

proc gemfish_clone_gates {} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

    set gates {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
            lappend gates $inst
        }
    }
    if {[llength $gates] == 0} {
        utl::error FLW 920 "gate_clone: no clock gate found"
    }

    set clones 0
    set cloned_gates 0
    set sinks_total 0
    foreach gate $gates {
        set gclk [[$gate findITerm GCLK] getNet]
        if {$gclk eq "NULL"} {
            utl::error FLW 921 "gate_clone: [$gate getName] drives no net"
        }
        set sinks {}
        foreach iterm [$gclk getITerms] {
            if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
                if {[[[$iterm getInst] getMaster] findMTerm GCLK] ne "NULL"} {
                    utl::error FLW 922 "gate_clone: [$gate getName] drives another clock gate"
                }
                lappend sinks [concat [gemfish_pin_centre $iterm] [list $iterm]]
            }
        }
        incr sinks_total [llength $sinks]
        if {[llength $sinks] == 0} {
            continue
        }
        set groups [gemfish_split_sinks $sinks $dbu]

        set inputs {}
        foreach pin {CLK GATE SCE} {
            set net [[$gate findITerm $pin] getNet]
            if {$net eq "NULL"} {
                utl::error FLW 923 "gate_clone: [$gate getName] pin $pin is not connected"
            }
            dict set inputs $pin $net
        }

        set number 0
        foreach group $groups {
            set sum_x 0
            set sum_y 0
            foreach sink $group {
                incr sum_x [lindex $sink 0]
                incr sum_y [lindex $sink 1]
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            if {$number == 0} {
                set inst $gate
            } else {
                set name "[$gate getName]_leaf$number"
                set inst [odb::dbInst_create $block [$gate getMaster] $name]
                set net [odb::dbNet_create $block "[$gclk getName]_leaf$number"]
                $net setSigType CLOCK
                dict for {pin input} $inputs {
                    [$inst findITerm $pin] connect $input
                }
                [$inst findITerm GCLK] connect $net
                foreach sink $group {
                    set iterm [lindex $sink 2]
                    $iterm disconnect
                    $iterm connect $net
                }
                incr clones
            }
            # The gate's output pin sits near its right edge: centre the
            # cell on the group
            set master [$inst getMaster]
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            incr number
        }
        if {$number > 1} {
            incr cloned_gates
        }
    }
    global_connect
    utl::info FLW 924 "gate_clone: [llength $gates] clock gates, $sinks_total gated sinks;\
        $cloned_gates gates cloned, $clones clones added"
    return $clones
}
