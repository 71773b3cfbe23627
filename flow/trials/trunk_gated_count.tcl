# =============================================================================
# trunk_gated_count.tcl : trunk nets behind clock gates, and in the fence
# =============================================================================
# A trial reading aid, not a flow stage. It walks each clock from its port
# through buffers and clock gates (CLK to GCLK) as scripts/check_routed.tcl
# does, and counts the trunk nets (clock nets that drive only buffers),
# those behind a clock gate, and those whose driver stands in the updater
# fence. Fails when the database has no trunk net.
#
#   TRIAL_ODB=.../4_cts.odb openroad -no_init -exit -threads 1 trunk_gated_count.tcl
# =============================================================================

read_db $::env(TRIAL_ODB)
set block [ord::get_db_block]
set group [$block findGroup ca_updater]
if {$group eq "NULL"} {
    error "trunk_gated_count: no updater fence"
}
set fence [lindex [[$group getRegion] getBoundaries] 0]
lassign [list [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]] fx0 fy0 fx1 fy1
# A repeater has one signal input and one signal output
proc is_repeater {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        } else {
            incr outputs
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

set gates 0
set total 0
set gated_trunk 0
set fence_trunk 0
set fence_gated 0

# Queue of {net behind-a-gate}
set queue {}
foreach clock {clk_core clk_reg} {
    lappend queue [list [[$block findBTerm $clock] getNet] 0]
}
set seen {}
while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net gated
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    set drives_buffer 0
    set drives_sink 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_repeater $master]} {
            set drives_buffer 1
            foreach output [$inst getITerms] {
                if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $gated]
                }
            }
        } else {
            set drives_sink 1
            if {[$master findMTerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                incr gates
                set gclk [[$inst findITerm GCLK] getNet]
                if {$gclk ne "NULL"} {
                    lappend queue [list $gclk 1]
                }
            }
        }
    }
    if {!$drives_buffer || $drives_sink} {
        continue
    }
    incr total
    if {$gated} {
        incr gated_trunk
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            lassign [[$iterm getInst] getLocation] x y
            if {$x >= $fx0 && $x <= $fx1 && $y >= $fy0 && $y <= $fy1} {
                incr fence_trunk
                if {$gated} {
                    incr fence_gated
                }
            }
        }
    }
}
if {$total == 0} {
    error "trunk_gated_count: no clock trunk net"
}
puts "trunk_gated_count: $gates clock gates; $total trunk nets, $gated_trunk behind a clock gate;\
$fence_trunk driven in the updater fence, $fence_gated of them behind a clock gate"
