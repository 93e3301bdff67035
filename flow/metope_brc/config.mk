export DESIGN_NAME     = metope_brc
export DESIGN_NICKNAME = metope_brc
export PLATFORM        = asap7

export TOP_ROOT    := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TOP_SCRIPTS  = $(TOP_ROOT)/flow/scripts

# The machine is shared, so a direct ORFS call stays at four threads too.
export NUM_CORES = 4

# HARDENED LANE
# The lane flow's abstract is used once it exists, else the one that
# top-lane-abstract writes from the lane's placed database.
LANE_RESULTS  ?= $(TOP_ROOT)/build/brc_lane/results/asap7/brc_lane/base
LANE_OWN       = $(WORK_HOME)/lane_abstract
LANE_VIEWS    ?= $(if $(wildcard $(LANE_RESULTS)/brc_lane.lef),$(LANE_RESULTS),$(LANE_OWN))
export LANE_LEF      ?= $(LANE_VIEWS)/brc_lane.lef
export LANE_LIB_SLOW ?= $(LANE_VIEWS)/brc_lane_slow.lib
export LANE_LIB_FAST ?= $(LANE_VIEWS)/brc_lane_fast.lib

export ADDITIONAL_LEFS += $(LANE_LEF)

# Synthesis reads the lane as a black box of its ports only, which mk/top.mk
# writes from the lane RTL, so a new lane abstract does not resynthesize the
# top. Later stages read the lane's views through CORNERS.
LANE_SOURCES  = $(wildcard $(TOP_ROOT)/rtl/brc_lane*.v) \
                $(TOP_ROOT)/rtl/brc_coef_ram.v $(TOP_ROOT)/rtl/brc_capture_ram.v
export LANE_PORTS = $(WORK_HOME)/brc_lane_ports.v

# SYNTHESIS
export VERILOG_FILES = $(filter-out $(LANE_SOURCES),$(sort $(wildcard $(TOP_ROOT)/rtl/*.v))) \
                       $(LANE_PORTS)
export SDC_FILE      = $(TOP_ROOT)/constraints/metope_brc_func.sdc

# The flow times scan_en, which the sign-off modes hold at 0 and 1, so
# that its 720 loads get a buffer tree.
export TOP_SCAN_EN_FREE = 1

export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 889

# CORNERS
# The flow's sessions hold the slow corner alone. With both corners in one
# session, OpenSTA gives clk_h and clk_q the slow corner's delay up to the
# clock muxes at the fast corner too, which showed some 750 false hold
# misses between clk_s and the divided clocks there and hid real ones the
# other way. Hold at the fast corner, and in shift mode, is repaired in
# sessions of their own after the tree (top_hold.tcl).
export CORNERS        = slow
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_LIB_FAST)

# FLOORPLAN
# The die is sized from the lane outline and the column width by
# top_die.sh, and the column width is derived in the implementation notes.
export TOP_STRIP_WIDTH   = 1.08
export TOP_CHANNEL_ROWS  = 4
export TOP_COLUMN_WIDTH ?= 8.91
TOP_GEOMETRY := $(shell $(TOP_SCRIPTS)/top_die.sh $(LANE_LEF) $(TOP_STRIP_WIDTH) $(TOP_CHANNEL_ROWS) $(TOP_COLUMN_WIDTH))
export TOP_LANE_PITCH   = $(word 3,$(TOP_GEOMETRY))
export TOP_STACK_BOTTOM = $(word 4,$(TOP_GEOMETRY))
export DIE_AREA  = 0 0 $(word 1,$(TOP_GEOMETRY)) $(word 2,$(TOP_GEOMETRY))
export CORE_AREA = 0 0.27 $(word 1,$(TOP_GEOMETRY)) \
                   $(shell echo "$(word 2,$(TOP_GEOMETRY)) - 0.27" | bc)

export POST_FLOORPLAN_TCL  = $(TOP_ROOT)/flow/metope_brc/post_floorplan.tcl
export POST_PDN_TCL        = $(TOP_ROOT)/flow/metope_brc/post_pdn.tcl
export MACRO_PLACE_HALO    = 0 0
export MACRO_ROWS_HALO_X   = 0
export MACRO_ROWS_HALO_Y   = 0
export TAPCELL_TCL         = $(TOP_SCRIPTS)/top_tapcell.tcl
export PDN_TCL             = $(TOP_SCRIPTS)/top_pdn.tcl

# PLACEMENT
export PLACE_DENSITY          = 0.60
export PRE_GLOBAL_PLACE_TCL   = $(TOP_ROOT)/flow/metope_brc/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL  = $(TOP_SCRIPTS)/top_port_buffers.tcl
export PRE_RESIZE_TCL         = $(TOP_SCRIPTS)/top_scan_stitch.tcl
export POST_RESIZE_TCL        = $(TOP_SCRIPTS)/top_keep_out_join.tcl

# CLOCK TREE
# Our own script builds clk_s, clk_h and clk_q (see the clock plan) and the
# tree builder only pclk. The constraints are read again after the tree,
# when the port budgets can count from the registers' clock arrival, and
# timing is repaired then.
export PRE_CTS_TCL            = $(TOP_SCRIPTS)/top_clock_tree.tcl
export POST_CTS_TCL           = $(TOP_ROOT)/flow/metope_brc/post_cts.tcl
export TOP_SDC_FILE           = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1

# The lanes' constraints take clk_h and clk_q at their pins 90 ps after
# clk_s at the slow corner. clk_h is held to that. The figure is the
# divider's own lag with its SLVT cells (see top_clock_gen.tcl) and a few ps
# to spare, so that its root chain can meet it.
export TOP_DIVIDER_DELAY_H = 90

# clk_q reaches the lane pins as early as its SLVT mux and distribution
# allow, because its lag adds to the divider alignment at the lanes'
# capture crossing. The chain pads it only up to a floor of 60 ps at SS.
# The lag at FF is about 0.56 of that at SS (48.2 and 85.5 ps in
# rebuild_13), so the floor keeps some 25 ps above the lower end of the
# lanes' clk_q window at FF (8.6 ps there), which hold inside the lanes sets.
export TOP_DIVIDER_DELAY_Q = 60

# Timing repair after a tree with a non-default rule can stop with ODB-0445.
# Left to itself the tree builder made pclk's 87 registers a tree of 23
# BUFx24, 1.62 um each, at the crowded north end of the column.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                  -buf_list BUFx8_ASAP7_75t_L

# Hold repair keeps 5 ps at every corner and mode. With 20 ps the slow
# corner alone put 80 hold buffers on the APB inputs at the north end of
# the column, which global route could not absorb there.
export HOLD_SLACK_MARGIN = 5

# GLOBAL ROUTE
# The overflow at the north end still fell at the stock 30th iteration.
# Repair after global route is our own (post_global_route.tcl): the stock
# incremental route after repair had not ended after 50 minutes.
export PRE_GLOBAL_ROUTE_TCL    = $(TOP_ROOT)/flow/metope_brc/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL   = $(TOP_ROOT)/flow/metope_brc/post_global_route.tcl
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose
export SKIP_INCREMENTAL_REPAIR = 1

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# FINISH
export PRE_FINAL_REPORT_TCL = $(TOP_ROOT)/flow/metope_brc/pre_final_report.tcl

# The lane's GDS is merged once the lane flow has written it. Its SRAMs have
# no layout in the kit, so their cells stay empty.
LANE_GDS              ?= $(LANE_RESULTS)/6_final.gds
export ADDITIONAL_GDS  = $(wildcard $(LANE_GDS))
export GDS_ALLOW_EMPTY = fakeram.*
