export DESIGN_NAME     = brc_lane
export DESIGN_NICKNAME = brc_lane
export PLATFORM        = asap7

export LANE_ROOT   := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export LANE_HOOKS   = $(LANE_ROOT)/flow/brc_lane
export FLOW_SCRIPTS = $(LANE_ROOT)/flow/scripts

# SRAM VIEWS
# Both macros have a typical Liberty view only, so it stands in at both corners.
SRAM_NAMES = fakeram7_64x256 fakeram_256x64
SRAM_LIBS  = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# SYNTHESIS
LANE_RTL ?= $(LANE_ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(LANE_RTL)/brc_lane*.v)) \
                       $(LANE_RTL)/brc_coef_ram.v \
                       $(LANE_RTL)/brc_capture_ram.v \
                       $(LANE_RTL)/brc_clock_gate.v
export SDC_FILE = $(LANE_ROOT)/constraints/brc_lane_func.sdc

# The flow times the scan enable tree, so scan_en stays free here and is held
# low only in the sign-off modes.
export LANE_SCAN_EN_FREE = 1

export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 889

# Synthesis is flat, so that the constant bits of the partial product rows
# fold into the carry-save trees. With every module kept, they stay behind
# the module ports and the lane grows by half (lane_synth_2).
export SYNTH_HIERARCHICAL     = 0

# CORNERS
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# FLOORPLAN
# The outline is derived in the implementation notes, section Lane outline.
export LANE_WIDTH  ?= 139.428
export LANE_HEIGHT ?= 62.910
export DIE_AREA  = 0 0 $(LANE_WIDTH) $(LANE_HEIGHT)

# Rows stop one row short of the north and south edges and four sites short
# of the pin edges, so that the outer supply rails and their vias stay inside
# the outline.
CORE_LEFT   = 0.216
CORE_BOTTOM = 0.27
export CORE_AREA = $(CORE_LEFT) $(CORE_BOTTOM) \
                   $(shell awk 'BEGIN { printf "%.3f", $(LANE_WIDTH) - $(CORE_LEFT) }') \
                   $(shell awk 'BEGIN { printf "%.3f", $(LANE_HEIGHT) - $(CORE_BOTTOM) }')

export FOOTPRINT_TCL       = $(LANE_HOOKS)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/lane_scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LANE_HOOKS)/macros.tcl
export TAPCELL_TCL         = $(LANE_HOOKS)/taps.tcl
export PDN_TCL             = $(LANE_HOOKS)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_SCRIPTS)/pdn_m3_pads.tcl

# The capture SRAM's west edge. About a quarter of the width lies west of the
# SRAMs, where the input register and the branches go.
export LANE_SRAM_X      ?= 34.992
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# The macro placer still runs after our own placement and only checks it, with
# the same halo.
export MACRO_PLACE_HALO  = 2 2

# PLACEMENT
# The cells fill 64% of the rows outside the hold buffer strips, so the placer
# spreads them evenly.
export PLACE_DENSITY = 0.64

export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/supply_connect.tcl
export POST_RESIZE_TCL       = $(FLOW_SCRIPTS)/supply_connect.tcl
export POST_DETAIL_PLACE_TCL = $(LANE_HOOKS)/detail_place.tcl

# SLVT is held under 32% of the cells with room for later repair. Only cells
# with this much setup slack go back to LVT.
export VT_SLVT_TARGET_PCT   = 30
export VT_RECOVER_MARGIN_PS = 150

# CLOCK TREE
# The lane's constraints are read again after the tree, when the port budgets
# can count from the registers' clock arrival, and timing is repaired then.
export PRE_CTS_TCL            = $(LANE_HOOKS)/pre_cts.tcl
export POST_CTS_TCL           = $(LANE_HOOKS)/post_cts.tcl
export LANE_SDC_FILE          = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1

# The tree takes no non-default rule, because timing repair after a tree
# with one can stop with ODB-0445.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none

# Hold inside the lane reads a few ps worse in the flat timing of the whole
# design than alone.
export HOLD_SLACK_MARGIN = 10

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(LANE_HOOKS)/pre_global_route.tcl

# The first routed lane had five pins up to 9% over their 320 ps slew limit
# at the slow corner, all on long nets with a single load, so repair after
# global route kept 15% in hand. rebuild_9's lane still had six pins at
# 324.7 ps on one 70 um net of a BUFx2, so it keeps 20%.
export SLEW_MARGIN = 20

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H       = M4
export IO_PLACER_V       = M5

# RUN TIME
# The machine is shared, so the lane flow takes 8 threads at most.
export NUM_CORES ?= 8

# The lane's own timing report replaces the stock metrics, which cost about
# half a minute a stage.
export SKIP_REPORT_METRICS = 1
