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

export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 889

# CORNERS
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_LIB_FAST)

# FLOORPLAN
# The die is sized from the lane outline and the column width by
# top_die.sh, and the column width is derived in the implementation notes.
export TOP_STRIP_WIDTH   = 1.08
export TOP_CHANNEL_ROWS  = 4
export TOP_COLUMN_WIDTH ?= 8.1
TOP_GEOMETRY := $(shell $(TOP_SCRIPTS)/top_die.sh $(LANE_LEF) $(TOP_STRIP_WIDTH) $(TOP_CHANNEL_ROWS) $(TOP_COLUMN_WIDTH))
export TOP_LANE_PITCH   = $(word 3,$(TOP_GEOMETRY))
export TOP_STACK_BOTTOM = $(word 4,$(TOP_GEOMETRY))
export DIE_AREA  = 0 0 $(word 1,$(TOP_GEOMETRY)) $(word 2,$(TOP_GEOMETRY))
export CORE_AREA = 0 0.27 $(word 1,$(TOP_GEOMETRY)) \
                   $(shell echo "$(word 2,$(TOP_GEOMETRY)) - 0.27" | bc)

export POST_FLOORPLAN_TCL  = $(TOP_ROOT)/flow/metope_brc/post_floorplan.tcl
export POST_PDN_TCL        = $(TOP_SCRIPTS)/top_clock_gen.tcl
export MACRO_PLACE_HALO    = 0 0
export MACRO_ROWS_HALO_X   = 0
export MACRO_ROWS_HALO_Y   = 0
export TAPCELL_TCL         = $(TOP_SCRIPTS)/top_tapcell.tcl
export PDN_TCL             = $(TOP_SCRIPTS)/top_pdn.tcl

# PLACEMENT
export PLACE_DENSITY          = 0.60
export POST_GLOBAL_PLACE_TCL  = $(TOP_SCRIPTS)/top_port_buffers.tcl
export PRE_RESIZE_TCL         = $(TOP_SCRIPTS)/top_scan_stitch.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
