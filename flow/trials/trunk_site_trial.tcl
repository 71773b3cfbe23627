# =============================================================================
# trunk_site_trial.tcl : trunk cells moved to sites with free Metal5 access
# =============================================================================
# A trial on a copy of a database after the clock tree (4_cts.odb): it runs
# the flow's siting step, flow/trunk_site.tcl, which the clock tree stage
# runs at its end, and writes the result, also when the step fails (it then
# fails after writing).
#
#   TRIAL_ODB=.../4_cts.odb TRIAL_OUT=x.odb GEMFISH_LEGALISE=flow/legalise.tcl \
#   openroad -no_init -exit -threads 2 trunk_site_trial.tcl
# =============================================================================

foreach name {TRIAL_ODB TRIAL_OUT GEMFISH_LEGALISE} {
    if {![info exists ::env($name)]} {
        error "trunk_site_trial: $name is not set"
    }
}
read_db $::env(TRIAL_ODB)
set failed [catch {source [file join [file dirname [info script]] .. trunk_site.tcl]} message]
write_db $::env(TRIAL_OUT)
if {$failed} {
    error "trunk_site_trial: $message"
}
puts "trunk_site_trial: PASS"
