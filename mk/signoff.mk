# FULL REBUILD AND SIGN-OFF
# make signoff builds the lane to GDS and its views, the top on those views
# to GDS with its seven ECO rounds, then runs the sign-off command at both
# levels and our own checks on the last round. The top stops after its
# detailed route when a lane pin's clk_h or clk_q lies outside the lane's
# clock-pin window, since no ECO round mends that.
# A failed build step stops the run, since every later step reads its
# results. A failed check does not, and the summary names every step that
# failed. Each sign-off run writes to build/signoff/NAME, where the top's
# levels check looks for the lane's verdict.
# The lane's sign-off and scan shift run beside the top's build, and our own
# checks beside the top's sign-off, which starts once the lane's verdict is
# in. Each step's output is in build/signoff_logs/STEP.log.
SIGNOFF_RUN_THREADS  ?= 8
SIGNOFF_LANE_THREADS ?= 6
SIGNOFF_RECORD       ?=
SIGNOFF_LOGS          = $(BUILD)/signoff_logs

SIGNOFF_LANE_STEPS  = lane-place lane-cts lane-global-route lane-route lane-final lane-gds lane-views \
                      lane-clock-window
SIGNOFF_TOP_STEPS   = top-place top-cts top-grt top-route top-final top-clock-pins top-gds top-eco-rounds
SIGNOFF_LANE_CHECKS = signoff-lane lane-scan
SIGNOFF_TOP_CHECKS  = signoff-top checks

.PHONY: signoff signoff-lane signoff-top

# $(1): steps, $(2): file that takes the name of each failed step
signoff_checks = for step in $(1); do \
	  echo "== $$step started $$(date +%H:%M)"; \
	  $(MAKE) --no-print-directory --file=$(firstword $(MAKEFILE_LIST)) $$step TOP_VARIANT=$(TOP_FINAL_VARIANT) \
	      > $(SIGNOFF_LOGS)/$$step.log 2>&1 || echo $$step >> $(2); \
	  echo "== $$step ended $$(date +%H:%M)"; \
	done

signoff:
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	@for step in $(SIGNOFF_LANE_STEPS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory --file=$(firstword $(MAKEFILE_LIST)) $$step \
	      > $(SIGNOFF_LOGS)/$$step.log 2>&1 \
	    || { tail -20 $(SIGNOFF_LOGS)/$$step.log; echo "signoff: build step $$step FAILED"; exit 1; }; \
	  echo "$$step: $$(( $$(date +%s) - start )) s"; \
	done; \
	( $(call signoff_checks,$(SIGNOFF_LANE_CHECKS),$(SIGNOFF_LOGS)/failed) ) & \
	lane_checks=$$!; \
	for step in $(SIGNOFF_TOP_STEPS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory --file=$(firstword $(MAKEFILE_LIST)) $$step \
	      > $(SIGNOFF_LOGS)/$$step.log 2>&1 \
	    || { tail -20 $(SIGNOFF_LOGS)/$$step.log; echo "signoff: build step $$step FAILED"; wait $$lane_checks; exit 1; }; \
	  echo "$$step: $$(( $$(date +%s) - start )) s"; \
	done; \
	wait $$lane_checks; \
	( $(call signoff_checks,signoff-top,$(SIGNOFF_LOGS)/failed) ) & \
	top_checks=$$!; \
	$(call signoff_checks,checks,$(SIGNOFF_LOGS)/failed); \
	wait $$top_checks; \
	grep -h '^SIGNOFF' $(SIGNOFF_LOGS)/signoff-lane.log $(SIGNOFF_LOGS)/signoff-top.log; \
	if [ -s $(SIGNOFF_LOGS)/failed ]; then echo "signoff: FAIL $$(sort $(SIGNOFF_LOGS)/failed | tr '\n' ' ')"; exit 1; fi; \
	echo "signoff: PASS $(SIGNOFF_LANE_CHECKS) $(SIGNOFF_TOP_CHECKS)"

signoff-lane signoff-top: signoff-%:
	mkdir -p $(SIGNOFF_LOGS)
	name=$(if $(filter lane,$*),brc_lane,metope_brc); \
	signoff run signoff/$$name.toml $(if $(filter top,$*),-D variant=$(TOP_FINAL_VARIANT)) \
	    -j $(if $(filter lane,$*),$(SIGNOFF_LANE_THREADS),$(SIGNOFF_RUN_THREADS)) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/$$name \
	    | tee $(SIGNOFF_LOGS)/signoff_$$name.log; \
	grep -q '^SIGNOFF PASS' $(SIGNOFF_LOGS)/signoff_$$name.log

