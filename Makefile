# BIU build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD := build/flow

export FLOW_HOME
export BIU_ROOT := $(CURDIR)
export BIU_BUILD := $(CURDIR)/$(BUILD)

RTL := design.json $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

.PHONY: synth floorplan place flow-ci check-floorplan timing-place image

# Synthesis
# The platform sets DONT_USE_CELLS itself, so the flop without a scan twin
# (DFFHQx4) is added on the command line.
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(BIU_BUILD) \
  RESULTS_DIR=$(BIU_BUILD) \
  LOG_DIR=$(BIU_BUILD)/logs \
  REPORTS_DIR=$(BIU_BUILD)/reports \
  OBJECTS_DIR=$(BIU_BUILD)/objects \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"

synth: $(BUILD)/1_synth.odb

$(BUILD)/1_synth.odb: $(RTL) flow/config.mk constraints/biu_func.sdc
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(BUILD)/1_2_yosys.v $(BUILD)/1_synth.v

# Physical stages, each from the database of the one before
OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)
STAGE_SCRIPTS := flow/scripts/load.tcl flow/scripts/settings.tcl

define stage
	mkdir -p $(BUILD)/logs
	$(OPENROAD) flow/scripts/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(notdir $(basename $@)).log
endef

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.odb flow/scripts/floorplan.tcl flow/scripts/pins.tcl $(STAGE_SCRIPTS)
	$(call stage,floorplan)

$(BUILD)/3_scan.odb: $(BUILD)/2_floorplan.odb flow/scripts/scan_swap.tcl $(STAGE_SCRIPTS)
	$(call stage,scan_swap)

$(BUILD)/4_pdn.odb: $(BUILD)/3_scan.odb flow/scripts/pdn.tcl $(STAGE_SCRIPTS)
	$(call stage,pdn)

# CI places for routability alone. The mode is kept in a file, so that a
# change of mode places again.
BIU_GPL_TIMING_DRIVEN ?= 1
export BIU_GPL_TIMING_DRIVEN

$(BUILD)/5_global_place.mode: FORCE
	@mkdir -p $(BUILD)
	@echo $(BIU_GPL_TIMING_DRIVEN) | cmp -s - $@ || echo $(BIU_GPL_TIMING_DRIVEN) > $@

$(BUILD)/5_global_place.odb: $(BUILD)/4_pdn.odb $(BUILD)/5_global_place.mode flow/scripts/global_place.tcl flow/scripts/pins.tcl constraints/biu_func.sdc $(STAGE_SCRIPTS)
	$(call stage,global_place)

# Scan chains are stitched by location once the flops are placed
$(BUILD)/5_scan_stitch.odb: $(BUILD)/5_global_place.odb flow/scripts/scan_stitch.tcl
	mkdir -p $(BUILD)/logs
	SCAN_INPUT_DB=$< SCAN_OUTPUT_DB=$@ $(OPENROAD) flow/scripts/scan_stitch.tcl 2>&1 | tee $(BUILD)/logs/5_scan_stitch.log

$(BUILD)/6_resize.odb: $(BUILD)/5_scan_stitch.odb flow/scripts/resize.tcl $(STAGE_SCRIPTS)
	$(call stage,resize)

$(BUILD)/7_detail_place.odb: $(BUILD)/6_resize.odb flow/scripts/detail_place.tcl $(STAGE_SCRIPTS)
	$(call stage,detail_place)

floorplan: $(BUILD)/4_pdn.odb

place: $(BUILD)/7_detail_place.odb

.PHONY: FORCE
FORCE:

# Checks and reports
check-floorplan: $(BUILD)/7_detail_place.odb
	BIU_CHECK_ODB=7_detail_place.odb $(OPENROAD) flow/scripts/check_floorplan.tcl

timing-place: $(BUILD)/7_detail_place.odb
	mkdir -p $(BUILD)/reports
	$(OPENROAD) flow/scripts/report_timing.tcl 2>&1 | tee $(BUILD)/reports/7_timing_ss.txt

image: $(BUILD)/7_detail_place.png

$(BUILD)/%.png: $(BUILD)/%.odb flow/scripts/save_image.py
	echo 'read_db $<; write_def $(BUILD)/$*.def' | openroad -exit -no_init
	BIU_DEF=$(BUILD)/$*.def BIU_PNG=$@ klayout -zz -r flow/scripts/save_image.py

# Flow in CI: through global placement, then the floorplan and scan check
flow-ci:
	$(MAKE) BIU_GPL_TIMING_DRIVEN=0 $(BUILD)/5_scan_stitch.odb
	BIU_CHECK_ODB=5_scan_stitch.odb $(OPENROAD) flow/scripts/check_floorplan.tcl

# Test command of the README, run by CI
.PHONY: ci
ci:
	BUILD=$(BUILD) bash scripts/ci.sh
