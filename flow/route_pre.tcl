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

# The clock trunk nets come routed from the clock tree stage
# (flow/trunk_route.tcl). The global router routes them as well, in the
# clock range, which only gives them guides: it leaves their wiring alone,
# and the detailed route stage holds that wiring (trunk.tcl). Their wiring
# is recorded here and compared at the end of the stage (route_post.tcl).
source $::env(GEMFISH_TRUNK)
set ::gemfish_trunk_before [gemfish_trunk_record]
