# =============================================================================
# pdn.tcl : core and SRAM supply grid clear of reserved tracks
# =============================================================================

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Strap positions
# -----------------------------------------------------------------------------
# Every fourth Metal5 track from the die's south edge is reserved (1.68 um).
# A Metal5 strap of 1.0 um centred between two reserved tracks keeps the
# wide-metal spacing of 0.24 um to a minimum-width wire on either.
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$tech getDbUnitsPerMicron]
set metal5 [$tech findLayer Metal5]

set reserved_pitch 1.68
set first_track [expr {[lindex [[$block findTrackGrid $metal5] getGridY] 0] / double($dbu)}]

set strap_width 1.0
set strap_pitch [expr {12 * $reserved_pitch}]
set strap_space [expr {$strap_pitch / 2 - $strap_width}]

# Offset of the first strap's centre line above a grid's south edge
proc strap_offset {bottom first_track pitch width} {
    set centre [expr {$first_track + $pitch / 2}]
    while {$centre - $width / 2 < $bottom} {
        set centre [expr {$centre + $pitch}]
    }
    return [format %.3f [expr {$centre - $bottom}]]
}

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# Only two rails in four can lie under a legal Metal5 strap, so Metal4 ties
# carry every rail up to the Metal5 straps, which TopMetal1 joins.
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4    -width 1.0  -pitch 50.4 -offset 24.0
add_pdn_stripe -grid core -layer Metal5    -width $strap_width -pitch $strap_pitch \
    -spacing $strap_space \
    -offset [strap_offset $core_bottom $first_track $reserved_pitch $strap_width]
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0  -pitch 50.4 -offset 22.5

add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# -----------------------------------------------------------------------------
# SRAM grids
# -----------------------------------------------------------------------------
# Metal5 straps cross the macros' upright Metal4 pins (VDD!, VDDARRAY!, VSS!).
# The two rows sit at different phases to the reserved tracks, so each gets
# a grid of its own.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set srams [$inst getOrient] [[$inst getMaster] getName] [$inst getBBox]
    }
}

dict for {orient masters} $srams {
    set bottom [expr {[[lindex [dict values $masters] 0] yMin] / double($dbu)}]
    define_pdn_grid -name sram_$orient -macro -cells [dict keys $masters] -orient $orient \
        -grid_over_boundary
    add_pdn_stripe -grid sram_$orient -layer Metal5 -width $strap_width -pitch $strap_pitch \
        -spacing $strap_space \
        -offset [strap_offset $bottom $first_track $reserved_pitch $strap_width]
    add_pdn_connect -grid sram_$orient -layers {Metal4 Metal5}
    add_pdn_connect -grid sram_$orient -layers {Metal5 TopMetal1}
}
