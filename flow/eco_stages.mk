# Functional ECO on the released layout. The changed RTL is synthesized with
# the flow's own script, its changed cones are found against the release
# netlist, copied into the routed database and repaired, routed and filled.
# Each step keeps its database, so a rerun starts at the first step whose
# inputs changed.
ECO_DIR ?= build/eco
ECO_RESULTS ?= $(ECO_DIR)/pnr
ECO_SYNTH_DIR ?= $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v
ECO_RELEASE ?= build/pnr
ECO_RELEASE_NETLIST ?= build/synth/$(DESIGN_TOP).v
ECO_START ?= $(ECO_RELEASE)/6_final.odb
ECO_PREFIX ?= eco_
ECO_LEVEL_SLACK ?= 1
ECO_LOGS = $(ECO_RESULTS)/logs
ECO_RUN = ECO_RESULTS=$(ECO_RESULTS) RESULTS=$(ECO_RESULTS) ECO_START=$(ECO_START) PNR_LIBS= $(PNR_RUN)
ECO_SETUP = flow/eco_edits.tcl $(ROUTE_SETUP) $(SHIFT_SDC)

7_2_edit_SETTINGS = RCX_RULES
7_3_repair_SETTINGS = SETUP_MARGIN HOLD_MARGIN HOLD_DELAY_CELLS RCX_RULES
7_4_route_SETTINGS = TRUNK_LAYERS
7_5_final_SETTINGS = FILL_CELLS RCX_RULES

$(ECO_RESULTS)/%.settings: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(foreach name,$(COMMON_SETTINGS) $($*_SETTINGS),'$(name)=$($(name))') > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define eco_step
	@mkdir -p $(ECO_LOGS)
	@echo "eco: $(2)"
	@start=$$(date +%s); $(1) > $(ECO_LOGS)/$(2).log 2>&1 || { tail -40 $(ECO_LOGS)/$(2).log; exit 1; }; \
		echo "$(2) $$(( $$(date +%s) - start )) s" >> $(ECO_LOGS)/times.txt
endef

.PHONY: eco_synth eco_cones eco_edit eco_repair eco_route eco_final eco_gds eco_report eco_picture eco_equiv
	functional_eco

# SYNTHESIS OF THE CHANGED RTL
# The flow's own synthesis rule, on the ECO's design description and folder.
# It runs every time and rewrites the netlist only when its sources changed;
# the next step goes by the netlist's content. ECO_DESIGN_JSON names the
# design description of the changed RTL, kept in a copy outside rtl/.
eco_synth:
	@test -n "$(ECO_DESIGN_JSON)" || { echo "eco_synth: set ECO_DESIGN_JSON to the changed design's description"; exit 1; }
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) DESIGN_JSON=$(ECO_DESIGN_JSON)

$(ECO_SYNTH_NETLIST): eco_synth ;

# CHANGED CONES
$(ECO_RESULTS)/7_1_cones.inputs: $(ECO_SYNTH_NETLIST) $(ECO_RELEASE_NETLIST) $(ECO_RELEASE)/6_final.v \
		flow/eco_cones.py FORCE
	$(input_stamp)

$(ECO_RESULTS)/7_1_edits.tcl: $(ECO_RESULTS)/7_1_cones.inputs
	$(call eco_step,python3 flow/eco_cones.py --old $(ECO_RELEASE_NETLIST) --new $(ECO_SYNTH_NETLIST) \
		--layout $(ECO_RELEASE)/6_final.v --liberty $(SLOW_CELL_LIBS) --prefix $(ECO_PREFIX) --level-slack $(ECO_LEVEL_SLACK) \
		--edits $@ --changes $(ECO_RESULTS)/7_1_changes.rpt,7_1_cones)

eco_cones: $(ECO_RESULTS)/7_1_edits.tcl

# PATCH, SWEEP AND PLACE
$(ECO_RESULTS)/7_2_edit.inputs: $(ECO_RESULTS)/7_2_edit.settings $(ECO_RESULTS)/7_1_edits.tcl $(ECO_START) \
		$(ECO_RELEASE)/4_2_scan_chains.tcl flow/functional_eco.tcl $(ECO_SETUP) FORCE
	$(input_stamp)

$(ECO_RESULTS)/7_2_edit.odb: $(ECO_RESULTS)/7_2_edit.inputs
	$(call eco_step,ECO_EDITS=$(ECO_RESULTS)/7_1_edits.tcl ECO_SCAN_CHAINS=$(ECO_RELEASE)/4_2_scan_chains.tcl \
		$(ECO_RUN) flow/functional_eco.tcl,7_2_edit)

eco_edit: $(ECO_RESULTS)/7_2_edit.odb

# TIMING REPAIR
$(ECO_RESULTS)/7_3_repair.inputs: $(ECO_RESULTS)/7_3_repair.settings $(ECO_RESULTS)/7_2_edit.odb \
		flow/functional_eco_repair.tcl $(ECO_SETUP) FORCE
	$(input_stamp)

$(ECO_RESULTS)/7_3_repair.odb: $(ECO_RESULTS)/7_3_repair.inputs
	$(call eco_step,$(ECO_RUN) flow/functional_eco_repair.tcl,7_3_repair)

eco_repair: $(ECO_RESULTS)/7_3_repair.odb

# DETAILED ROUTE
$(ECO_RESULTS)/7_4_route.inputs: $(ECO_RESULTS)/7_4_route.settings $(ECO_RESULTS)/7_3_repair.odb \
		flow/functional_eco_route.tcl $(ECO_SETUP) FORCE
	$(input_stamp)

$(ECO_RESULTS)/7_4_route.odb: $(ECO_RESULTS)/7_4_route.inputs
	$(call eco_step,$(ECO_RUN) flow/functional_eco_route.tcl,7_4_route)

eco_route: $(ECO_RESULTS)/7_4_route.odb

# FILL AND THE ECO LAYOUT
$(ECO_RESULTS)/7_5_final.inputs: $(ECO_RESULTS)/7_5_final.settings $(ECO_RESULTS)/7_4_route.odb \
		flow/functional_eco_final.tcl $(ECO_SETUP) FORCE
	$(input_stamp)

$(ECO_RESULTS)/7_eco.odb: $(ECO_RESULTS)/7_5_final.inputs
	$(call eco_step,$(ECO_RUN) flow/functional_eco_final.tcl,7_5_final)

$(ECO_RESULTS)/7_eco.def $(ECO_RESULTS)/7_eco.v $(ECO_RESULTS)/7_eco.sdc: $(ECO_RESULTS)/7_eco.odb ;

eco_final: $(ECO_RESULTS)/7_eco.odb

# GDS
$(ECO_RESULTS)/7_klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(ECO_RESULTS)

$(ECO_RESULTS)/7_eco.gds: $(ECO_RESULTS)/7_eco.def $(ECO_RESULTS)/7_klayout.lyt
	$(call eco_step,$(GDS_MERGE) -rd design_name=$(DESIGN_TOP) -rd in_def=$< \
		-rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$@ \
		-rd tech_file=$(ECO_RESULTS)/7_klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py,7_gds)

eco_gds: $(ECO_RESULTS)/7_eco.gds

# REPORTS
# Cells added, removed, resized and moved and nets routed again, against the
# release layout; every register of the release that the change keeps must
# stand where it stood.
$(ECO_RESULTS)/7_eco_changes.rpt: $(ECO_RESULTS)/7_eco.def $(ECO_RELEASE)/6_final.def $(ECO_RESULTS)/7_1_edits.tcl \
		flow/eco_report.py
	$(call eco_step,python3 flow/eco_report.py --release $(ECO_RELEASE)/6_final.def --eco $(ECO_RESULTS)/7_eco.def \
		--changes $(ECO_RESULTS)/7_1_changes.rpt --timing $(ECO_RESULTS)/7_2_timing_before.rpt \
		$(ECO_RESULTS)/7_timing_after.rpt --cells $(ECO_RESULTS)/7_eco_cells.txt -o $@,7_report)

$(ECO_RESULTS)/7_eco.png: $(ECO_RESULTS)/7_eco.def $(ECO_RESULTS)/7_eco_changes.rpt flow/eco_picture.tcl
	$(call eco_step,RESULTS=$(ECO_RESULTS) ECO_CELLS=$(ECO_RESULTS)/7_eco_cells.txt $(LAYOUT_PICTURE) \
		flow/eco_picture.tcl,7_picture)

eco_report: $(ECO_RESULTS)/7_eco_changes.rpt
eco_picture: $(ECO_RESULTS)/7_eco.png

functional_eco: eco_gds eco_report eco_picture

# EQUIVALENCE
# The ECO netlist against the changed RTL, with the hints of its synthesis.
eco_equiv: $(ECO_RESULTS)/7_eco.v
	$(MAKE) --no-print-directory equiv-netlist EQUIV_NETLIST=$< DESIGN_JSON=$(ECO_DESIGN_JSON) \
		SYNTH_DIR=$(ECO_SYNTH_DIR) EQUIV_DIR=$(ECO_DIR)/equiv

.PHONY: equiv-netlist
equiv-netlist:
	$(EQUIV_CMD) $(EQUIV_NETLIST)
