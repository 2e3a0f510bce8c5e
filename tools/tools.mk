# TOOLS
SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck
OPENROAD_EXE ?= $(shell command -v $(PNR_TOOL))
TOOL_THREADS ?= 4
PNR_FLAGS ?= -no_init -no_splash -exit -threads $(TOOL_THREADS)
PNR_RUN = $(PNR_TOOL) $(PNR_FLAGS)
PNR_SETUP_TCL ?= tools/pnr_setup.tcl
export PNR_SETUP_TCL
PNR_VIEWS_TCL ?= tools/pnr_views.tcl
export PNR_VIEWS_TCL

# The router writes no picture and reads no OpenROAD database, so Python on the database and
# pictures run in OpenROAD, on DEF.
LAYOUT_PYTHON = openroad -python -no_splash -exit
LAYOUT_PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui
SIM_FLAGS ?= --seed 1
SIM_CMD = $(SIM_TOOL) sim $(SIM_FLAGS)

# DESIGN
DESIGN_TOP ?= avs3_syntax_decoder
DESIGN_JSON ?= design.json
SIGNOFF_CONFIG ?= signoff/$(DESIGN_TOP).toml
SIGNOFF_SDC_DIR ?= /opt/signoff

# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR = $(PLATFORM_DIR)/lef
VT_FLAVOURS ?= L SL
kit_libs = $(foreach vt,$(VT_FLAVOURS),$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_2*.lib.gz)) $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
SLOW_CELL_LIBS = $(filter-out %_250407.lib.gz,$(call kit_libs,SS))
TYPICAL_CELL_LIBS = $(filter-out %_250407.lib.gz,$(call kit_libs,TT))
FAST_CELL_LIBS = $(filter-out %_250407.lib.gz,$(call kit_libs,FF))
MACROS ?= fakeregfile_64x64 fakeram7_256x32
MACRO_LIBS = $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)
MACRO_LEFS = $(foreach macro,$(MACROS),$(KIT_LEF_DIR)/$(macro).lef)
TECH_LEF = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(VT_FLAVOURS),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# CELL CHOICE
# The kit's x1p cells, the xp33 cells, the delay cells (hold repair alone takes them), scan flops
# (swapped in after the floorplan), DFFHQx4 (no scan twin) and SLVT registers, latches and clock
# gates. The other cells of fractional drive (xp25, xp5, xp67) are allowed: they take 6% off the
# synthesized area, which the die goal needs. The xp33 cells stay out because with them the bin
# loop's own arc lost 26 ps after the clock tree.
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp33*_ASAP7* HB*_ASAP7* SDF* DFFHQx4* *DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
CLOCK_BUFFER_CELLS ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
SLVT_MAX_PCT ?= 35

# CONSTRAINTS
# The grade file takes its corner from GRADE_CORNER (SS, TT, FF or slow, typical, fast) in every
# session outside sign-off. A session with several corners loaded takes the slow one.
GRADE_CORNER ?= SS
export GRADE_CORNER
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
GRADE_SDC ?= constraints/grade.sdc

# SYNTHESIS
SYNTH_DIR ?= build/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_CORNER ?= SS
SYNTH_EFFORT ?= high
SYNTH_FILES ?= $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(f for f in d["files"] if not f.startswith("rtl/models/")))' 2>/dev/null)
SYNTH_INCLUDE ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or []))' 2>/dev/null)
SYNTH_ENV = DESIGN_TOP='$(DESIGN_TOP)' SYNTH_DIR='$(SYNTH_DIR)' TOOL_THREADS='$(TOOL_THREADS)' \
	SYNTH_CELL_LIBS='$(SLOW_CELL_LIBS)' SYNTH_MACRO_LIBS='$(MACRO_LIBS)' \
	SYNTH_DONT_USE='$(DONT_USE_CELLS)' SYNTH_FILES='$(SYNTH_FILES)' SYNTH_INCLUDE='$(SYNTH_INCLUDE)' \
	SYNTH_SDC='$(FUNC_SDC)' SYNTH_CORNER='$(SYNTH_CORNER)' SIGNOFF_SDC_DIR='$(SIGNOFF_SDC_DIR)' \
	SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_SLVT_MAX_PCT='$(SLVT_MAX_PCT)'
SYNTH_CMD = $(SYNTH_ENV) $(SYNTH_TOOL) tools/synth.tcl

# LAYOUT HAND-OFF
# flow/stages.mk sets these to the stage targets and the files that they write.
PLACED_STAGE ?= scan_stitch
PLACED_DEF ?= build/pnr/2_2_scan_stitch.def
FLOW_NETLIST ?= build/pnr/2_2_scan_stitch.v
FINAL_STAGE ?= final
FINAL_DEF ?= build/pnr/6_final.def
FINAL_GDS ?= build/pnr/6_final.gds

# EQUIVALENCE
EQUIV_DIR ?= build/equiv
EQUIV_WALL_S ?= 3600
EQUIV_CMD = DESIGN_TOP='$(DESIGN_TOP)' TOOL_THREADS='$(TOOL_THREADS)' EQUIV_WALL_S='$(EQUIV_WALL_S)' \
	EQUIV_DIR='$(EQUIV_DIR)' SYNTH_TOOL='$(SYNTH_TOOL)' EQUIV_TOOL='$(EQUIV_TOOL)' \
	EQUIV_CELL_LIBS='$(SLOW_CELL_LIBS)' EQUIV_MACRO_LIBS='$(MACRO_LIBS)' \
	EQUIV_FILES='$(SYNTH_FILES)' EQUIV_INCLUDE='$(SYNTH_INCLUDE)' EQUIV_STAGES='$(SYNTH_DIR)/stages' \
	bash tools/equiv.sh
