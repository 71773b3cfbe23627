# =============================================================================
# legalise.tcl : padding and fence members ahead of each legalisation
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Padding
# -----------------------------------------------------------------------------
# One site on each side of every cell with five or more signal pins. The
# padding is not kept in the database, so this runs before each legaliser.
set padded {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] ne "CORE"} {
            continue
        }
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals >= 5} {
            lappend padded [$master getName]
        }
    }
}
set_placement_padding -masters $padded -left 1 -right 1
utl::info FLW 980 "legalise: [llength $padded] masters padded"

# -----------------------------------------------------------------------------
# Updater fence
# -----------------------------------------------------------------------------
# Buffers that repair places inside the fence belong to no group, and the
# legaliser would push them out. They join the fence's group instead.
set group [$block findGroup ca_updater]
if {$group ne "NULL"} {
    set joined 0
    foreach box [[$group getRegion] getBoundaries] {
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [$inst isBlock]} {
                continue
            }
            lassign [$inst getLocation] x y
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $group addInst $inst
                incr joined
            }
        }
    }
    utl::info FLW 981 "legalise: $joined cells joined group ca_updater"
}
