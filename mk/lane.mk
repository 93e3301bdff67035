# LANE FLOW
LANE_FLOW_CONFIG    = flow/brc_lane/config.mk
LANE_FLOW_WORK      = build/brc_lane
LANE_FLOW_VARIANT  ?= base
LANE_FLOW_RESULTS   = $(LANE_FLOW_WORK)/results/asap7/brc_lane/$(LANE_FLOW_VARIANT)
LANE_FLOW_REPORTS   = $(LANE_FLOW_WORK)/reports/asap7/brc_lane/$(LANE_FLOW_VARIANT)
LANE_FLOW_THREADS  ?= 8
FLOW_HOME          ?= /opt/orfs/flow

# The platform assigns DONT_USE_CELLS itself, so only the command line can
# add to it. DFFHQx4 has no scan twin and must stay out of synthesis.
LANE_FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

LANE_FLOW_ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(LANE_FLOW_CONFIG) WORK_HOME=$(LANE_FLOW_WORK) \
                 FLOW_VARIANT=$(LANE_FLOW_VARIANT) NUM_CORES=$(LANE_FLOW_THREADS) \
                 DONT_USE_CELLS="$(LANE_FLOW_DONT_USE)"

# Flow settings that the checks read, taken from ORFS itself
lane_flow_setting = $(shell $(LANE_FLOW_ORFS) print-$(1) | sed -n 's/^$(1): //p')

LANE_FLOW_OPENROAD = openroad -no_init -threads $(LANE_FLOW_THREADS) -exit

.PHONY: lane-synth lane-floorplan lane-global-place lane-place lane-clean \
        lane-clean-synth lane-clean-floorplan lane-clean-place \
        lane-checks lane-rules lane-timing lane-early lane-ci

lane-synth:
	$(LANE_FLOW_ORFS) synth

lane-floorplan:
	$(LANE_FLOW_ORFS) floorplan

lane-global-place:
	$(LANE_FLOW_ORFS) 3_3_place_gp

lane-place:
	$(LANE_FLOW_ORFS) place

# ORFS does not track the hook scripts, so a changed hook needs a restart
# from its stage, for example lane-clean-place then lane-place. Earlier
# stages' databases stay.
lane-clean-synth lane-clean-floorplan lane-clean-place: lane-clean-%:
	$(LANE_FLOW_ORFS) clean_$*

lane-clean:
	rm -rf $(LANE_FLOW_WORK)/results/asap7/brc_lane/$(LANE_FLOW_VARIANT) \
	       $(LANE_FLOW_WORK)/logs/asap7/brc_lane/$(LANE_FLOW_VARIANT) \
	       $(LANE_FLOW_WORK)/reports/asap7/brc_lane/$(LANE_FLOW_VARIANT) \
	       $(LANE_FLOW_WORK)/objects/asap7/brc_lane/$(LANE_FLOW_VARIANT)

# CHECKS
# The checks read the global placement, as CI does, unless LANE_FLOW_ODB
# names another database.
LANE_FLOW_ODB ?= $(LANE_FLOW_RESULTS)/3_3_place_gp.odb

lane-checks lane-rules lane-timing: export LANE_LIBS = $(call lane_flow_setting,SLOW_LIB_FILES)

# Unconstrained endpoints, unmatched constraints, illegal macros and open
# supplies, with the SDC as the flow reads it
lane-checks:
	LANE_ODB=$(LANE_FLOW_ODB) LANE_SDC=constraints/brc_lane_func.sdc LANE_SCAN_EN_FREE=1 \
	    $(LANE_FLOW_OPENROAD) scripts/lane_place_checks.tcl

# The outline is sized for 58% at synthesis; global placement adds port
# buffers and early repair.
lane-rules:
	LANE_ODB=$(LANE_FLOW_ODB) LANE_UTIL_MIN=55 LANE_UTIL_MAX=61 \
	    LANE_HALO=$(call lane_flow_setting,MACRO_ROWS_HALO_X) \
	    MAX_ROUTING_LAYER=$(call lane_flow_setting,MAX_ROUTING_LAYER) \
	    LANE_LIMITS=signoff/brc_lane.limits.toml \
	    $(LANE_FLOW_OPENROAD) scripts/lane_floorplan_rules.tcl

lane-timing:
	LANE_ODB=$(LANE_FLOW_ODB) LANE_SDC=constraints/brc_lane_func.sdc LANE_PATHS=20 \
	    LANE_TIMING_REPORT=$(LANE_FLOW_REPORTS)/lane_timing.rpt \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(LANE_FLOW_OPENROAD) flow/scripts/lane_timing_report.tcl

LANE_FLOW_SIGNOFF ?= signoff/brc_lane.toml

lane-early:
	signoff run $(LANE_FLOW_SIGNOFF) --early $(LANE_FLOW_ODB) --out build/signoff_early_lane \
	    | tee build/signoff_early_lane.log
	grep -q '^SIGNOFF PARTIAL' build/signoff_early_lane.log

# CI
# A fresh flow through global placement in its own variant, then the checks
# and the early sign-off run on that database.
LANE_FLOW_MAKE = $(MAKE) --no-print-directory --file=$(firstword $(MAKEFILE_LIST)) LANE_FLOW_VARIANT=ci

lane-ci:
	@start=$$(date +%s); \
	$(LANE_FLOW_MAKE) lane-clean && \
	$(LANE_FLOW_MAKE) lane-global-place && \
	$(LANE_FLOW_MAKE) lane-checks lane-rules lane-early && \
	echo "lane-ci: passed in $$(( $$(date +%s) - start )) s"
