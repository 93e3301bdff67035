# FULL REBUILD AND SIGN-OFF
# make signoff builds the lane to GDS and its views, the top on those views
# to GDS with its four ECO rounds, then runs the sign-off command at both
# levels and our own checks on the last round. The top stops after its
# detailed route when a lane pin's clk_h or clk_q lies outside the lane's
# clock-pin window, since no ECO round mends that.
# A failed build step stops the run, since every later step reads its
# results. A failed check does not, and the summary names every step that
# failed. Each sign-off run writes to build/signoff/NAME, where the top's
# levels check looks for the lane's verdict.
SIGNOFF_RUN_THREADS ?= 8
SIGNOFF_RECORD      ?=
SIGNOFF_LOGS         = $(BUILD)/signoff_logs

SIGNOFF_BUILD_STEPS = lane-place lane-cts lane-global-route lane-route lane-final lane-gds lane-views \
                      lane-clock-window top-place top-cts top-grt top-route top-final top-clock-pins \
                      top-gds top-eco-rounds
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
