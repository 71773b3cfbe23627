# =============================================================================
# eco_no_wire.tcl : broken input for the ECO's guard FLW-0988
# =============================================================================
# Writes a copy of a routed database in which one trunk net has lost its
# wire. The ECO stage (flow/eco.tcl) must stop on it with FLW-0988.
#   PROBE_ODB_IN   routed database (5_3_fillcell.odb of a run)
#   PROBE_ODB_OUT  where the broken copy goes
# Run from the repository root:
#   openroad -exit -no_init -threads 2 tests/cases/probes/eco_no_wire.tcl

read_db $::env(PROBE_ODB_IN)
source flow/trunk.tcl
set nets [gemfish_trunk_nets]
set net [lindex $nets 10]
puts "probe: [llength $nets] trunk nets; wire of [$net getName] destroyed"
odb::dbWire_destroy [$net getWire]
write_db $::env(PROBE_ODB_OUT)
