include flow/settings.mk

# The including Makefile gives the tool commands: PNR_RUN runs a Tcl script
# in the place-and-route tool, LAYOUT_PYTHON a Python script with the odb
# module, and LAYOUT_PICTURE a Tcl script in a session that can draw.
ifndef PNR_RUN
$(error PNR_RUN is not set: include the tools' make file first)
endif

export TOP = $(DESIGN_TOP)
export SYNTH_NETLIST
export SDC_FILES = $(FUNC_SDC)
export FLOW_DIR = flow
export RESULTS = build/pnr
export PLAN = $(RESULTS)/1_floorplan_plan.tcl
PNR_LOGS = $(RESULTS)/logs

# Each stage waits on a stamp of its inputs' content, so a stage is redone
# when an input changes, not when it is only written again.
define input_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@mkdir -p $(PNR_LOGS)
	$(1) > $(PNR_LOGS)/$(2).log 2>&1 || { tail -40 $(PNR_LOGS)/$(2).log; exit 1; }
endef

.PHONY: FORCE floorplan global_place scan_stitch detail_place layout_picture check_floorplan

# FLOORPLAN
$(RESULTS)/1_floorplan.inputs: $(SYNTH_NETLIST) $(SDC_FILES) $(GRADE_SDC) flow/settings.mk tools/tools.mk \
		$(PNR_SETUP_TCL) flow/floorplan.py flow/floorplan.tcl flow/setup.tcl flow/power_grid.tcl FORCE
	$(input_stamp)

$(RESULTS)/1_floorplan.odb: $(RESULTS)/1_floorplan.inputs
	$(call run_stage,$(LAYOUT_PYTHON) flow/floorplan.py $(SYNTH_NETLIST) $(TOP) $(PLAN),1_floorplan_plan)
	$(call run_stage,$(PNR_RUN) flow/floorplan.tcl,1_floorplan)

floorplan: $(RESULTS)/1_floorplan.odb

# SCAN SWAP AND GLOBAL PLACEMENT
$(RESULTS)/2_1_global_place.inputs: $(RESULTS)/1_floorplan.odb $(PLAN) flow/global_place.tcl $(PNR_SETUP_TCL) FORCE
	$(input_stamp)

$(RESULTS)/2_1_global_place.odb: $(RESULTS)/2_1_global_place.inputs
	$(call run_stage,$(PNR_RUN) flow/global_place.tcl,2_1_global_place)

global_place: $(RESULTS)/2_1_global_place.odb

# SCAN STITCH
$(RESULTS)/2_2_scan_stitch.inputs: $(RESULTS)/2_1_global_place.odb flow/scan_chains.py \
		flow/scan_stitch.tcl $(PNR_SETUP_TCL) FORCE
	$(input_stamp)

$(RESULTS)/2_2_scan_stitch.odb: $(RESULTS)/2_2_scan_stitch.inputs
	$(call run_stage,$(LAYOUT_PYTHON) flow/scan_chains.py $(RESULTS)/2_1_global_place.def \
		$(RESULTS)/2_2_scan_chains.tcl,2_2_scan_chains)
	$(call run_stage,$(PNR_RUN) flow/scan_stitch.tcl,2_2_scan_stitch)

scan_stitch: $(RESULTS)/2_2_scan_stitch.odb

# DETAILED PLACEMENT AND REPAIR
$(RESULTS)/3_detail_place.inputs: $(RESULTS)/2_2_scan_stitch.odb flow/detail_place.tcl $(PNR_SETUP_TCL) FORCE
	$(input_stamp)

$(RESULTS)/3_detail_place.odb: $(RESULTS)/3_detail_place.inputs
	$(call run_stage,$(PNR_RUN) flow/detail_place.tcl,3_detail_place)

detail_place: $(RESULTS)/3_detail_place.odb

# LAYOUT PICTURE
$(RESULTS)/3_detail_place.png: $(RESULTS)/3_detail_place.odb flow/layout_picture.tcl
	$(call run_stage,$(LAYOUT_PICTURE) flow/layout_picture.tcl,3_layout_picture)

layout_picture: $(RESULTS)/3_detail_place.png

# FLOORPLAN AND SCAN CHECK
# CI holds the stitched placement to the targets. CHECKED_DEF may name a
# later stage's DEF.
CHECKED_DEF ?= $(RESULTS)/2_2_scan_stitch.def
CI_CHECKS += check_floorplan

check_floorplan: $(RESULTS)/2_2_scan_stitch.odb
	$(LAYOUT_PYTHON) scripts/check_floorplan.py $(CHECKED_DEF) $(PLAN) flow/settings.mk
