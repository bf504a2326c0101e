export DESIGN_NAME = mud_top
export DESIGN_NICKNAME = mud_top
export PLATFORM = ihp-sg13g2

include $(dir $(lastword $(MAKEFILE_LIST)))../tools/flow.mk
export OPENROAD_EXE = $(LAYOUT_TOOL)
export NUM_CORES = $(THREADS)

# Netlist and constraints
MUD_BUILD ?= $(PROJECT_ROOT)/build/mud_top
export SYNTH_NETLIST_FILES = $(MUD_BUILD)/synth/mud_top.v
# The flow's SDC leaves scan_en free. Hooks after the floorplan find it under a name of their own,
# since the flow drops SDC_FILE after synthesis.
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
export MUD_FLOW_SDC := $(SDC_FILE)
export MUD_FUNC_SDC ?= $(PROJECT_ROOT)/constraints/func.sdc

# SRAMs
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(foreach sram,$(IHP_SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(IHP_SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(IHP_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(IHP_SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(IHP_SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# Outline: 3:2, with cells and macros at 53% of the core. CELL_AREA is the cell area after the tree,
# repair and ECO of the release 1.1 RTL, measured without fill on the ECO's layout of the trial
# run of commit d4332c9 (run 047), and fixed (run 048).
MACRO_AREA = 838053
CELL_AREA ?= 1564185
UTILIZATION = 0.53
CORE_HEIGHT := $(shell awk 'BEGIN { printf "%.2f", int(sqrt(($(MACRO_AREA) + $(CELL_AREA)) / $(UTILIZATION) / 1.5) / 3.78 + 0.5) * 3.78 }')
CORE_WIDTH := $(shell awk 'BEGIN { printf "%.2f", int(1.5 * $(CORE_HEIGHT) / 0.48 + 0.5) * 0.48 }')
# A margin of a row and five sites keeps the rails and Metal5 stripes off the outline, where they would become pins.
MARGIN_X = 2.40
MARGIN_Y = 3.78
export CORE_AREA = $(MARGIN_X) $(MARGIN_Y) $(shell awk 'BEGIN { print $(CORE_WIDTH) + $(MARGIN_X), $(CORE_HEIGHT) + $(MARGIN_Y) }')
export DIE_AREA = 0 0 $(shell awk 'BEGIN { print $(CORE_WIDTH) + 2 * $(MARGIN_X), $(CORE_HEIGHT) + 2 * $(MARGIN_Y) }')
# Placed utilization, for check-floorplan: the tree, repair and ECO are still to come and add
# PLACED_CELL_GROWTH to the cell area (CELL_AREA over the placed cells on this outline, run 048).
# The band lies within PLACED_UTILIZATION_TOLERANCE of what these figures give, so that an outline
# drawn 2% too large or too small fails (doc/floorplan.rst).
export PLACED_CELL_GROWTH = 1.042
export PLACED_UTILIZATION_TOLERANCE = 0.01

# Floorplan
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/tracks.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/pins.tcl
export FRONT_BAND = 200
export MACRO_GAP = 40
export PAIR_GAP = 3.78
export WEST_CHANNEL = 120
export MACRO_HALO = 20
export MACRO_PLACE_HALO = 20 20

# Grid (doc/floorplan.rst derives the sizes). The Metal5 stripes run mid-row, ten rows apart:
# over a rail they block the rail's via stack to TopMetal1.
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export PDN_M5_WIDTH = 2.0
export PDN_M5_PITCH = 37.8
export PDN_M5_OFFSET = 1.89
export PDN_TM1_WIDTH = 5.0
export PDN_TM1_PITCH = 100.0
export PDN_TM1_OFFSET = 25.0

# Scan
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan.tcl
export SCAN_CHAINS_CLK = 8
export SCAN_CHAINS_RING_CLK = 1
export SCAN_STRIP = 40

# Wire values by corner, as sign-off extracts them, for every estimate
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/rc_corners.tcl

# Placement, timing-driven: the worst paths run from the lanes into the engine's result path.
# Timing-driven placement first removes every buffer, so the scan_en tree's buffers are marked
# do-not-touch around it. After it the input buffers go back to their pins.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_tree_hold.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/after_global_place.tcl
export GPL_ROUTABILITY_DRIVEN = 0
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/place_timing.tcl

# Routing: signals on Metal2 to Metal5
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Later stages keep their settings apart, so that each stamp follows its own
include $(PROJECT_ROOT)/flow/cts.mk
include $(PROJECT_ROOT)/flow/global_route.mk
include $(PROJECT_ROOT)/flow/detail_route.mk
