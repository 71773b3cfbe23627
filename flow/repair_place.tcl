# =============================================================================
# repair_place.tcl : setup repair and legalisation on the placement
# =============================================================================

# Setup only. Hold waits for the clock tree, since against ideal clocks it
# would only add delay cells that the tree makes useless.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp

# Slew, load and fanout again, since timing repair moves drivers away from
# their loads (the SRAM pins allow 0.6 ns)
repair_design_helper

# New and resized cells are legalised with the same padding and fence
source $::env(PRE_DETAIL_PLACE_TCL)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
