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
        lane-cts lane-global-route lane-route lane-final lane-gds \
        lane-clean-cts lane-clean-route lane-clean-finish \
        lane-checks lane-rules lane-timing lane-clocks lane-scan lane-early lane-ci

lane-synth:
	$(LANE_FLOW_ORFS) synth

lane-floorplan:
	$(LANE_FLOW_ORFS) floorplan

lane-global-place:
	$(LANE_FLOW_ORFS) 3_3_place_gp

lane-place:
	$(LANE_FLOW_ORFS) place

# From the tree on, each stage runs as an ORFS do- step on the database that
# the stage before it left. Plain targets would go back to synthesis whenever
# the constraints change, since synthesis copies them.
lane-cts:
	$(LANE_FLOW_ORFS) do-cts

lane-global-route:
	$(LANE_FLOW_ORFS) do-5_1_grt

lane-route:
	$(LANE_FLOW_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Fill, extraction and the final report
lane-final:
	$(LANE_FLOW_ORFS) do-finish

lane-gds:
	$(LANE_FLOW_ORFS) do-gds

# ORFS does not track the hook scripts, so a changed hook needs a restart
# from its stage, for example lane-clean-place then lane-place. Earlier
# stages' databases stay.
lane-clean-synth lane-clean-floorplan lane-clean-place lane-clean-cts \
lane-clean-route lane-clean-finish: lane-clean-%:
	$(LANE_FLOW_ORFS) clean_$*

lane-clean:
	rm -rf $(LANE_FLOW_WORK)/results/asap7/brc_lane/$(LANE_FLOW_VARIANT) \
	       $(LANE_FLOW_WORK)/logs/asap7/brc_lane/$(LANE_FLOW_VARIANT) \
	       $(LANE_FLOW_WORK)/reports/asap7/brc_lane/$(LANE_FLOW_VARIANT) \
	       $(LANE_FLOW_WORK)/objects/asap7/brc_lane/$(LANE_FLOW_VARIANT)

# LANE VIEWS
# The abstract and the Liberty views of the routed lane go where the top's
# flow looks for them. Each corner is written in a session of its own, from
# the functional constraints with scan_en free, so that one view serves
# both of the top's modes (see doc/integration.rst, "Timing views").
LANE_VIEW_DIR ?= $(LANE_FLOW_RESULTS)
LANE_VIEW_LIBS_slow    = $(call lane_flow_setting,SLOW_LIB_FILES)
LANE_VIEW_LIBS_fast    = $(call lane_flow_setting,FAST_LIB_FILES)
LANE_VIEW_LIBS_typical = $(call lane_flow_setting,TC_NLDM_LIB_FILES) $(call lane_flow_setting,ADDITIONAL_LIBS)

.PHONY: lane-views lane-view-slow lane-view-typical lane-view-fast

lane-views: lane-view-slow lane-view-typical lane-view-fast

lane-view-slow lane-view-typical lane-view-fast: lane-view-%:
	VIEW_BLOCK=brc_lane VIEW_CORNER=$* VIEW_LIBS="$(LANE_VIEW_LIBS_$*)" \
	    VIEW_ODB=$(LANE_FLOW_RESULTS)/6_final.odb VIEW_SPEF=$(LANE_FLOW_RESULTS)/6_final.spef \
	    VIEW_SDC=constraints/brc_lane_func.sdc VIEW_CLOCKS="clk_s clk_s clk_h clk_h clk_q clk_q" VIEW_FREE=scan_en \
	    VIEW_DIR=$(LANE_VIEW_DIR) VIEW_WORK=$(LANE_FLOW_WORK)/views LANE_CORNER=$* \
	    $(LANE_FLOW_OPENROAD) flow/scripts/block_views.tcl

# CHECKS
# The checks read the global placement, as CI does, unless LANE_FLOW_ODB
# names another database.
LANE_FLOW_ODB ?= $(LANE_FLOW_RESULTS)/3_3_place_gp.odb

lane-checks lane-rules: export LANE_LIBS = $(call lane_flow_setting,SLOW_LIB_FILES)

# Timing and clock reports take one corner: slow, typical or fast. From the
# tree on, clocks are propagated, and the final database brings its own SPEF.
LANE_CORNER ?= slow
LANE_FLOW_STAGE = $(notdir $(LANE_FLOW_ODB))
LANE_FLOW_SPEF = $(if $(filter 6_final.odb,$(LANE_FLOW_STAGE)),$(LANE_FLOW_RESULTS)/6_final.spef)
lane-timing lane-clocks: export LANE_LIBS = $(LANE_VIEW_LIBS_$(LANE_CORNER))
lane-timing lane-clocks: export LANE_CORNER := $(LANE_CORNER)
lane-timing lane-clocks: export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
lane-timing: export LANE_CLOCKS_BUILT = $(if $(filter 4_% 5_% 6_%,$(LANE_FLOW_STAGE)),1)
lane-timing lane-clocks: export LANE_SPEF = $(LANE_FLOW_SPEF)

# Unconstrained endpoints, unmatched constraints, illegal macros and open
# supplies, with the SDC as the flow reads it
lane-checks:
	LANE_ODB=$(LANE_FLOW_ODB) LANE_SDC=constraints/brc_lane_func.sdc LANE_SCAN_EN_FREE=1 \
	    $(LANE_FLOW_OPENROAD) scripts/lane_place_checks.tcl

# The utilization check's rule: the placed lane within the tolerance of its
# target, and from the tree on at or below the routability limit.
LANE_UTIL_ROUTED = $(filter 4_% 5_% 6_%,$(LANE_FLOW_STAGE))
LANE_UTIL_MIN = $(if $(LANE_UTIL_ROUTED),0,$(shell awk 'BEGIN { print $(UTIL_LANE_TARGET) - $(UTIL_TOLERANCE) }'))
LANE_UTIL_MAX = $(if $(LANE_UTIL_ROUTED),$(UTIL_LANE_LIMIT),$(shell awk 'BEGIN { print $(UTIL_LANE_TARGET) + $(UTIL_TOLERANCE) }'))

lane-rules:
	LANE_ODB=$(LANE_FLOW_ODB) LANE_UTIL_MIN=$(LANE_UTIL_MIN) LANE_UTIL_MAX=$(LANE_UTIL_MAX) \
	    LANE_HALO=$(call lane_flow_setting,MACRO_ROWS_HALO_X) \
	    MAX_ROUTING_LAYER=$(call lane_flow_setting,MAX_ROUTING_LAYER) \
	    LANE_LIMITS=signoff/brc_lane.limits.toml \
	    $(LANE_FLOW_OPENROAD) scripts/lane_floorplan_rules.tcl

lane-timing:
	LANE_ODB=$(LANE_FLOW_ODB) LANE_SDC=constraints/brc_lane_func.sdc LANE_PATHS=20 \
	    LANE_TIMING_REPORT=$(LANE_FLOW_REPORTS)/lane_timing_$(LANE_CORNER).rpt \
	    $(LANE_FLOW_OPENROAD) flow/scripts/lane_timing_report.tcl

# Insertion and skew of each clock, and the divider alignment at the
# crossings, with scan_en held low as in functional mode
lane-clocks:
	LANE_ODB=$(LANE_FLOW_ODB) LANE_SDC=constraints/brc_lane_func.sdc \
	    LANE_CLOCK_REPORT=$(LANE_FLOW_REPORTS)/lane_clocks_$(LANE_CORNER).rpt \
	    $(LANE_FLOW_OPENROAD) scripts/lane_clock_report.tcl

# Four chains shifted end to end in the final netlist, with cell models from
# the kit's Liberty
LANE_SCAN_NETLIST ?= $(LANE_FLOW_RESULTS)/6_final.v

lane-scan:
	scripts/lane_scan_sim.sh $(LANE_SCAN_NETLIST) $(LANE_FLOW_WORK)/scan_sim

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

# CLOCK PIN WINDOW
# The range of lag of clk_h and clk_q behind clk_s at the lane's pins, and
# of clk_h behind clk_q, within which every crossing of the routed lane
# keeps its slack, for each mode at the slow and fast corner. The top's
# clock pin check reads clock_window.txt.
# The four sessions run one after another, at 3 threads each.
LANE_WINDOW_DIR      = $(LANE_FLOW_REPORTS)/clock_window
LANE_WINDOW_THREADS ?= 3
LANE_WINDOW_RUNS     = $(foreach mode,func shift,$(foreach corner,slow fast,lane-clock-window-$(mode)-$(corner)))

.PHONY: lane-clock-window $(LANE_WINDOW_RUNS)

lane-clock-window:
	for run in $(LANE_WINDOW_RUNS); do \
	  $(MAKE) --no-print-directory --file=$(firstword $(MAKEFILE_LIST)) $$run || exit 1; \
	done
	cat $(foreach run,$(LANE_WINDOW_RUNS),$(LANE_WINDOW_DIR)/$(subst lane-clock-window-,,$(run)).txt) \
	    > $(LANE_FLOW_RESULTS)/clock_window.txt.part
	mv $(LANE_FLOW_RESULTS)/clock_window.txt.part $(LANE_FLOW_RESULTS)/clock_window.txt
	cat $(LANE_FLOW_RESULTS)/clock_window.txt

$(LANE_WINDOW_RUNS): lane-clock-window-%:
	mkdir -p $(LANE_WINDOW_DIR)
	rm -f $(LANE_WINDOW_DIR)/$*.txt
	mode=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); \
	LANE_ODB=$(LANE_FLOW_RESULTS)/6_final.odb LANE_SPEF=$(LANE_FLOW_RESULTS)/6_final.spef \
	    LANE_SDC=constraints/brc_lane_$$mode.sdc LANE_MODE=$$mode LANE_CORNER=$$corner \
	    LANE_LIBS="$(if $(findstring slow,$*),$(LANE_VIEW_LIBS_slow),$(LANE_VIEW_LIBS_fast))" \
	    LANE_WINDOW_FILE=$(LANE_WINDOW_DIR)/$*.txt LANE_WINDOW_REPORT=$(LANE_WINDOW_DIR)/$*.rpt \
	    timeout 1800 openroad -no_init -threads $(LANE_WINDOW_THREADS) -exit scripts/lane_clock_window.tcl \
	    > $(LANE_WINDOW_DIR)/$*.log 2>&1 || { tail -5 $(LANE_WINDOW_DIR)/$*.log; exit 1; }
	cat $(LANE_WINDOW_DIR)/$*.rpt
