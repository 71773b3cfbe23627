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
# (flow/trunk_route.tcl). Their wires are set aside through this stage
# (trunk.tcl), so that the global router, the timing repair and the antenna
# repair see them as ordinary unrouted nets, as they saw the whole design
# before: with the wires in place the antenna repair took the design for
# detailed-routed and destroyed a trunk wire. route_post.tcl puts the wires
# back and checks that the trunk nets are those that the stage started with.
source $::env(GEMFISH_TRUNK)
set ::gemfish_trunk_before [gemfish_trunk_record]
gemfish_trunk_stash
