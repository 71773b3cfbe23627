# =============================================================================
# cts_post.tcl : SRAM clocks on the register tree, budgets after the tree
# =============================================================================

set block [ord::get_db_block]

# Leaf clusters hold at most this many sinks, the Liberty fanout limit
set max_sinks 8

# Loads of a net, other than the given pin
proc net_loads {net {except ""}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $except && [$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Registers that capture an SRAM's read data: the loads of its A_DOUT pins,
# followed through any repair buffers
proc capture_registers {inst} {
    set found {}
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[string match {A_DOUT*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            foreach load [net_loads $net] {
                set load_inst [$load getInst]
                if {[$load_inst findITerm CLK] ne "NULL"} {
                    dict set found [$load_inst getName] $load_inst
                } elseif {[regexp {^sg13g2_buf_} [[$load_inst getMaster] getName]]} {
                    lappend next [[$load_inst findITerm X] getNet]
                }
            }
        }
        set nets $next
    }
    return [dict values $found]
}

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------
# The read path from an SRAM's clock through its 5.2 ns access to the
# capture register leaves about 1.5 ns at the slow corner. On the capture
# registers' own leaf, a far SRAM clock pin came 0.68 ns after the registers'
# clock with a 0.7 ns edge, and the path failed by 0.71 ns. Each SRAM clock
# pin therefore gets a buffer of its own beside the pin, fed from the tree
# two stages above the leaf that holds most of its capture registers, so
# that the SRAM is clocked ahead of them. Three stages up left the address
# inputs 0.44 ns short at sign-off while the read path had 2.9 ns to spare.
if {![info exists ::gemfish_sram_clocks]} {
    utl::error FLW 993 "cts_post: the SRAM clock pins were not recorded by cts_pre.tcl"
}
set levels_up 2
set sram_buffer [[ord::get_db] findMaster sg13g2_buf_8]

set added 0
foreach entry $::gemfish_sram_clocks {
    lassign $entry inst_name root_name
    set inst  [$block findInst $inst_name]
    set clock [$inst findITerm A_CLK]

    # Leaf holding most capture registers
    set counts {}
    foreach register [capture_registers $inst] {
        set leaf [[$register findITerm CLK] getNet]
        if {$leaf ne "NULL" && [$leaf getName] ne $root_name} {
            dict incr counts [$leaf getName]
        }
    }
    if {[dict size $counts] == 0} {
        utl::error FLW 994 "cts_post: no clock tree leaf found for the capture registers of $inst_name"
    }
    set leaf_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]

    # Tree nets from the leaf up to the root
    set path [list [$block findNet $leaf_name]]
    while {[llength $path] <= $levels_up} {
        set driver [net_driver [lindex $path end]]
        if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
            break
        }
        lappend path [[[$driver getInst] findITerm A] getNet]
    }

    # The highest of them with room for one more load
    set source ""
    for {set level [expr {[llength $path] - 1}]} {$level >= 1} {incr level -1} {
        set net [lindex $path $level]
        if {[llength [net_loads $net]] < $max_sinks} {
            set source $net
            break
        }
    }
    if {$source eq ""} {
        utl::error FLW 996 "cts_post: no tree net above leaf $leaf_name has room for $inst_name"
    }

    set name   "clkbuf_sram_$added"
    set buffer [odb::dbInst_create $block $sram_buffer $name]

    # Beside the pin, on the macro edge that carries it
    set pin   [$clock getBBox]
    set outline [$inst getBBox]
    if {[$pin yMin] - [$outline yMin] < [$outline yMax] - [$pin yMax]} {
        set y [expr {[$outline yMin] - [[$buffer getMaster] getHeight]}]
    } else {
        set y [$outline yMax]
    }
    $buffer setLocation [$pin xMin] $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_sram_$added"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    $clock connect $net
    incr added
    utl::info FLW 995 "cts_post: $inst_name clock from [$source getName], $level stages above leaf $leaf_name"
}
global_connect

# -----------------------------------------------------------------------------
# Clock leaves over the fanout limit or far from their buffer
# -----------------------------------------------------------------------------
# The builder drives some small gated trees from a single buffer with 16 or
# 32 sinks, against the Liberty fanout limit of 8, and it left the reset
# synchroniser 1.4 mm from its leaf buffer, with 269 ps edges at the clock
# pins. Such sinks are split into groups of at most eight neighbours, each
# behind a buffer of its own at the group's centre.
set dbu         [[ord::get_db_tech] getDbUnitsPerMicron]
set far_sink    [expr {200 * $dbu}]
set group_gap   [expr {100 * $dbu}]
set leaf_buffer [[ord::get_db] findMaster sg13g2_buf_8]

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads sorted by x, cut into runs of at most max_sinks with no gap wider
# than group_gap
proc load_groups {loads max_sinks group_gap} {
    set placed {}
    foreach load $loads {
        lappend placed [concat [pin_centre $load] [list $load]]
    }
    set groups {}
    set group {}
    set last_x ""
    foreach entry [lsort -integer -index 0 $placed] {
        lassign $entry x y load
        if {[llength $group] == $max_sinks || ($last_x ne "" && $x - $last_x > $group_gap)} {
            lappend groups $group
            set group {}
        }
        lappend group $load
        set last_x $x
    }
    if {[llength $group] > 0} {
        lappend groups $group
    }
    return $groups
}

set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets $net
    }
}
if {[llength $clock_nets] == 0} {
    utl::error FLW 998 "cts_post: no clock net found"
}

# A leaf net clocks at least one register or clock gate; trunk nets drive
# buffers alone, which stand far apart by design
proc is_leaf {loads} {
    foreach load $loads {
        if {![regexp {^sg13g2_(buf|inv)_} [[[$load getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set split_nets 0
set split_buffers 0
foreach net $clock_nets {
    set driver [net_driver $net]
    if {$driver eq ""} {
        continue
    }
    lassign [pin_centre $driver] driver_x driver_y
    set loads [net_loads $net]

    if {[llength $loads] > $max_sinks} {
        set groups [load_groups $loads $max_sinks $group_gap]
    } elseif {![is_leaf $loads]} {
        continue
    } else {
        set distant {}
        foreach load $loads {
            lassign [pin_centre $load] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $far_sink} {
                lappend distant $load
            }
        }
        set groups [load_groups $distant $max_sinks $group_gap]
    }
    if {[llength $groups] == 0} {
        continue
    }

    foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign [pin_centre $load] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count  [llength $group]
        set buffer [odb::dbInst_create $block $leaf_buffer "clkbuf_leaf_$split_buffers"]
        $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $buffer setPlacementStatus PLACED
        set leaf [odb::dbNet_create $block "clknet_leaf_$split_buffers"]
        $leaf setSigType CLOCK
        foreach load $group {
            $load disconnect
            $load connect $leaf
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $leaf
        incr split_buffers
    }
    puts "cts_post: [$net getName], [llength $loads] loads, [llength $groups] groups split off"
    incr split_nets
}
global_connect
utl::info FLW 997 "cts_post: $split_buffers leaf buffers added on $split_nets clock nets"

# -----------------------------------------------------------------------------
# Port budgets after the tree
# -----------------------------------------------------------------------------
# The SDC sets its port delays from the mean clock arrival at the registers,
# which the tree has now fixed, so it is read again before timing repair.
set ::clock_tree_built 1
source $::env(GEMFISH_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Timing repair on the tree
# -----------------------------------------------------------------------------
source $::env(GEMFISH_RESET_TREE)
size_reset_trees sg13g2_buf_4
estimate_parasitics -placement

repair_timing_helper

# Long buffer chains that the repair left on side paths are taken out
source $::env(GEMFISH_UNCHAIN)
remove_buffer_chains 4

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Trunk cells on sites with Metal5 access
# -----------------------------------------------------------------------------
# Each cell with a pin on a trunk net moves to a site where its pins reach a
# free Metal5 track by a straight via stack, and stays there (trunk_site.tcl,
# at global scope, since its procedures share its variables). The moves
# were within 7 ps of the tree's insertion delay on the 6cb2628 tree
# (runs/closure.rst section 14.1).
uplevel #0 [list source $::env(GEMFISH_TRUNK_SITE)]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
