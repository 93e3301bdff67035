# FULL REBUILD AND SIGN-OFF
# make signoff builds the lane to GDS and its views, the top on those views
# to GDS with its three ECO rounds, then runs the sign-off command at both
# levels and our own checks on the last round.
# A failed build step stops the run, since every later step reads its
# results. A failed check does not, and the summary names every step that
# failed. Each sign-off run writes to build/signoff/NAME, where the top's
# levels check looks for the lane's verdict.
SIGNOFF_RUN_THREADS ?= 8
SIGNOFF_RECORD      ?=
SIGNOFF_LOGS         = $(BUILD)/signoff_logs

SIGNOFF_BUILD_STEPS = lane-place lane-cts lane-global-route lane-route lane-final lane-gds lane-views \
                      top-place top-cts top-grt top-route top-final top-gds top-eco-rounds
SIGNOFF_CHECK_STEPS = signoff-lane lane-scan signoff-top checks

.PHONY: signoff signoff-build signoff-lane signoff-top

signoff-build:
	mkdir -p $(SIGNOFF_LOGS)
	for step in $(SIGNOFF_BUILD_STEPS); do \
	  echo "== $$step"; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory --file=$(firstword $(MAKEFILE_LIST)) $$step \
	      > $(SIGNOFF_LOGS)/$$step.log 2>&1 \
	    || { tail -20 $(SIGNOFF_LOGS)/$$step.log; echo "signoff: build step $$step FAILED"; exit 1; }; \
	  echo "$$step: $$(( $$(date +%s) - start )) s"; \
	done

signoff-lane signoff-top: signoff-%:
	mkdir -p $(SIGNOFF_LOGS)
	name=$(if $(filter lane,$*),brc_lane,metope_brc); \
	signoff run signoff/$$name.toml $(if $(filter top,$*),-D variant=$(TOP_FINAL_VARIANT)) \
	    -j $(SIGNOFF_RUN_THREADS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/$$name \
	    | tee $(SIGNOFF_LOGS)/signoff_$$name.log; \
	grep -q '^SIGNOFF PASS' $(SIGNOFF_LOGS)/signoff_$$name.log

signoff: signoff-build
	@failed=""; \
	for step in $(SIGNOFF_CHECK_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory --file=$(firstword $(MAKEFILE_LIST)) $$step TOP_VARIANT=$(TOP_FINAL_VARIANT) \
	      || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL$$failed"; exit 1; fi; \
	echo "signoff: PASS $(SIGNOFF_CHECK_STEPS)"

# HAND-OFF VIEWS
# What chip integration takes: the lane's abstract, Liberty, GDS, netlist
# and SPEF, and the top's GDS, netlist, SPEF and constraints by mode.
HANDOFF_DIR     = $(BUILD)/handoff
HANDOFF_LANE    = $(LANE_WORK)/brc_lane.lef $(LANE_WORK)/brc_lane_slow.lib $(LANE_WORK)/brc_lane_typical.lib \
                  $(LANE_WORK)/brc_lane_fast.lib $(LANE_WORK)/6_final.gds $(LANE_WORK)/6_final.v \
                  $(LANE_WORK)/6_final.spef
HANDOFF_TOP_DIR = $(TOP_WORK)/results/asap7/metope_brc/$(TOP_FINAL_VARIANT)
HANDOFF_TOP     = $(HANDOFF_TOP_DIR)/6_final.gds $(HANDOFF_TOP_DIR)/6_final.v $(HANDOFF_TOP_DIR)/6_final.spef

.PHONY: handoff

handoff:
	@for file in $(HANDOFF_LANE) $(HANDOFF_TOP); do \
	  test -f $$file || { echo "handoff: missing $$file"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/brc_lane $(HANDOFF_DIR)/metope_brc
	for file in $(HANDOFF_LANE); do \
	  name=$$(basename $$file); cp $$file $(HANDOFF_DIR)/brc_lane/$${name/6_final/brc_lane}; \
	done
	for file in $(HANDOFF_TOP); do \
	  name=$$(basename $$file); cp $$file $(HANDOFF_DIR)/metope_brc/$${name/6_final/metope_brc}; \
	done
	cp constraints/metope_brc_func.sdc constraints/metope_brc_shift.sdc $(HANDOFF_DIR)/metope_brc/
	ls -l $(HANDOFF_DIR)/*
