# CHIP-LEVEL TRIAL
# A new session reads only the hand-off views and the kit, puts the block in a
# top of one instance and times its ports at one corner, the slow one unless
# CHIP_CORNER names another, beside sign-off's figures of the same layout. It
# builds none of its inputs: run make views after sign-off first.
CHIP_VIEWS ?= $(if $(VIEWS_DIR),$(VIEWS_DIR),build/pnr/views)
CHIP_SIGNOFF ?= build/signoff/$(DESIGN_TOP)
CHIP_CORNER ?= slow
CHIP_TIMING_RUN ?= openroad -no_init -no_splash -exit -threads $(TOOL_THREADS)
CHIP_LIBS_slow = $(SLOW_CELL_LIBS)
CHIP_LIBS_typical = $(TYPICAL_CELL_LIBS)
CHIP_LIBS_fast = $(FAST_CELL_LIBS)
CHIP_SIGNOFF_CORNER_slow = SS
CHIP_SIGNOFF_CORNER_typical = TT
CHIP_SIGNOFF_CORNER_fast = FF

.PHONY: chip-level-timing

chip-level-timing:
	python3 scripts/check_view_constraints.py $(CHIP_VIEWS)/constraints
	DESIGN_TOP='$(DESIGN_TOP)' TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' \
		CHIP_LIBS='$(CHIP_LIBS_$(CHIP_CORNER)) $(MACRO_LIBS)' CHIP_TIMING_RUN='$(CHIP_TIMING_RUN)' \
		python3 scripts/chip_level_timing.py $(CHIP_VIEWS) $(if $(CHIP_SIGNOFF),--signoff $(CHIP_SIGNOFF)) \
		--corner $(CHIP_CORNER) --signoff-corner $(CHIP_SIGNOFF_CORNER_$(CHIP_CORNER)) --work $(CHECKS_DIR)/chip_level
