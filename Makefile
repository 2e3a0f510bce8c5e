SHELL := /bin/bash

include tools/tools.mk
-include flow/stages.mk
-include flow/route_stages.mk
-include flow/eco_stages.mk
include scripts/checks.mk
include scripts/chip_level.mk

SIGNOFF ?= signoff
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
CI_CHECKS ?=
RTL_SOURCES = $(SYNTH_FILES) $(wildcard rtl/*.svh rtl/*.vh)

.PHONY: check-eco-frozen all synth grade grade-check bench early early-synth equiv equiv-synth ci ci-signoff ci-slvt bump-sources bump-check macro-power signoff clean
.DELETE_ON_ERROR:

all: synth

# GRADE CONSTRAINTS
# grade.sdc is committed; grade-check shows that it still matches the installed kit.
grade: $(GRADE_SDC)

$(GRADE_SDC): constraints/make_grade.py
	python3 constraints/make_grade.py -o $@

grade-check:
	mkdir -p build/grade
	python3 constraints/make_grade.py -o build/grade/grade.sdc
	diff -u $(GRADE_SDC) build/grade/grade.sdc

# SYNTHESIS
synth: $(SYNTH_NETLIST)

# Synthesis waits on a stamp of its inputs' content, like the layout stages,
# so a checkout or a copy that only touches the files redoes nothing.
$(SYNTH_DIR)/synth.inputs: $(RTL_SOURCES) $(DESIGN_JSON) $(FUNC_SDC) $(GRADE_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(input_stamp)

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.inputs
	@test -n "$(SYNTH_FILES)" || { echo "synth: $(DESIGN_JSON) names no RTL"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_CMD) 2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0

# VERIFICATION
bench:
	bash scripts/run_bench.sh

equiv: $(PLACED_STAGE)
	$(EQUIV_CMD) $(FLOW_NETLIST)

equiv-synth: $(SYNTH_NETLIST)
	$(EQUIV_CMD) $(SYNTH_NETLIST)

# SIGN-OFF
# The specification fixes each macro's power for the IR estimate, and sign-off
# adds that figure to what the macro's Liberty states. So sign-off reads copies
# of the kit's macro Liberty without their power groups.
MACRO_POWER_LIBS = $(foreach macro,$(MACROS),build/macro_power/$(macro).lib)

macro-power: $(MACRO_POWER_LIBS)

build/macro_power/%.lib: $(KIT_LIB_DIR)/%.lib scripts/strip_macro_power.py
	mkdir -p $(@D)
	python3 scripts/strip_macro_power.py $< $@

early: $(PLACED_STAGE) $(MACRO_POWER_LIBS)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

early-synth: $(SYNTH_NETLIST) $(MACRO_POWER_LIBS)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST)

# The whole sign-off, then the project's own checks on the same layout, the
# hold-buffer count and the chip-level trial of the views at the slow and the
# fast corner.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv. The
# chains are stitched again along the clock tree, so the scan check reads the
# final netlist with that chain list.
SIGNOFF_FLAGS ?=

signoff: $(SYNTH_NETLIST) $(FINAL_STAGE) views check_clock_trunk $(MACRO_POWER_LIBS)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) checks SCAN_NETLIST=$(dir $(FINAL_DEF))6_final.v SCAN_CHAIN_LIST=$(dir $(FINAL_DEF))4_2_scan_chains.tcl
	$(MAKE) hold_buffers
	$(MAKE) chip-level-timing CHIP_CORNER=slow
	$(MAKE) chip-level-timing CHIP_CORNER=fast

# FUNCTIONAL ECO CHECK
# A functional ECO keeps the released LEF pins and the power grid's special
# wiring (flow/eco_stages.mk).
check-eco-frozen:
	python3 scripts/check_eco_frozen.py --lef $(VIEWS_DIR)/$(DESIGN_TOP).lef $(ECO_RESULTS)/views/$(DESIGN_TOP).lef \
		--def $(FINAL_DEF) $(ECO_RESULTS)/7_eco.def

# CONTINUOUS INTEGRATION
ci-signoff: $(MACRO_POWER_LIBS)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS)

# IR FEED POINTS
# signoff/bump_sources.toml is committed; bump-check shows that it still matches the floorplan.
bump-sources: $(PLACED_STAGE)
	python3 scripts/make_bump_sources.py $(dir $(PLACED_DEF))1_floorplan.def signoff/bump_sources.toml

bump-check: $(PLACED_STAGE)
	python3 scripts/make_bump_sources.py $(dir $(PLACED_DEF))1_floorplan.def build/bump_sources.toml
	diff -I '^# Generated' signoff/bump_sources.toml build/bump_sources.toml

# Project checks on the placed design
CI_CHECKS += bump-check check-outline check-xreset check-scan ci-slvt

ci-slvt:
	$(MAKE) check-slvt SLVT_DESIGN=$(PLACED_DEF)

ci: grade-check ci-signoff bench early equiv $(CI_CHECKS)

clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) build/grade
