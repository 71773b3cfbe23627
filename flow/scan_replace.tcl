# =============================================================================
# scan_replace.tcl : every flop swapped for its scan twin
# =============================================================================

# The swap runs before the supply grid is built, because scan_replace stops
# on this kit once the grid is in the database. Scan pins stay open until
# the chains are stitched after global placement.
set_dft_config -max_chains 9 -clock_mixing no_mix
scan_replace

# Every flop is a scan flop
set plain 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_sdf} $master]} {
        incr scan
    } elseif {[regexp {^sg13g2_df} $master]} {
        incr plain
    }
}
if {$plain > 0} {
    utl::error FLW 950 "$plain flops have no scan twin"
}
utl::info FLW 951 "$scan scan flops"
