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

.PHONY: all platform synth floorplan place check-floorplan early clean FORCE
all: place

# -----------------------------------------------------------------------------
# Input hashes
# -----------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes, never for a date.
# Each hash file is rewritten only when its text changes, so its date moves
# only then. Settings count by the config.mk sections that a stage reads.
config_sections = awk -v keep='$(1)' '{ line[NR] = $$0 } END { \
    for (i = 1; i <= NR; i++) { \
        if (line[i-1] ~ /^\# ---/ && line[i+1] ~ /^\# ---/) title = substr(line[i], 3); \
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
	$(call write_hash,$@,flow/scan_stitch.tcl flow/repair_place.tcl flow/legalise.tcl flow/report_place.tcl,$(call config_sections,Placement),)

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
place: $(STAMPS)/place.done

$(STAMPS)/place.done: $(STAMPS)/place.hash $(STAMPS)/floorplan.done
	rm -f $(RESULTS)/3_*
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=flow/report_place.tcl RUN_LOG_NAME_STEM=3_7_report_place
	touch $@

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
check-floorplan: $(STAMPS)/place.done
	$(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_8_check_floorplan \
	    $(if $(CHECK_ODB),CHECK_ODB=$(CHECK_ODB))

early: $(STAMPS)/place.done
	signoff run signoff/gemfish_roi.toml -j 8 --early $(RESULTS)/3_place.odb --out build/signoff_early

# -----------------------------------------------------------------------------
# Function and continuous integration
# -----------------------------------------------------------------------------
.PHONY: function model-test cases-check ci
include scripts/own_checks.mk

model-test:
	python3 model/test_model.py

cases-check:
	python3 tests/cases/gen_cases.py --check

function: model-test cases-check
	signoff run signoff/gemfish_roi.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff_function

ci: function check-floorplan early

clean:
	rm -rf $(BUILD)

FORCE:
