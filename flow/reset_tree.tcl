# =============================================================================
# reset_tree.tcl : drive strength of the reset fanout buffers
# =============================================================================

# Fanout repair builds the reset trees (about 13,000 flop reset pins) from
# the smallest buffers, and timing repair does not resize them for the
# recovery checks. After the clock tree, eight buf_1 stages with edges of up
# to 1.6 ns failed recovery by 0.21 ns. Every buffer of a tree that ends on
# flop reset pins is brought up to the given master here.
proc size_reset_trees {master_name} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set weak   {sg13g2_buf_1 sg13g2_buf_2}

    # Buffers that drive reset pins, then their buffer ancestors
    set pending {}
    foreach inst [$block getInsts] {
        set reset [$inst findITerm RESET_B]
        if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
            continue
        }
        lappend pending [$reset getNet]
    }

    set seen {}
    set resized 0
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lreplace $pending end end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
                continue
            }
            if {[lsearch -exact $weak [[$driver getMaster] getName]] >= 0} {
                $driver swapMaster $master
                incr resized
            }
            set input [[$driver findITerm A] getNet]
            if {$input ne "NULL"} {
                lappend pending $input
            }
        }
    }
    utl::info FLW 985 "reset_tree: $resized buffers of [dict size $seen] reset nets resized to $master_name"
    return $resized
}
