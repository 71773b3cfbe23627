# =============================================================================
# eco_trunk_pin.tcl : broken repair for the ECO's guard FLW-0984
# =============================================================================
# Given to the ECO stage as GEMFISH_TRUNK in place of flow/trunk.tcl. It
# sources the flow's trunk script, then wraps repair_design and
# repair_timing so that the first repair also joins the input of a buffer
# outside the trunk to a trunk net. The ECO stage must stop with FLW-0984
# after its first round's repairs.

source flow/trunk.tcl
set ::probe_done 0
proc probe_break {} {
    if {$::probe_done} { return }
    set ::probe_done 1
    set trunk [lindex $::trunk_nets 20]
    foreach inst [$::block getInsts] {
        if {[dict exists $::trunk_cells [$inst getName]]} { continue }
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { continue }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
        set old [[$iterm getNet] getName]
        $trunk setDoNotTouch 0
        $iterm disconnect
        $iterm connect $trunk
        $trunk setDoNotTouch 1
        puts "probe: [$inst getName]/A moved from $old to trunk net [$trunk getName]"
        return
    }
}
rename repair_design probe_repair_design
proc repair_design {args} { probe_repair_design {*}$args; probe_break }
rename repair_timing probe_repair_timing
proc repair_timing {args} { probe_repair_timing {*}$args; probe_break }
