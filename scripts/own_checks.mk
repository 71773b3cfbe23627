# =============================================================================
# own_checks.mk : project checks beside sign-off
# =============================================================================

RESULTS      ?= build/flow/results/ihp-sg13g2/gemfish_roi/base
OWN          := build/own
OWN_OPENROAD := timeout 3600 openroad -exit -no_init -no_splash -threads 3

# Databases under check, the routed ones unless given
ROUTED_ODB   ?= $(RESULTS)/6_final.odb
ROUTED_STAGE ?= route
SCAN_ODB     ?= $(RESULTS)/6_final.odb
GRID_ODB     ?= $(RESULTS)/2_floorplan.odb

.PHONY: own-checks reset-sim scan-shift check-routed report-clocks report-rails

own-checks: reset-sim scan-shift check-routed report-clocks report-rails abstract-check

reset-sim:
	scripts/reset_sim.sh

scan-shift:
	scripts/scan_shift_sim.sh $(SCAN_ODB)

# The flow may rewrite its database during the check, so a copy is read
check-routed:
	@mkdir -p $(OWN)
	@test -f $(ROUTED_ODB) || { echo "check_routed: FAIL $(ROUTED_ODB) missing"; exit 1; }
	cp $(ROUTED_ODB) $(OWN)/check_routed.odb
	ROUTED_ODB=$(OWN)/check_routed.odb ROUTED_STAGE=$(ROUTED_STAGE) \
	    $(OWN_OPENROAD) -log $(OWN)/check_routed.log scripts/check_routed.tcl

report-clocks:
	@mkdir -p $(OWN)
	CLOCKS_RESULTS=$(RESULTS) $(OWN_OPENROAD) -log $(OWN)/report_clocks.log scripts/report_clocks.tcl

# Rails under reserved Metal5 tracks and their Metal4 ties
report-rails:
	@mkdir -p $(OWN)
	ODB=$(GRID_ODB) $(OWN_OPENROAD) -log $(OWN)/report_rails.log scripts/report_rails.tcl

# Abstract against the routed design's Metal5 tracks and pins
ABSTRACT_DEF  ?= $(RESULTS)/6_final.def
ABSTRACT_TECH ?= $(PLATFORM)/lef/sg13g2_tech.lef

.PHONY: abstract-check
abstract-check:
	python3 scripts/check_abstract.py $(VIEWS)/gemfish_roi.lef $(ABSTRACT_DEF) $(ABSTRACT_TECH)
