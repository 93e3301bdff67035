# TOP FLOW
TOP_WORK     := $(BUILD)/metope_brc
TOP_RESULTS  := $(TOP_WORK)/results/asap7/metope_brc/base
TOP_CONFIG   := $(ROOT)/flow/metope_brc/config.mk
TOP_THREADS  ?= 4

# The platform overwrites DONT_USE_CELLS, so the list is given to make on its
# command line. DFFHQx4 is barred because it has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_FLOW = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
	WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: top-synth top-floorplan top-place top-lane-abstract top-early \
	top-utilization top-timing top-image top-clean

$(TOP_WORK)/brc_lane_ports.v: $(ROOT)/rtl/brc_lane.v
	mkdir -p $(TOP_WORK)
	yosys -q -p 'read_verilog -lib $<; write_verilog -blackboxes $@'

top-synth: $(TOP_WORK)/brc_lane_ports.v
	$(TOP_FLOW) $(TOP_RESULTS)/1_2_yosys.v

top-floorplan: top-synth
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place

# LANE ABSTRACT
# Views of the lane from the lane flow's placed database, or its clock tree
# database with LANE_STAGE=4_cts, for the top to start before the lane flow
# writes its own. One session for each corner.
LANE_WORK    := $(BUILD)/brc_lane/results/asap7/brc_lane/base
LANE_STAGE   ?= 3_place
TOP_LANE_VIEWS = $(if $(wildcard $(LANE_WORK)/brc_lane.lef),$(LANE_WORK),$(TOP_WORK)/lane_abstract)

top-lane-abstract:
	mkdir -p $(TOP_WORK)/lane_abstract
	for corner in slow typical fast; do \
	  LANE_ODB=$(LANE_WORK)/$(LANE_STAGE).odb LANE_SDC=$(LANE_WORK)/$(LANE_STAGE).sdc \
	  LANE_CORNER=$$corner OUT_DIR=$(TOP_WORK)/lane_abstract \
	  openroad -exit -no_init -threads $(TOP_THREADS) $(ROOT)/flow/scripts/top_lane_abstract.tcl \
	    2>&1 | tee $(TOP_WORK)/lane_abstract/$$corner.log; \
	done

# CHECKS
top-early: top-synth
	signoff run signoff/metope_brc.toml --early $(TOP_RESULTS)/1_2_yosys.v \
	  --out $(BUILD)/signoff_early_top

top-utilization:
	UTIL_DB=$(TOP_RESULTS)/3_place.odb UTIL_TARGET=52 \
	openroad -exit -no_init $(ROOT)/scripts/top_utilization.tcl

top-timing:
	TOP_DB=$(TOP_RESULTS)/3_place.odb TOP_SDC=$(ROOT)/constraints/metope_brc_func.sdc \
	REPORT_DIR=$(TOP_WORK)/timing LANE_LIB_SLOW=$(TOP_LANE_VIEWS)/brc_lane_slow.lib \
	openroad -exit -no_init -threads $(TOP_THREADS) $(ROOT)/flow/scripts/top_timing.tcl

# PICTURES
# make top-image TOP_STAGE=3_place TOP_IMAGE=runs/top_place_N.png
TOP_STAGE ?= 3_place
TOP_IMAGE ?= $(TOP_WORK)/$(TOP_STAGE).png

top-image:
	IMAGE_ODB=$(TOP_RESULTS)/$(TOP_STAGE).odb IMAGE_OUT=$(TOP_IMAGE) QT_QPA_PLATFORM=offscreen \
	openroad -gui -exit -no_init $(ROOT)/flow/scripts/top_layout_image.tcl

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/objects $(TOP_WORK)/reports
