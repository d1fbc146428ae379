# BIU build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
# The thread count is pinned, and it is part of every physical stage's stamp,
# since the placer and router give other results with other counts. A count
# given on make's command line would redo the level from the floorplan, so
# it stops make instead.
NUM_CORES := 8
ifeq ($(origin NUM_CORES),command line)
$(error NUM_CORES is pinned at 8 in the Makefile; another count would redo every physical stage)
endif
PYTHON_EXE ?= python3
BUILD := build/flow

export FLOW_HOME
export BIU_ROOT := $(CURDIR)
export BIU_BUILD := $(CURDIR)/$(BUILD)

# Synthesis reads the top's name and its file list from design.json, whose
# other entries (bench runs, goals) do not touch the netlist
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RTL_SETTINGS := $(shell python3 -c 'import json; d = json.load(open("design.json")); print("DESIGN_TOP=" + d["top"], "DESIGN_FILES=" + ",".join(d["files"]))' 2>/dev/null)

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

# Each stage depends on a stamp of its inputs' content and settings, which
# scripts/stamp.sh rewrites only when that changes
define inputs
$(BUILD)/$(1).inputs: FORCE
	@mkdir -p $(BUILD)
	@bash scripts/stamp.sh $$@ $(2)
endef

SYNTH_INPUTS := $(RTL) $(RTL_SETTINGS) flow/config.mk flow/scripts/synth_keep.tcl constraints/biu_func.sdc
$(eval $(call inputs,1_synth,$(SYNTH_INPUTS)))

# ORFS's clean_synth removes every 1_* file of the build folder, the stamp
# too, so the stamp is kept aside while it runs. Without it the next make
# finds no stamp, writes a new one and synthesizes again.
$(BUILD)/1_synth.odb: $(BUILD)/1_synth.inputs
	cp -p $< $(BUILD)/synth_stamp.keep
	$(ORFS) clean_synth
	mv $(BUILD)/synth_stamp.keep $<
	$(ORFS) synth
	cp $(BUILD)/1_2_yosys.v $(BUILD)/1_synth.v

# Physical stages, each from the database of the one before. The thread
# count is pinned, since the placer and router give other results with
# other counts.
OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)
STAGE_SCRIPTS := flow/scripts/load.tcl flow/scripts/settings.tcl constraints/biu_func.sdc NUM_CORES=$(NUM_CORES)

define stage
	mkdir -p $(BUILD)/logs
	$(OPENROAD) flow/scripts/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(notdir $(basename $@)).log
endef

$(eval $(call inputs,2_floorplan,flow/scripts/floorplan.tcl flow/scripts/pins.tcl $(STAGE_SCRIPTS)))
$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.odb $(BUILD)/2_floorplan.inputs
	$(call stage,floorplan)

$(eval $(call inputs,3_scan,flow/scripts/scan_swap.tcl $(STAGE_SCRIPTS)))
$(BUILD)/3_scan.odb: $(BUILD)/2_floorplan.odb $(BUILD)/3_scan.inputs
	$(call stage,scan_swap)

$(eval $(call inputs,4_pdn,flow/scripts/pdn.tcl $(STAGE_SCRIPTS)))
$(BUILD)/4_pdn.odb: $(BUILD)/3_scan.odb $(BUILD)/4_pdn.inputs
	$(call stage,pdn)

# CI places for routability alone, which takes a third of the time
BIU_GPL_TIMING_DRIVEN ?= 1
export BIU_GPL_TIMING_DRIVEN

$(eval $(call inputs,5_global_place,flow/scripts/global_place.tcl flow/scripts/pins.tcl $(STAGE_SCRIPTS) BIU_GPL_TIMING_DRIVEN=$(BIU_GPL_TIMING_DRIVEN)))
$(BUILD)/5_global_place.odb: $(BUILD)/4_pdn.odb $(BUILD)/5_global_place.inputs
	$(call stage,global_place)

# Scan chains are stitched by location once the flops are placed
$(eval $(call inputs,5_scan_stitch,flow/scripts/scan_stitch.tcl $(STAGE_SCRIPTS)))
$(BUILD)/5_scan_stitch.odb: $(BUILD)/5_global_place.odb $(BUILD)/5_scan_stitch.inputs
	mkdir -p $(BUILD)/logs
	SCAN_INPUT_DB=$< SCAN_OUTPUT_DB=$@ $(OPENROAD) flow/scripts/scan_stitch.tcl 2>&1 | tee $(BUILD)/logs/5_scan_stitch.log

$(eval $(call inputs,6_resize,flow/scripts/resize.tcl $(STAGE_SCRIPTS)))
$(BUILD)/6_resize.odb: $(BUILD)/5_scan_stitch.odb $(BUILD)/6_resize.inputs
	$(call stage,resize)

$(eval $(call inputs,7_detail_place,flow/scripts/detail_place.tcl $(STAGE_SCRIPTS)))
$(BUILD)/7_detail_place.odb: $(BUILD)/6_resize.odb $(BUILD)/7_detail_place.inputs
	$(call stage,detail_place)

# Clock tree, routing, filler and the post-route repair
TIMING_SCRIPTS := flow/scripts/timing_summary.tcl flow/scripts/clock_slew.tcl

$(eval $(call inputs,8_cts,flow/scripts/cts.tcl flow/scripts/clock_balance.tcl flow/scripts/scan_restitch.tcl $(TIMING_SCRIPTS) $(STAGE_SCRIPTS)))
$(BUILD)/8_cts.odb: $(BUILD)/7_detail_place.odb $(BUILD)/8_cts.inputs
	$(call stage,cts)

# The tree is balanced again on its global routes, in a stage of its own,
# since the resizer refuses global route parasitics once odb edits have
# changed the netlist in the same session (EST-0104)
$(eval $(call inputs,9_clock_balance,flow/scripts/clock_route_balance.tcl flow/scripts/clock_balance.tcl flow/scripts/route_layers.tcl $(TIMING_SCRIPTS) $(STAGE_SCRIPTS)))
$(BUILD)/9_clock_balance.odb: $(BUILD)/8_cts.odb $(BUILD)/9_clock_balance.inputs
	$(call stage,clock_route_balance)

$(eval $(call inputs,9_global_route,flow/scripts/global_route.tcl flow/scripts/route_layers.tcl $(TIMING_SCRIPTS) $(STAGE_SCRIPTS)))
$(BUILD)/9_global_route.odb: $(BUILD)/9_clock_balance.odb $(BUILD)/9_global_route.inputs
	$(call stage,global_route)

$(eval $(call inputs,10_detail_route,flow/scripts/detail_route.tcl $(TIMING_SCRIPTS) $(STAGE_SCRIPTS)))
$(BUILD)/10_detail_route.odb: $(BUILD)/9_global_route.odb $(BUILD)/10_detail_route.inputs
	$(call stage,detail_route)

$(eval $(call inputs,11_final,flow/scripts/final.tcl $(TIMING_SCRIPTS) $(STAGE_SCRIPTS)))
$(BUILD)/11_final.odb: $(BUILD)/10_detail_route.odb $(BUILD)/11_final.inputs
	$(call stage,final)

# Post-route repair: Vt swaps, sizing and buffers on the final database.
# BIU_ECO_REROUTE=0 keeps it from routing again the nets that detailed
# routing left with violations.
BIU_ECO_REROUTE ?= 1
export BIU_ECO_REROUTE
$(eval $(call inputs,12_eco_placed,flow/scripts/eco.tcl flow/scripts/eco_edit.tcl flow/scripts/vt_swap.tcl flow/scripts/port_skew.tcl flow/scripts/slew_repair.tcl $(TIMING_SCRIPTS) $(STAGE_SCRIPTS) BIU_ECO_REROUTE=$(BIU_ECO_REROUTE)))
$(BUILD)/12_eco_placed.odb: $(BUILD)/11_final.odb $(BUILD)/12_eco_placed.inputs
	$(call stage,eco)

# Hold repair in shift mode, in a session with the shift constraints, since
# every earlier repair reads biu_func.sdc and leaves the scan path untimed
$(eval $(call inputs,12_eco_shift,flow/scripts/eco_shift.tcl flow/scripts/eco_edit.tcl constraints/biu_shift.sdc constraints/biu_scan.sdc $(TIMING_SCRIPTS) $(STAGE_SCRIPTS)))
$(BUILD)/12_eco_shift.odb: $(BUILD)/12_eco_placed.odb $(BUILD)/12_eco_shift.inputs
	$(call stage,eco_shift)

# Pin access and the route of the changed nets, each in a session without
# libraries, then the extracted timing in both modes. A missed slew or load
# target, or a shift-mode hold miss, removes the routed database, so make
# redoes the stage.
$(eval $(call inputs,12_eco_access,flow/scripts/eco_access.tcl flow/scripts/route_changed.tcl $(STAGE_SCRIPTS)))
$(BUILD)/12_eco_access.odb: $(BUILD)/12_eco_shift.odb $(BUILD)/12_eco_access.inputs
	$(call stage,eco_access)

$(eval $(call inputs,12_eco,flow/scripts/eco_route.tcl flow/scripts/eco_check.tcl flow/scripts/route_changed.tcl flow/scripts/eco_time.tcl flow/scripts/vt_swap.tcl flow/scripts/slew_repair.tcl constraints/biu_shift.sdc constraints/biu_scan.sdc $(TIMING_SCRIPTS) $(STAGE_SCRIPTS)))
# The router's check of the routed nets runs in sessions of its own, and
# the nets of its markers are routed again in another: three such rounds,
# then a last check that fails on any marker
$(BUILD)/12_eco.odb: $(BUILD)/12_eco_access.odb $(BUILD)/12_eco.inputs
	$(call stage,eco_route)
	for round in 1 2 3 last; do \
	  BIU_ECO_ROUND=$$round $(OPENROAD) flow/scripts/eco_check.tcl 2>&1 | tee $(BUILD)/logs/12_eco_check_$$round.log || { rm -f $@; exit 1; }; \
	  grep -qx clean $(BUILD)/reports/12_check_state.txt && break; \
	  grep -qx route $(BUILD)/reports/12_check_state.txt || { rm -f $@; exit 1; }; \
	  BIU_ECO_ROUND=$$round BIU_ECO_STEP=route $(OPENROAD) flow/scripts/eco_check.tcl 2>&1 | tee $(BUILD)/logs/12_eco_route_$$round.log || { rm -f $@; exit 1; }; \
	  grep -qx again $(BUILD)/reports/12_check_state.txt || { rm -f $@; exit 1; }; \
	done
	BIU_ECO_MODE=func $(OPENROAD) flow/scripts/eco_time.tcl 2>&1 | tee $(BUILD)/logs/12_eco_time_func.log || { rm -f $@; exit 1; }
	BIU_ECO_MODE=shift $(OPENROAD) flow/scripts/eco_time.tcl 2>&1 | tee $(BUILD)/logs/12_eco_time_shift.log || { rm -f $@; exit 1; }

# Leakage recovery: the closed database (12_eco) moves to slower Vt flavors
# where setup slack allows, with the routing unchanged. The leakage record
# then times both databases in shift mode as well. Its check runs after the
# recovered database is written, so a failure removes that database and
# make redoes the stage.
RECORD_INPUTS := flow/scripts/leakage_record.tcl constraints/biu_shift.sdc constraints/biu_scan.sdc
$(eval $(call inputs,13_recover,flow/scripts/recover.tcl flow/scripts/vt_swap.tcl $(RECORD_INPUTS) $(TIMING_SCRIPTS) $(STAGE_SCRIPTS)))
$(BUILD)/13_recover.odb: $(BUILD)/12_eco.odb $(BUILD)/13_recover.inputs
	$(call stage,recover)
	$(OPENROAD) flow/scripts/leakage_record.tcl 2>&1 | tee $(BUILD)/logs/13_leakage_record.log || { rm -f $@; exit 1; }

# The hand-off database, netlist and GDS, with cells as instances
$(eval $(call inputs,biu_final,flow/scripts/stream_gds.py))
$(BUILD)/biu_final.gds: $(BUILD)/13_recover.odb $(BUILD)/biu_final.inputs
	cp $(BUILD)/13_recover.odb $(BUILD)/biu_final.odb
	cp $(BUILD)/13_recover.v $(BUILD)/biu_final.v
	cp $(BUILD)/13_recover.def $(BUILD)/biu_final.def
	BIU_DEF=$(BUILD)/biu_final.def BIU_GDS=$(BUILD)/biu_final.tmp.gds $(PYTHON_EXE) flow/scripts/stream_gds.py 2>&1 | tee $(BUILD)/logs/biu_final_gds.log
	mv $(BUILD)/biu_final.tmp.gds $@

floorplan: $(BUILD)/4_pdn.odb

place: $(BUILD)/7_detail_place.odb

cts: $(BUILD)/8_cts.odb

route: $(BUILD)/10_detail_route.odb

final: $(BUILD)/biu_final.gds

.PHONY: cts route final FORCE
FORCE:

# Checks and reports
check-floorplan: $(BUILD)/7_detail_place.odb
	BIU_CHECK_ODB=7_detail_place.odb $(OPENROAD) flow/scripts/check_floorplan.tcl

timing-place: $(BUILD)/7_detail_place.odb
	mkdir -p $(BUILD)/reports
	$(OPENROAD) flow/scripts/report_timing.tcl 2>&1 | tee $(BUILD)/reports/7_timing_ss.txt

image: $(BUILD)/7_detail_place.png

# Routed layout picture from the final DEF, which the GDS rule writes
.PHONY: routed-image clock-image
routed-image: $(BUILD)/biu_final_routed.png

$(BUILD)/biu_final_routed.png: $(BUILD)/biu_final.gds flow/scripts/save_routed_image.py
	BIU_DEF=$(BUILD)/biu_final.def BIU_PNG=$@ klayout -zz -r flow/scripts/save_routed_image.py

# Clock tree picture of the final database
clock-image: $(BUILD)/biu_final_clock.png

$(BUILD)/biu_final_clock.png: $(BUILD)/biu_final.gds flow/scripts/save_clock_image.py
	BIU_DEF=$(BUILD)/biu_final.def BIU_PNG=$@ klayout -zz -r flow/scripts/save_clock_image.py

$(BUILD)/%_clock.png: $(BUILD)/%.odb flow/scripts/save_clock_image.py
	echo 'read_db $<; write_def $(BUILD)/$*.def' | openroad -exit -no_init
	BIU_DEF=$(BUILD)/$*.def BIU_PNG=$@ klayout -zz -r flow/scripts/save_clock_image.py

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

# Sign-off: the level from the sources to GDS, the project's reports and
# scripts on it, and the signoff command on the whole configuration
.PHONY: signoff
signoff:
	mkdir -p $(BUILD) && BUILD=$(BUILD) bash scripts/signoff.sh 2>&1 | tee $(BUILD)/signoff.log

# Hand-off views
# The final rule writes the database along with the GDS. The views read the
# parasitics that the recovery timed, so they need a routed database.
VIEWS := $(BUILD)/views
VIEW_FILES := biu.gds biu.lef biu.v biu_func.sdc biu_shift.sdc biu_ss.spef biu_ff.spef biu_tt.spef \
  biu_ss.lib biu_ff.lib biu_tt.lib

# The SPEF reader and the model writer work mostly on one thread
VIEWS_THREADS ?= 2
VIEWS_OPENROAD := openroad -exit -no_init -threads $(VIEWS_THREADS)

.PHONY: views check-views release
views: $(VIEWS)/manifest.sha256

$(VIEWS)/manifest.sha256: $(addprefix $(VIEWS)/,$(VIEW_FILES)) scripts/views_manifest.sh
	bash scripts/views_manifest.sh $(VIEWS)

$(BUILD)/biu_final.odb: $(BUILD)/biu_final.gds ;

$(VIEWS)/biu.gds: $(BUILD)/biu_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(eval $(call inputs,views,flow/scripts/write_views.tcl constraints/biu_shift.sdc constraints/biu_scan.sdc $(STAGE_SCRIPTS)))
$(eval $(call inputs,views_models,flow/scripts/write_liberty.tcl $(STAGE_SCRIPTS)))

# A session can read the constraints of one mode only, so the shift mode
# gets a session of its own
$(VIEWS)/biu.lef $(VIEWS)/biu.v $(VIEWS)/biu_func.sdc &: $(BUILD)/biu_final.odb $(BUILD)/views.inputs
	mkdir -p $(BUILD)/logs
	BIU_VIEWS_MODE=func $(VIEWS_OPENROAD) flow/scripts/write_views.tcl 2>&1 | tee $(BUILD)/logs/views.log

$(VIEWS)/biu_shift.sdc: $(BUILD)/biu_final.odb $(BUILD)/views.inputs
	mkdir -p $(BUILD)/logs
	BIU_VIEWS_MODE=shift $(VIEWS_OPENROAD) flow/scripts/write_views.tcl 2>&1 | tee $(BUILD)/logs/views_shift.log

# ASAP7 has one extraction rule set, so every corner takes the recovered
# database's SPEF
$(VIEWS)/biu_%.spef: $(BUILD)/biu_final.odb
	mkdir -p $(VIEWS)
	cp $(BUILD)/13_recover.spef $@

# Each corner's timing model is written by a session of its own
$(VIEWS)/biu_%.lib: $(BUILD)/biu_final.odb $(VIEWS)/biu_%.spef $(BUILD)/views_models.inputs
	mkdir -p $(BUILD)/logs
	BIU_VIEWS_CORNER=$* $(VIEWS_OPENROAD) flow/scripts/write_liberty.tcl 2>&1 | tee $(BUILD)/logs/views_$*.log

# Read every view back and time the block against its models
check-views: views
	mkdir -p $(BUILD)/logs
	bash scripts/check_views.sh $(VIEWS) 2>&1 | tee $(BUILD)/logs/check_views.log

# Views checked for the hand-off
release: views check-views
