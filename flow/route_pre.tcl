# =============================================================================
# route_pre.tcl : routing layers and capacity ahead of global routing
# =============================================================================

# Signals and clock leaves route on Metal2 to Metal5. Clock trunk nets, those
# that drive no register, route on Metal5 and TopMetal1 only: a Metal5 spine
# east-west and TopMetal1 ribs north-south. TopMetal2 belongs to the chip.
set_routing_layers -signal Metal2-Metal5 -clock Metal5-TopMetal1

# Capacity held back by layer. Metal2 carries the cells' pin access and is
# kept light, which shortens detailed routing; Metal5 already loses every
# fourth track to the reserved-track blockages and the grid's straps. With
# 0.65 and 0.5 on Metal2 and Metal3 the placed design needed twice the
# extra iterations of 0.45 and 0.3 to clear its overflow.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15

# Repair buffers in the updater fence join its group before each
# legalisation
source $::env(GEMFISH_DPL_FENCE)

# The clock trunk nets are routed first and alone on Metal5 and TopMetal1
# (trunk.tcl), and held while the other nets are routed globally, with
# their instance pins taken off, since the flow's pin access step crashes on
# a special net with instance pins as the detailed router's writer does
# (signal 11 in dbITerm::setAccessPoint). route_post.tcl releases them
# before its timing repair. The trunk route leaves its own layer range,
# which is set again here.
source $::env(GEMFISH_TRUNK)
gemfish_trunk_route $::env(REPORTS_DIR)/5_0_trunk_drc.rpt
gemfish_trunk_hold 1
set_routing_layers -signal Metal2-Metal5 -clock Metal5-TopMetal1
