# TOP FLOW
TOP_WORK     := $(BUILD)/metope_brc
TOP_VARIANT  ?= base
TOP_RESULTS  := $(TOP_WORK)/results/asap7/metope_brc/$(TOP_VARIANT)
TOP_CONFIG   := $(ROOT)/flow/metope_brc/config.mk
TOP_THREADS  ?= 4

# Hold margin of the repair sessions outside the flow (see top-cts), and the
# ECO rounds' margins (see flow/scripts/top_eco.tcl). The rounds repair hold
# with 10 ps, since at 5 ps four scan inputs of lane 0 came out 0.6 ps short
# at sign-off once the slow round had moved the port registers' leaves
# (top_eco_6). Setup takes 10 ps, derived in the implementation notes
# ("ECO rounds").
TOP_HOLD_MARGIN ?= 5
TOP_ECO_HOLD_MARGIN ?= 10
TOP_SETUP_MARGIN ?= 10

# The platform overwrites DONT_USE_CELLS, so the list is given to make on its
# command line. DFFHQx4 is barred because it has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_FLOW = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
	WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_VARIANT) NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-eco top-eco-rounds \
	top-gds top-lane-abstract top-early top-utilization top-timing top-clocks \
	top-image top-clean

$(TOP_WORK)/brc_lane_ports.v: $(ROOT)/rtl/brc_lane.v
	mkdir -p $(TOP_WORK)
	yosys -q -p 'read_verilog -lib $<; write_verilog -blackboxes $@'

top-synth: $(TOP_WORK)/brc_lane_ports.v
	$(TOP_FLOW) $(TOP_RESULTS)/1_2_yosys.v

top-floorplan: top-synth
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place

# From the tree on, each stage runs as an ORFS do- step on the database of
# the stage before it, so that a changed hook or constraint restarts only
# the stage that reads it.
# The tree stage repairs the slow corner in functional mode. Sessions of one
# corner and mode each then repair hold where the flow cannot see it: the
# fast corner, and shift mode at both corners.
TOP_HOLD = $(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/scripts/top_hold.tcl

top-cts:
	$(TOP_FLOW) do-4_1_cts
	TOP_HOLD_INPUT=4_1_cts.odb TOP_HOLD_OUTPUT=4_cts.odb TOP_HOLD_CORNER=fast \
	  TOP_HOLD_SDC=$(ROOT)/constraints/metope_brc_func.sdc TOP_HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	  $(TOP_HOLD) RUN_LOG_NAME_STEM=4_2_hold_fast_func
	for corner in fast slow; do \
	  TOP_HOLD_INPUT=4_cts.odb TOP_HOLD_OUTPUT=4_cts.odb TOP_HOLD_CORNER=$$corner \
	  TOP_HOLD_SDC=$(ROOT)/constraints/metope_brc_shift.sdc TOP_HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	  $(TOP_HOLD) RUN_LOG_NAME_STEM=4_3_hold_$${corner}_shift || exit 1; \
	done

top-grt:
	$(TOP_FLOW) do-5_1_grt

top-route:
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-final:
	$(TOP_FLOW) do-finish

# ECO
# One round on the routed database of TOP_ECO_FROM, written as the variant
# TOP_VARIANT, whose final report and GDS then follow as in the flow, for
# example make top-eco TOP_ECO_FROM=base TOP_VARIANT=eco1 TOP_ECO_CORNER=slow.
# A slow round repairs slew, capacitance, setup and the clk_s port
# registers, a fast round hold, each in the mode TOP_ECO_MODE.
TOP_ECO_FROM   ?= base
TOP_ECO_CORNER ?= slow
TOP_ECO_MODE   ?= func
TOP_ECO_SOURCE  = $(TOP_WORK)/results/asap7/metope_brc/$(TOP_ECO_FROM)
TOP_OBJECTS     = $(TOP_WORK)/objects/asap7/metope_brc

top-eco:
	@test "$(TOP_VARIANT)" != "$(TOP_ECO_FROM)" || { echo "top-eco: TOP_VARIANT must differ from TOP_ECO_FROM"; exit 1; }
	@test -f $(TOP_ECO_SOURCE)/6_final.odb || { echo "top-eco: no routed database in $(TOP_ECO_SOURCE)"; exit 1; }
	mkdir -p $(TOP_RESULTS) $(TOP_OBJECTS)/$(TOP_VARIANT)
	cp -a $(TOP_OBJECTS)/$(TOP_ECO_FROM)/. $(TOP_OBJECTS)/$(TOP_VARIANT)/
	cp $(TOP_ECO_SOURCE)/1_2_yosys.v $(TOP_ECO_SOURCE)/1_2_yosys.sdc $(TOP_RESULTS)/
	cp $(TOP_ECO_SOURCE)/5_route.sdc $(TOP_RESULTS)/5_route.sdc
	cp $(TOP_ECO_SOURCE)/5_route.sdc $(TOP_RESULTS)/6_1_fill.sdc
	TOP_ECO_INPUT=$(TOP_ECO_SOURCE)/6_final.odb TOP_ECO_SPEF=$(TOP_ECO_SOURCE)/6_final.spef \
	  TOP_ECO_CORNER=$(TOP_ECO_CORNER) TOP_ECO_SDC=$(ROOT)/constraints/metope_brc_$(TOP_ECO_MODE).sdc \
	  TOP_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) TOP_SETUP_MARGIN=$(TOP_SETUP_MARGIN) \
	  $(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=6_0_eco_$(TOP_ECO_CORNER)_$(TOP_ECO_MODE)
	$(TOP_FLOW) do-6_final.sdc do-6_report do-gds

# The rounds that make signoff runs after the flow: five at the slow
# corner, since each round's repeaters leave some nets over their limit
# once they are routed (two rounds left four pins in top_eco_5, and with
# the 300 ps target three left seven, up to 599 ps, in rebuild_7), then
# hold at the fast corner in each mode. The flow repairs shift-mode hold
# before routing only, and the routed top of rebuild_3 missed it by up to
# 34 ps on 60 band and scan inputs of the lanes. eco7 is the top that is
# signed off and handed over.
TOP_ECO_PREFIX   ?= eco
TOP_ECO_BASE     ?= base
TOP_FINAL_VARIANT = $(TOP_ECO_PREFIX)7
TOP_ECO_MAKE = $(MAKE) --no-print-directory --file=$(firstword $(MAKEFILE_LIST)) top-eco

top-eco-rounds:
	$(TOP_ECO_MAKE) TOP_ECO_FROM=$(TOP_ECO_BASE) TOP_VARIANT=$(TOP_ECO_PREFIX)1 TOP_ECO_CORNER=slow
	for round in 2 3 4 5; do \
	  $(TOP_ECO_MAKE) TOP_ECO_FROM=$(TOP_ECO_PREFIX)$$((round - 1)) TOP_VARIANT=$(TOP_ECO_PREFIX)$$round \
	      TOP_ECO_CORNER=slow || exit 1; \
	done
	$(TOP_ECO_MAKE) TOP_ECO_FROM=$(TOP_ECO_PREFIX)5 TOP_VARIANT=$(TOP_ECO_PREFIX)6 TOP_ECO_CORNER=fast
	$(TOP_ECO_MAKE) TOP_ECO_FROM=$(TOP_ECO_PREFIX)6 TOP_VARIANT=$(TOP_ECO_PREFIX)7 TOP_ECO_CORNER=fast \
	    TOP_ECO_MODE=shift

# The top's GDS takes the lane's as it stands in the lane flow's results.
top-gds:
	@test -f $(LANE_WORK)/6_final.gds || \
	  { echo "top-gds: no lane GDS at $(LANE_WORK)/6_final.gds, which the lane flow writes"; exit 1; }
	$(TOP_FLOW) do-gds

# LANE ABSTRACT
# Views of the lane from the lane flow's placed database, its clock tree
# database with LANE_STAGE=4_cts or its routed one with LANE_STAGE=6_final
# and its SPEF, for the top to go on before the lane flow writes its own.
# One session for each corner.
LANE_WORK    := $(BUILD)/brc_lane/results/asap7/brc_lane/base
LANE_STAGE   ?= 3_place
TOP_LANE_VIEWS = $(if $(wildcard $(LANE_WORK)/brc_lane.lef),$(LANE_WORK),$(TOP_WORK)/lane_abstract)

top-lane-abstract:
	mkdir -p $(TOP_WORK)/lane_abstract
	for corner in slow typical fast; do \
	  LANE_ODB=$(LANE_WORK)/$(LANE_STAGE).odb LANE_SDC=$(LANE_WORK)/$(LANE_STAGE).sdc \
	  LANE_SPEF=$(if $(filter 6_final,$(LANE_STAGE)),$(LANE_WORK)/6_final.spef) \
	  LANE_CORNER=$$corner OUT_DIR=$(TOP_WORK)/lane_abstract \
	  openroad -exit -no_init -threads $(TOP_THREADS) $(ROOT)/flow/scripts/top_lane_abstract.tcl \
	    2>&1 | tee $(TOP_WORK)/lane_abstract/$$corner.log; \
	done

# CHECKS
top-early: top-synth
	signoff run signoff/metope_brc.toml --early $(TOP_RESULTS)/1_2_yosys.v \
	  --out $(BUILD)/signoff_early_top

top-utilization:
	UTIL_DB=$(TOP_RESULTS)/$(TOP_STAGE).odb UTIL_TARGET=52 \
	openroad -exit -no_init $(ROOT)/scripts/top_utilization.tcl

# Timing and clock reports of one stage at one corner, for example
# make top-timing TOP_STAGE=4_cts TOP_CORNER=fast. Parasitics come from
# placement up to the tree and from the SPEF at the end. Guides read back
# after global route gave some routed clock nets no wire at all, so global
# route is judged by its own stage's reports.
TOP_CORNER ?= slow
TOP_MODE   ?= func
TOP_CHECK_DIR = $(TOP_WORK)/checks/$(TOP_STAGE)_$(TOP_MODE)_$(TOP_CORNER)
TOP_CHECK_ENV = TOP_DB=$(TOP_RESULTS)/$(TOP_STAGE).odb \
	TOP_SDC=$(ROOT)/constraints/metope_brc_$(TOP_MODE).sdc \
	TOP_CORNER=$(TOP_CORNER) TOP_LANE_VIEWS=$(TOP_LANE_VIEWS) \
	TOP_SPEF=$(if $(filter 6_final,$(TOP_STAGE)),$(TOP_RESULTS)/6_final.spef)

top-timing:
	$(TOP_CHECK_ENV) REPORT_DIR=$(TOP_CHECK_DIR) \
	openroad -exit -no_init -threads $(TOP_THREADS) $(ROOT)/flow/scripts/top_timing.tcl

# Insertion delay, skew and the divider alignment at the crossings
top-clocks:
	mkdir -p $(TOP_CHECK_DIR)
	$(TOP_CHECK_ENV) TOP_CLOCK_REPORT=$(TOP_CHECK_DIR)/clocks.txt \
	openroad -exit -no_init -threads $(TOP_THREADS) $(ROOT)/scripts/top_clock_report.tcl

# PICTURES
# make top-image TOP_STAGE=3_place TOP_IMAGE=runs/top_place_N.png
TOP_STAGE ?= 3_place
TOP_IMAGE ?= $(TOP_WORK)/$(TOP_STAGE).png

top-image:
	IMAGE_ODB=$(TOP_RESULTS)/$(TOP_STAGE).odb IMAGE_OUT=$(TOP_IMAGE) QT_QPA_PLATFORM=offscreen \
	openroad -gui -exit -no_init $(ROOT)/flow/scripts/top_layout_image.tcl

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/objects $(TOP_WORK)/reports
