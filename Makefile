# =============================================================================
# Makefile : gemfish_roi implementation flow
# =============================================================================

SHELL := /bin/bash

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# Yosys's ABC can hang with a long TMPDIR
export TMPDIR := /tmp

BUILD    := build/flow
STAMPS   := $(BUILD)/stamps
PLATFORM := $(BUILD)/platform/ihp-sg13g2
RESULTS  := $(BUILD)/results/ihp-sg13g2/gemfish_roi/base
REPORTS  := $(BUILD)/reports/ihp-sg13g2/gemfish_roi/base

# Runs in one build tree take turns, so that two never write one stage
ORFS = flock $(BUILD)/flow.lock $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=flow/config.mk WORK_HOME=$(BUILD) \
       $(if $(LANES),LANES=$(LANES))

RTL := rtl/gemfish_pkg.sv $(filter-out rtl/gemfish_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: all platform synth floorplan gplace place cts grt route eco finish views check-floorplan early clean FORCE
all: finish

# -----------------------------------------------------------------------------
# Input hashes
# -----------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes, never for a date.
# Each hash file is rewritten only when its text changes, so its date moves
# only then. Settings count by the config.mk sections that a stage reads,
# without comments and blank lines.
config_sections = awk -v keep='$(1)' '{ line[NR] = $$0 } END { \
    for (i = 1; i <= NR; i++) { \
        if (line[i-1] ~ /^\# ---/ && line[i+1] ~ /^\# ---/) title = substr(line[i], 3); \
        if (line[i] ~ /^[ \t]*(\#.*)?$$/) continue; \
        if (title == "" || title ~ ("^(" keep ")$$")) print line[i] } }' flow/config.mk

define write_hash
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); $(3); echo "$(4)"; } | sha256sum > $(1).new
	@cmp -s $(1).new $(1) || mv $(1).new $(1)
	@rm -f $(1).new
endef

$(STAMPS)/platform.hash: FORCE
	$(call write_hash,$@,flow/make_platform.tcl $(sort $(shell find $(FLOW_HOME)/platforms/ihp-sg13g2 -type f)),true,)

$(STAMPS)/synth.hash: FORCE
	$(call write_hash,$@,$(RTL) flow/synth.tcl,$(call config_sections,Views and corners|Synthesis),LANES=$(LANES))

$(STAMPS)/constraints.hash: FORCE
	$(call write_hash,$@,flow/gemfish_roi.sdc,true,)

$(STAMPS)/floorplan.hash: FORCE
	$(call write_hash,$@,flow/scan_replace.tcl flow/floorplan.tcl flow/pin_order.txt flow/pdn.tcl flow/reserve_tracks.tcl,$(call config_sections,Floorplan),)

$(STAMPS)/place.hash: FORCE
	$(call write_hash,$@,flow/scan_stitch.tcl flow/capture_place.tcl flow/repair_place.tcl flow/legalise.tcl flow/report_place.tcl,$(call config_sections,Placement),)

$(STAMPS)/cts.hash: FORCE
	$(call write_hash,$@,flow/cts_pre.tcl flow/cts_post.tcl flow/gate_clone.tcl flow/trunk_site.tcl flow/trunk.tcl flow/trunk_route.tcl flow/trunk_retry.tcl flow/reset_tree.tcl flow/legalise.tcl flow/dpl_fence.tcl flow/unchain.tcl flow/gemfish_roi.sdc,$(call config_sections,Clock tree),)

$(STAMPS)/route.hash: FORCE
	$(call write_hash,$@,flow/route_pre.tcl flow/route_post.tcl flow/detail_route_pre.tcl flow/detail_route_post.tcl flow/trunk.tcl flow/legalise.tcl,$(call config_sections,Routing),)

$(STAMPS)/eco.hash: FORCE
	$(call write_hash,$@,flow/eco.tcl flow/trunk.tcl flow/legalise.tcl flow/unchain.tcl,true,)

$(STAMPS)/views.hash: FORCE
	$(call write_hash,$@,flow/views.tcl flow/abstract.tcl,true,)

$(STAMPS)/finish.hash: FORCE
	$(call write_hash,$@,flow/fill.py,true,)

# -----------------------------------------------------------------------------
# Platform
# -----------------------------------------------------------------------------
platform: $(STAMPS)/platform.done

$(STAMPS)/platform.done: $(STAMPS)/platform.hash
	tclsh flow/make_platform.tcl $(FLOW_HOME)/platforms/ihp-sg13g2 $(PLATFORM)
	touch $@

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
synth: $(STAMPS)/constraints.done

$(STAMPS)/synth.done: $(STAMPS)/synth.hash $(STAMPS)/platform.done
	rm -f $(RESULTS)/1_*
	$(ORFS) do-yosys
	@grep -E "cells$$|Chip area" $(REPORTS)/synth_stat.txt | tail -2
	touch $@

# The netlist and the constraints meet in 1_synth.odb, so that a change of
# constraints alone skips Yosys
$(STAMPS)/constraints.done: $(STAMPS)/constraints.hash $(STAMPS)/synth.done
	cp flow/gemfish_roi.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	touch $@

# -----------------------------------------------------------------------------
# Floorplan, macros, pins and grid
# -----------------------------------------------------------------------------
floorplan: $(STAMPS)/floorplan.done

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash $(STAMPS)/constraints.done
	rm -f $(RESULTS)/2_*
	$(ORFS) do-floorplan
	touch $@

# -----------------------------------------------------------------------------
# Placement and its reports
# -----------------------------------------------------------------------------
# Global placement is a stage of its own, where continuous integration
# stops
gplace: $(STAMPS)/gplace.done
place: $(STAMPS)/place.done

$(STAMPS)/gplace.done: $(STAMPS)/place.hash $(STAMPS)/floorplan.done
	rm -f $(RESULTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/place.done: $(STAMPS)/gplace.done
	rm -f $(RESULTS)/3_4_* $(RESULTS)/3_5_* $(RESULTS)/3_place.*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS) run RUN_SCRIPT=flow/report_place.tcl RUN_LOG_NAME_STEM=3_7_report_place
	touch $@

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
cts: $(STAMPS)/cts.done

$(STAMPS)/cts.done: $(STAMPS)/cts.hash $(STAMPS)/place.done
	rm -f $(RESULTS)/4_*
	$(ORFS) do-cts
	rm -f $(RESULTS)/4_cts.odb
	$(ORFS) run RUN_SCRIPT=flow/trunk_route.tcl RUN_LOG_NAME_STEM=4_2_trunk $(ROUTE_VARS)
	for attempt in 1 2; do \
	    [ -f $(RESULTS)/4_2_trunk_retry.odb ] || break; \
	    TRUNK_ATTEMPT=$$attempt $(ORFS) run RUN_SCRIPT=flow/trunk_retry.tcl \
	        RUN_LOG_NAME_STEM=4_3_trunk_retry_$$attempt $(ROUTE_VARS) || exit 1; \
	done
	test -f $(RESULTS)/4_cts.odb && ! test -f $(RESULTS)/4_2_trunk_retry.odb
	touch $@

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# The platform stops signals at Metal5; the routing stages reach TopMetal1,
# which only the clock trunks use (flow/route_pre.tcl)
ROUTE_VARS := MAX_ROUTING_LAYER=TopMetal1

grt: $(STAMPS)/grt.done
route: $(STAMPS)/route.done

$(STAMPS)/grt.done: $(STAMPS)/route.hash $(STAMPS)/cts.done
	rm -f $(RESULTS)/5_* $(RESULTS)/route.guide
	$(ORFS) do-5_1_grt $(ROUTE_VARS)
	touch $@

$(STAMPS)/route.done: $(STAMPS)/grt.done
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc $(ROUTE_VARS)
	touch $@

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------
# Timing repair on the extracted, routed database, with incremental routing
# of the changed nets; it leaves the database as it is when nothing fails
eco: $(STAMPS)/eco.done

$(STAMPS)/eco.done: $(STAMPS)/eco.hash $(STAMPS)/route.done
	cp $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb
	$(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco $(ROUTE_VARS)
	touch $@

# -----------------------------------------------------------------------------
# Final database, GDS and fill
# -----------------------------------------------------------------------------
# Fill is drawn into the GDS alone, after streaming, so the database keeps
# no fill. Its Metal5 shapes stay clear of the reserved tracks, which the
# DEF's track grid locates.
finish: $(STAMPS)/finish.done

$(STAMPS)/finish.done: $(STAMPS)/finish.hash $(STAMPS)/eco.done
	rm -f $(RESULTS)/6_*
	$(ORFS) do-finish $(ROUTE_VARS)
	$(ORFS) do-gds $(ROUTE_VARS)
	python3 flow/fill.py $(RESULTS)/6_final.gds $(RESULTS)/6_final.def \
	    $(PLATFORM)/lef/sg13g2_tech.lef 4
	touch $@

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# One session a corner, since with both corners loaded the fast view would
# carry the slow clock-to-output times. The views are written from a copy of
# the SDC without driving cells (flow/views.tcl). Each mode's constraints are
# the block's SDC with its mode set ahead of it.
VIEWS := build/views

views: $(STAMPS)/views.done

$(STAMPS)/views.done: $(STAMPS)/views.hash $(STAMPS)/finish.done
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' $(RESULTS)/6_final.sdc > $(RESULTS)/6_views.sdc
	! grep -q 'set_driving_cell' $(RESULTS)/6_views.sdc
	for corner in slow fast; do \
	    $(ORFS) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner CORNERS=$$corner $(ROUTE_VARS) || exit 1; \
	    cp $(RESULTS)/gemfish_roi_$$corner.lib $(VIEWS)/ || exit 1; \
	done
	cp $(RESULTS)/gemfish_roi.lef $(RESULTS)/6_final.gds $(RESULTS)/6_final.v \
	   $(RESULTS)/6_final.spef flow/gemfish_roi.sdc $(VIEWS)/
	for mode in func scan; do \
	    { echo "set ::SIGNOFF_MODE $$mode"; cat flow/gemfish_roi.sdc; } > $(VIEWS)/gemfish_roi_$$mode.sdc || exit 1; \
	done
	touch $@

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# The sign-off command's verdict and the project's own checks, all run
# before the target fails
.PHONY: signoff
signoff: $(STAMPS)/views.done
	status=0; \
	signoff run signoff/gemfish_roi.toml -j 8 --record || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# CHECK_ODB names another database, which is checked as it is
check-floorplan: $(if $(CHECK_ODB),,$(STAMPS)/place.done)
	$(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_8_check_floorplan \
	    $(if $(CHECK_ODB),CHECK_ODB=$(CHECK_ODB))

early: $(STAMPS)/place.done
	signoff run signoff/gemfish_roi.toml -j 8 --early $(RESULTS)/3_place.odb --out build/signoff_early

# The same two checks on the global placement, for continuous integration.
# Its cells still overlap, so the floorplan check leaves out the halo and
# padding checks there and says so.
check-floorplan-global: $(STAMPS)/gplace.done
	$(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_8_check_floorplan_global \
	    CHECK_ODB=$(RESULTS)/3_3_place_gp.odb CHECK_STAGE=global

early-global: $(STAMPS)/gplace.done
	signoff run signoff/gemfish_roi.toml -j 8 --early $(RESULTS)/3_3_place_gp.odb --out build/signoff_early_global

# -----------------------------------------------------------------------------
# Function and continuous integration
# -----------------------------------------------------------------------------
FUNCTION_JOBS ?= 8

.PHONY: function model-test cases-check unit ci check-floorplan-global early-global
include scripts/own_checks.mk

model-test:
	python3 model/test_model.py

cases-check:
	python3 tests/cases/gen_cases.py --check

unit:
	scripts/unit_tests.sh

function: model-test cases-check unit
	signoff run signoff/gemfish_roi.toml -j $(FUNCTION_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff_function

# Continuous integration runs alone, so the mutants get every core but one
ci: FUNCTION_JOBS := 14
ci: function reset-sim check-floorplan-global early-global

clean:
	rm -rf $(BUILD)

FORCE:
