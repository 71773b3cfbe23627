# =============================================================================
# eco_trunk_resized.tcl : broken repair for the ECO's guard FLW-0983
# =============================================================================
# Given to the ECO stage as GEMFISH_TRUNK in place of flow/trunk.tcl. It
# sources the flow's trunk script, then wraps repair_design and
# repair_timing so that the first repair also resizes one trunk buffer.
# The ECO stage must stop with FLW-0983 after its first round's repairs.

source flow/trunk.tcl
set ::probe_done 0
proc probe_break {} {
    if {$::probe_done} { return }
    set ::probe_done 1
    dict for {name inst} $::trunk_cells {
        set master [$inst getMaster]
        if {![string match sg13g2_buf_* [$master getName]]} { continue }
        foreach size {buf_8 buf_16 buf_4} {
            set other [[ord::get_db] findMaster sg13g2_$size]
            if {$other ne "NULL" && [$other getName] ne [$master getName]} {
                $inst setDoNotTouch 0
                $inst swapMaster $other
                $inst setDoNotTouch 1
                puts "probe: trunk cell $name resized from [$master getName] to [$other getName]"
                return
            }
        }
    }
}
rename repair_design probe_repair_design
proc repair_design {args} { probe_repair_design {*}$args; probe_break }
rename repair_timing probe_repair_timing
proc repair_timing {args} { probe_repair_timing {*}$args; probe_break }
