# KIT
# The libraries, LEFs, cell exclusions and thread count come with the tools'
# make file. Setup is repaired at the slow corner only. The banks have a
# typical view alone, which the grade's constraints derate.
export TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE_CELLS TOOL_THREADS GRADE_CORNER
export PNR_LIBS = $(SLOW_CELL_LIBS) $(MACRO_LIBS)
export CONTEXT_BANK = fakeregfile_64x64
export LINE_BUFFER_BANK = fakeram7_256x32
export SITE = asap7sc7p5t
export RC_SETUP = $(PLATFORM_DIR)/setRC.tcl
export TRACKS_SETUP = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# FLOORPLAN
export CORE_UTILIZATION = 56
export DIE_ASPECT = 1.4
export DIE_MARGIN = 1.08
export MACRO_HALO = 1.08
# M4 track pitch: the banks' pins sit on tracks when their y is a multiple of it
export MACRO_Y_PITCH = 0.048
export MIN_ROW_WIDTH = 14
export SOUTH_PIN_SPAN = 24
export TAP_CELL = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25
# Signals keep off M1, which holds the cell pins and rails, and off M8 and
# M9, which carry power only.
export MIN_SIGNAL_LAYER = M2
export MAX_SIGNAL_LAYER = M7
export CLOCK_PIN_LAYER = M7
export AHB_CLOCK_PIN_LAYER = M6
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5

# Name prefixes of the bin-loop group (the engine, the resident contexts, the
# working set and the sequencer state), which are then held to a region around
# the context banks. Left empty: such a group holds registers only, since the
# gates lose their names in synthesis, and on the first netlist it took the
# placed WNS from -35 ps to -98 ps.
export BIN_LOOP_CELLS ?=
export BIN_LOOP_DENSITY = 0.6

# POWER GRID
export RAIL_WIDTH = 0.018
# An M8 strap over every rail. A strap 0.2 um wide leaves 0.07 um to the next.
export M8_STRAP_ROWS = 1
export M8_STRAP_WIDTH = 0.2
# Under 1 um wide, M9 straps need 0.5 um of spacing, not 1 um.
export M9_STRAP_WIDTH = 0.98
export M9_STRAP_PITCH = 3.24
export BANK_M5_WIDTH = 0.312
export BANK_M6_WIDTH = 0.288
export BANK_STRAP_PITCH = 2.0

# SCAN
# Chains are numbered in this order: 0 to 6 on clk, 7 on hclk.
export SCAN_CHAINS = clk:7 hclk:1
# Register of the synchronizer wrappers that no chain may end on
export SYNCHRONIZER_FIRST_STAGE = first_stage

# PLACEMENT
export PLACE_DENSITY = 0.66
export PLACE_SEED = 1
