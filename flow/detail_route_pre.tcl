# =============================================================================
# detail_route_pre.tcl : layers ahead of detailed routing
# =============================================================================

# The detailed router takes its layers from the signal range alone, which
# would refuse the clock trunks' TopMetal1 guides (DRT-0155). It gets
# Metal2 to TopMetal1 here; signals keep the Metal2 to Metal5 guides of
# global routing.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal5-TopMetal1

# The trunk, routed at global route, is held while the other nets are
# routed, with its instance pins taken off (trunk.tcl); detail_route_post.tcl
# releases it
source $::env(GEMFISH_TRUNK)
gemfish_trunk_hold 1
