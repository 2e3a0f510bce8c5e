# Clock trunk and tree, routing, ECO, final layout and hand-off views. The
# stages write to ROUTE_RESULTS, which is the flow's result folder unless a
# trial names another, and start from PLACED_ODB.
ROUTE_RESULTS ?= $(RESULTS)
PLACED_ODB ?= $(RESULTS)/3_detail_place.odb
ROUTE_LOGS = $(ROUTE_RESULTS)/logs

# SETTINGS
# Both corners are loaded in every stage, so the shared set-up reads no
# library of its own there.
export SLOW_PNR_LIBS = $(SLOW_CELL_LIBS) $(MACRO_LIBS)
export FAST_PNR_LIBS = $(FAST_CELL_LIBS) $(MACRO_LIBS)
export TYPICAL_PNR_LIBS = $(TYPICAL_CELL_LIBS) $(MACRO_LIBS)
export CLOCK_BUFFER_CELLS SHIFT_SDC
export TRUNK_BUFFER_CELL = BUFx16f_ASAP7_75t_L
export TRUNK_LAYERS = M6-M7
# Skew inside a leaf tree. Hold misses between neighbouring leaves grow with it:
# at 25 ps the respin's first layout needed 4,996 hold buffers, at 15 ps, with
# the gates driving their registers without a tree, 4,000.
export CLOCK_MAX_SKEW = 15
# A leaf buffer's load, so that a clone of a clock gate needs no tree below it
export CLOCK_GATE_MAX_SINKS = 24
# Macros clocked earlier than the registers around them, in tree levels
export MACRO_CLOCK_LEAD = $(CONTEXT_BANK)=1
# Setup is repaired 20 ps beyond sign-off's reading, for what detailed routing
# adds to global routes.
export SETUP_MARGIN = 20
# SLVT share after the setup repair on global routes, under the 35% limit to
# leave room for the cells that later repairs add, and the setup slack that a
# cell keeps before it may go back to LVT
export VT_SLVT_TARGET_PCT = 33
export VT_SWAP_MIN_SLACK = 60
# Each corner is timed with its own derates, as sign-off times it, so hold is
# repaired to a margin of 5 ps, which covers what flat timing of the chip was
# seen to lose inside a block (4 to 6 ps).
export HOLD_MARGIN = 5
# The kit's delay cells, for hold repair alone (see flow/corners.tcl)
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export ROUTING_ADJUSTMENT = 0.25
# The router reads the layout as sign-off does (no late margin, no coupling), so
# detailed routing starts only when global routes are within 30 ps of meeting.
export DETAIL_ROUTE_MIN_SLACK = -30
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
# Every Vt flavour in use needs fill cells of its own implant.
export FILL_CELLS = $(foreach vt,$(VT_FLAVOURS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
	DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) \
	DECAPx10_ASAP7_75t_$(vt))
export GDS_ALLOW_EMPTY = fake.*
GDS_FILES = $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Each stage keeps the values of the settings that it reads in a file of its
# own, so that it is redone when one of them changes, and not when a rule is
# edited or another stage's setting moves.
ROUTE_SETUP = flow/setup.tcl flow/corners.tcl tools/tools.mk $(PNR_SETUP_TCL) $(SDC_FILES) $(SHIFT_SDC) $(GRADE_SDC)
COMMON_SETTINGS = SLOW_PNR_LIBS FAST_PNR_LIBS DONT_USE_CELLS MIN_SIGNAL_LAYER MAX_SIGNAL_LAYER
4_1_clock_trunk_SETTINGS = TRUNK_BUFFER_CELL TRUNK_LAYERS MACRO_HALO CLOCK_GATE_MAX_SINKS
4_2_clock_tree_SETTINGS = CLOCK_BUFFER_CELLS CLOCK_MAX_SKEW MACRO_CLOCK_LEAD CLOCK_GATE_MAX_SINKS
4_3_post_tree_repair_SETTINGS = SETUP_MARGIN HOLD_MARGIN HOLD_DELAY_CELLS
5_1_global_route_SETTINGS = TRUNK_LAYERS ROUTING_ADJUSTMENT SETUP_MARGIN HOLD_MARGIN HOLD_DELAY_CELLS DETAIL_ROUTE_MIN_SLACK \
	VT_SLVT_TARGET_PCT VT_SWAP_MIN_SLACK
5_2_detail_route_SETTINGS = TRUNK_LAYERS RCX_RULES
5_3_eco_SETTINGS = TRUNK_LAYERS SETUP_MARGIN HOLD_MARGIN HOLD_DELAY_CELLS RCX_RULES
6_final_SETTINGS = FILL_CELLS RCX_RULES

$(ROUTE_RESULTS)/%.settings: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(foreach name,$(COMMON_SETTINGS) $($*_SETTINGS),'$(name)=$($(name))') > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

GDS_MERGE ?= klayout -zz
ROUTE_RUN = RESULTS=$(ROUTE_RESULTS) PLACED_ODB=$(PLACED_ODB) PNR_LIBS= $(PNR_RUN)

define route_stage
	@mkdir -p $(ROUTE_LOGS)
	$(1) > $(ROUTE_LOGS)/$(2).log 2>&1 || { tail -40 $(ROUTE_LOGS)/$(2).log; exit 1; }
endef

.PHONY: clock_trunk clock_tree scan_order post_tree_repair global_route detail_route eco final views check_clock_trunk \
	hold_buffers

# CLOCK TRUNK
$(ROUTE_RESULTS)/4_1_clock_trunk.inputs: $(ROUTE_RESULTS)/4_1_clock_trunk.settings $(PLACED_ODB) \
		flow/clock_trunk.tcl flow/clock_gate_clones.tcl $(ROUTE_SETUP) FORCE
	$(input_stamp)

$(ROUTE_RESULTS)/4_1_clock_trunk.odb: $(ROUTE_RESULTS)/4_1_clock_trunk.inputs
	$(call route_stage,$(ROUTE_RUN) flow/clock_trunk.tcl,4_1_clock_trunk)

clock_trunk: $(ROUTE_RESULTS)/4_1_clock_trunk.odb

# CLOCK TREE
$(ROUTE_RESULTS)/4_2_clock_tree.inputs: $(ROUTE_RESULTS)/4_2_clock_tree.settings \
		$(ROUTE_RESULTS)/4_1_clock_trunk.odb flow/clock_tree.tcl $(ROUTE_SETUP) FORCE
	$(input_stamp)

$(ROUTE_RESULTS)/4_2_clock_tree.odb: $(ROUTE_RESULTS)/4_2_clock_tree.inputs
	$(call route_stage,$(ROUTE_RUN) flow/clock_tree.tcl,4_2_clock_tree)

clock_tree: $(ROUTE_RESULTS)/4_2_clock_tree.odb

# SCAN ORDER ALONG THE TREE
$(ROUTE_RESULTS)/4_2_scan_order.inputs: $(ROUTE_RESULTS)/4_2_clock_tree.odb flow/scan_chains.py flow/scan_order.tcl \
		$(ROUTE_SETUP) FORCE
	$(input_stamp)

$(ROUTE_RESULTS)/4_2_scan_order.odb: $(ROUTE_RESULTS)/4_2_scan_order.inputs
	$(call route_stage,$(LAYOUT_PYTHON) flow/scan_chains.py --tree $(ROUTE_RESULTS)/4_2_clock_tree.def \
		$(ROUTE_RESULTS)/4_2_scan_chains.tcl,4_2_scan_chains)
	$(call route_stage,$(ROUTE_RUN) flow/scan_order.tcl,4_2_scan_order)

scan_order: $(ROUTE_RESULTS)/4_2_scan_order.odb

# POST-TREE REPAIR
$(ROUTE_RESULTS)/4_3_post_tree_repair.inputs: $(ROUTE_RESULTS)/4_3_post_tree_repair.settings \
		$(ROUTE_RESULTS)/4_2_scan_order.odb flow/post_tree_repair.tcl $(ROUTE_SETUP) FORCE
	$(input_stamp)

$(ROUTE_RESULTS)/4_3_post_tree_repair.odb: $(ROUTE_RESULTS)/4_3_post_tree_repair.inputs
	$(call route_stage,$(ROUTE_RUN) flow/post_tree_repair.tcl,4_3_post_tree_repair)

post_tree_repair: $(ROUTE_RESULTS)/4_3_post_tree_repair.odb

# GLOBAL ROUTE
$(ROUTE_RESULTS)/5_1_global_route.inputs: $(ROUTE_RESULTS)/5_1_global_route.settings \
		$(ROUTE_RESULTS)/4_3_post_tree_repair.odb flow/global_route.tcl flow/vt_limit.tcl $(ROUTE_SETUP) FORCE
	$(input_stamp)

$(ROUTE_RESULTS)/5_1_global_route.odb: $(ROUTE_RESULTS)/5_1_global_route.inputs
	$(call route_stage,$(ROUTE_RUN) flow/global_route.tcl,5_1_global_route)

global_route: $(ROUTE_RESULTS)/5_1_global_route.odb

# DETAILED ROUTE
$(ROUTE_RESULTS)/5_2_detail_route.inputs: $(ROUTE_RESULTS)/5_2_detail_route.settings \
		$(ROUTE_RESULTS)/5_1_global_route.odb flow/detail_route.tcl flow/trunk_reroute.tcl $(ROUTE_SETUP) FORCE
	$(input_stamp)

$(ROUTE_RESULTS)/5_2_detail_route.odb: $(ROUTE_RESULTS)/5_2_detail_route.inputs
	$(call route_stage,$(ROUTE_RUN) flow/detail_route.tcl,5_2_detail_route)

detail_route: $(ROUTE_RESULTS)/5_2_detail_route.odb

# ECO
# The ECO starts from the detailed route. After a sign-off run it can start
# again from a copy of the final layout, and then reads sign-off's parasitics
# of that layout; a new extraction redoes it:
#   cp build/pnr/6_final.odb build/pnr/5_3_restart.odb
#   make ECO_INPUT=build/pnr/5_3_restart.odb final
ECO_INPUT ?= $(ROUTE_RESULTS)/5_2_detail_route.odb
ifneq ($(ECO_INPUT),$(ROUTE_RESULTS)/5_2_detail_route.odb)
SIGNOFF_PARASITICS ?= $(wildcard build/signoff/$(DESIGN_TOP)/parasitics/*.spef)
endif
export SIGNOFF_PARASITICS

$(ROUTE_RESULTS)/5_3_eco.inputs: $(ROUTE_RESULTS)/5_3_eco.settings $(ECO_INPUT) $(SIGNOFF_PARASITICS) \
		$(SHIFT_SDC) flow/eco.tcl flow/trunk_reroute.tcl $(ROUTE_SETUP) FORCE
	$(input_stamp)

$(ROUTE_RESULTS)/5_3_eco.odb: $(ROUTE_RESULTS)/5_3_eco.inputs
	$(call route_stage,ECO_INPUT=$(ECO_INPUT) $(ROUTE_RUN) flow/eco.tcl,5_3_eco)

eco: $(ROUTE_RESULTS)/5_3_eco.odb

# FINAL LAYOUT
$(ROUTE_RESULTS)/6_final.inputs: $(ROUTE_RESULTS)/6_final.settings $(ROUTE_RESULTS)/5_3_eco.odb \
		flow/final.tcl $(ROUTE_SETUP) FORCE
	$(input_stamp)

$(ROUTE_RESULTS)/6_final.odb: $(ROUTE_RESULTS)/6_final.inputs
	$(call route_stage,$(ROUTE_RUN) flow/final.tcl,6_final)

# The final stage writes these beside its database. The empty recipe has make
# read their times again once the database is rebuilt.
$(ROUTE_RESULTS)/6_final.def $(ROUTE_RESULTS)/6_final.v: $(ROUTE_RESULTS)/6_final.odb ;

# GDS
# KLayout streams the DEF with the cells' layouts. Its technology file finds
# the LEFs from the DEF's folder, so it is written for that folder; streamed
# from elsewhere, the GDS loses its vias with only a warning. The macros have
# no layout and stay empty cells.
$(ROUTE_RESULTS)/6_klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(ROUTE_RESULTS)

$(ROUTE_RESULTS)/6_final.gds: $(ROUTE_RESULTS)/6_final.def $(ROUTE_RESULTS)/6_final.odb $(ROUTE_RESULTS)/6_klayout.lyt
	$(call route_stage,$(GDS_MERGE) -rd design_name=$(DESIGN_TOP) -rd in_def=$< \
		-rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$@ \
		-rd tech_file=$(ROUTE_RESULTS)/6_klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py,6_gds)

final: $(ROUTE_RESULTS)/6_final.gds

# HAND-OFF VIEWS
# Each corner's timing model is written in a session of its own, and the slow
# session also writes the abstract, the netlist and the flow's own parasitics.
# The constraints go over by mode with the grade file beside them, since the
# mode files source it from their own folder.
VIEWS_DIR = $(ROUTE_RESULTS)/views
VIEW_CORNERS = slow typical fast
VIEW_LIBS_slow = $(SLOW_PNR_LIBS)
VIEW_LIBS_typical = $(TYPICAL_PNR_LIBS)
VIEW_LIBS_fast = $(FAST_PNR_LIBS)
VIEW_SPEF = $(ROUTE_RESULTS)/6_views.spef
VIEW_RUN = VIEWS_DIR=$(VIEWS_DIR) LAYOUT_VIEW_CORNER=slow VIEW_SPEF=$(VIEW_SPEF) $(ROUTE_RUN)
VIEW_FILES = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).lib) \
	$(VIEWS_DIR)/$(DESIGN_TOP).gds $(VIEWS_DIR)/constraints/func.sdc $(VIEWS_DIR)/constraints/shift.sdc \
	$(VIEWS_DIR)/constraints/grade.sdc

$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib: $(ROUTE_RESULTS)/6_final.odb flow/views.tcl $(PNR_VIEWS_TCL) $(ROUTE_SETUP)
	$(call route_stage,VIEW_CORNER=$* VIEW_LIBS='$(VIEW_LIBS_$*)' $(VIEW_RUN) flow/views.tcl,6_views_$*)

$(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP).v $(VIEW_SPEF): $(VIEWS_DIR)/$(DESIGN_TOP)_slow.lib ;

define copy_view
	@mkdir -p $(@D)
	cp $< $@
endef

$(VIEWS_DIR)/$(DESIGN_TOP).gds: $(ROUTE_RESULTS)/6_final.gds
	$(copy_view)

$(VIEWS_DIR)/constraints/grade.sdc: $(GRADE_SDC)
	$(copy_view)

# PARASITICS BY CORNER
# Sign-off extracts each corner itself, with its own via resistance. Where its
# extraction is newer than the final DEF, it is of this layout and goes over;
# else the flow's own extraction stands for every corner, since the kit has
# one set of RC rules. Run make views again after sign-off to take its files.
SIGNOFF_PARASITICS_DIR ?= build/signoff/$(DESIGN_TOP)/parasitics
VIEW_SIGNOFF_CORNER_slow = SS
VIEW_SIGNOFF_CORNER_typical = TT
VIEW_SIGNOFF_CORNER_fast = FF

# MODE CONSTRAINTS
# The flow's constraints count the port budgets from each clock's mean arrival
# at the registers through the sign-off helper, which the chip team does not
# have. The views' constraints take that arrival as numbers instead, measured
# in each mode at each corner on the final layout with the parasitics that go
# over with the views.
VIEW_MODES = func shift
VIEW_SDC_func = $(FUNC_SDC)
VIEW_SDC_shift = $(SHIFT_SDC)
VIEW_HELPER = $(SIGNOFF_SDC_DIR)/sdc.tcl
view_signoff_spef = $(SIGNOFF_PARASITICS_DIR)/$(VIEW_SIGNOFF_CORNER_$(1)).spef

define view_arrival
$(ROUTE_RESULTS)/6_arrival_$(1)_$(2).txt: $(ROUTE_RESULTS)/6_final.odb $(VIEW_SDC_$(1)) flow/clock_arrival.tcl \
		$(ROUTE_SETUP) $(wildcard $(call view_signoff_spef,$(2)))
	@mkdir -p $(ROUTE_LOGS)
	spef=$(call view_signoff_spef,$(2)); if [ ! "$$$$spef" -nt $(ROUTE_RESULTS)/6_final.def ]; then spef=; fi; \
	VIEW_CORNER=$(2) VIEW_LIBS='$(VIEW_LIBS_$(2))' ARRIVAL_SDC=$(VIEW_SDC_$(1)) ARRIVAL_SPEF=$$$$spef ARRIVAL_FILE=$$@ \
		$(ROUTE_RUN) flow/clock_arrival.tcl > $(ROUTE_LOGS)/6_arrival_$(1)_$(2).log 2>&1 \
		|| { tail -40 $(ROUTE_LOGS)/6_arrival_$(1)_$(2).log; exit 1; }

endef

define view_constraints
$(VIEWS_DIR)/constraints/$(1).sdc: $(VIEW_SDC_$(1)) flow/view_constraints.py \
		$(foreach corner,$(VIEW_CORNERS),$(ROUTE_RESULTS)/6_arrival_$(1)_$(corner).txt)
	@mkdir -p $$(@D)
	python3 flow/view_constraints.py $(VIEW_SDC_$(1)) --helper $(VIEW_HELPER) -o $$@ \
		$(foreach corner,$(VIEW_CORNERS),--arrival $(corner)=$(ROUTE_RESULTS)/6_arrival_$(1)_$(corner).txt)

endef

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_arrival,$(mode),$(corner)))))
$(foreach mode,$(VIEW_MODES),$(eval $(call view_constraints,$(mode))))

define view_spef
	@spef=$(SIGNOFF_PARASITICS_DIR)/$(VIEW_SIGNOFF_CORNER_$(1)).spef; \
	if [ ! "$$spef" -nt $(ROUTE_RESULTS)/6_final.def ]; then spef=$(VIEW_SPEF); fi; \
	cmp -s $$spef $(VIEWS_DIR)/$(DESIGN_TOP)_$(1).spef || cp $$spef $(VIEWS_DIR)/$(DESIGN_TOP)_$(1).spef; \
	echo "views: $(DESIGN_TOP)_$(1).spef from $$spef"

endef

views: $(VIEW_FILES) $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP).v $(VIEW_SPEF)
	$(foreach corner,$(VIEW_CORNERS),$(call view_spef,$(corner)))
	python3 scripts/check_view_constraints.py $(VIEWS_DIR)/constraints --modes $(VIEW_MODES)
	@ls -l $(VIEWS_DIR) $(VIEWS_DIR)/constraints

# CLOCK TRUNK CHECK
check_clock_trunk: $(ROUTE_RESULTS)/6_final.def
	$(LAYOUT_PYTHON) scripts/check_clock_trunk.py $<

# HOLD BUFFERS BY CLASS
# Counts the hold buffers of a stage's DEF (the final one unless HOLD_DEF
# names another) by the endpoint that each serves, and fails over
# HOLD_MAX_PCT of the instances.
HOLD_DEF ?= $(ROUTE_RESULTS)/6_final.def
HOLD_MAX_PCT ?= 10

hold_buffers:
	TIMING_RUN='$(PNR_RUN)' $(LAYOUT_PYTHON) scripts/count_hold_buffers.py $(HOLD_DEF) --max-pct $(HOLD_MAX_PCT) \
		--work $(ROUTE_RESULTS)/hold

# PICTURE OF THE ROUTED LAYOUT
$(ROUTE_RESULTS)/6_final.png: $(ROUTE_RESULTS)/6_final.def flow/layout_picture.tcl
	@mkdir -p $(ROUTE_LOGS)
	PICTURE_STAGE=6_final RESULTS=$(ROUTE_RESULTS) $(LAYOUT_PICTURE) flow/layout_picture.tcl > $(ROUTE_LOGS)/6_picture.log 2>&1 \
		|| { tail -20 $(ROUTE_LOGS)/6_picture.log; exit 1; }

final_picture: $(ROUTE_RESULTS)/6_final.png
