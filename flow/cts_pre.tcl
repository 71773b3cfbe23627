# =============================================================================
# cts_pre.tcl : clock tree set-up ahead of the tree builder
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, balanced apart from the
# registers, which would clock an SRAM well before or after its read capture
# registers. The SRAM clock pins are taken off the clock net here, so that the
# builder sees registers only, and cts_post.tcl hangs each of them on the
# register tree beside its capture registers.
set ::gemfish_sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm A_CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 990 "cts_pre: [$inst getName] has no connected A_CLK pin"
    }
    lappend ::gemfish_sram_clocks [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
}
if {[llength $::gemfish_sram_clocks] != 10} {
    utl::error FLW 991 "cts_pre: [llength $::gemfish_sram_clocks] SRAM clock pins found, 10 expected"
}
utl::info FLW 992 "cts_pre: [llength $::gemfish_sram_clocks] SRAM clock pins taken off the tree"

# -----------------------------------------------------------------------------
# Trunk wire model
# -----------------------------------------------------------------------------
# The builder spaces its buffers by the clock wire model. Trunk nets route on
# Metal5 and TopMetal1, so the builder sees Metal5's resistance and
# capacitance; cts_post.tcl restores the platform's model before timing.
set_wire_rc -clock -layer Metal5

# New clock buffers in the updater fence join its group before each
# legalisation
source $::env(GEMFISH_DPL_FENCE)

# -----------------------------------------------------------------------------
# Clock gates at the leaf level
# -----------------------------------------------------------------------------
# Every clock gate drives its registers directly (gate_clone.tcl), so that
# the builder's tree, given only the port nets (CTS_ARGS), ends at leaf
# buffers that clock registers and gates, and no gate starts a buffer tree
# of its own. The clones share their gate's enable and test enable; fanout
# repair then buffers those nets to the Liberty limit.
source $::env(GEMFISH_GATE_CLONE)
set clones [gemfish_clone_gates]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
utl::info FLW 925 "cts_pre: $clones clock gate clones placed"
