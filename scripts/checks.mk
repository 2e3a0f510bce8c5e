# PROJECT CHECKS
# What sign-off does not check: the scan chains, the state after reset and the
# targets that it does not measure. Each check prints one verdict line, and a
# file or tool that it cannot read fails it. None builds its inputs: each
# judges the stage named below, which the flow must have written.
CHECKS_DIR ?= build/checks
FOUR_STATE_SIM ?= bash tools/four_state_sim.sh
TIMING_RUN ?= $(PNR_RUN)

SCAN_NETLIST ?= $(FLOW_NETLIST)
SCAN_CHAIN_LIST ?= $(dir $(FLOW_NETLIST))2_2_scan_chains.tcl
SLVT_DESIGN ?= $(FINAL_DEF)
OUTLINE_DEF ?= $(dir $(PLACED_DEF))1_floorplan.def
SKEW_LAYOUT ?= $(FINAL_DEF)
SKEW_SPEF ?=
SKEW_SDC ?= $(FUNC_SDC)

PROJECT_CHECKS = check-scan check-xreset check-slvt check-outline check-skew

.PHONY: checks $(PROJECT_CHECKS)

checks: $(PROJECT_CHECKS)

# SCAN SHIFT
check-scan:
	PLATFORM_DIR='$(PLATFORM_DIR)' FOUR_STATE_SIM='$(FOUR_STATE_SIM)' SIM_TOOL='$(SIM_TOOL)' \
		python3 scripts/scan_shift_sim.py $(SCAN_NETLIST) --chains $(SCAN_CHAIN_LIST) --work $(CHECKS_DIR)/scan

# STATE AFTER RESET
check-xreset:
	PLATFORM_DIR='$(PLATFORM_DIR)' FOUR_STATE_SIM='$(FOUR_STATE_SIM)' SIM_TOOL='$(SIM_TOOL)' \
		XRESET_WORK='$(CHECKS_DIR)/xreset' bash scripts/xcheck_reset.sh $(DESIGN_JSON)

# VT MIX
check-slvt:
	python3 scripts/check_slvt.py $(SLVT_DESIGN) --limit-pct $(SLVT_MAX_PCT)

# OUTLINE
check-outline:
	python3 scripts/check_outline.py $(OUTLINE_DEF) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# CLOCK SKEW AND INSERTION DELAY
# Figures only: sign-off judges the port registers against their window.
check-skew:
	TIMING_RUN='$(TIMING_RUN)' PLATFORM_DIR='$(PLATFORM_DIR)' \
		TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' \
		SKEW_SLOW_LIBS='$(SLOW_CELL_LIBS) $(MACRO_LIBS)' SKEW_FAST_LIBS='$(FAST_CELL_LIBS) $(MACRO_LIBS)' \
		python3 scripts/check_clock_skew.py $(SKEW_LAYOUT) $(if $(SKEW_SPEF),--spef $(SKEW_SPEF)) \
		--sdc $(SKEW_SDC) --work $(CHECKS_DIR)/skew
