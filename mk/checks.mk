# OWN CHECKS OF THE WHOLE DESIGN
# They read the routed results of both levels unless a stage is named, for
# example CHECK_LANE_STAGE=4_cts CHECK_TOP_STAGE=3_place before routing. A
# stage other than 6_final gets its netlist and placement-estimated SPEF
# written from the database, and every report then says that its parasitics
# are estimated. CHECK_PARASITICS=none runs without any SPEF, and says so.
CHECK_DIR          := $(BUILD)/checks
CHECK_INPUTS       := $(CHECK_DIR)/inputs
CHECK_LANE_RESULTS ?= $(BUILD)/brc_lane/results/asap7/brc_lane/base
CHECK_TOP_RESULTS  ?= $(BUILD)/metope_brc/results/asap7/metope_brc/$(TOP_VARIANT)
CHECK_LANE_STAGE   ?= 6_final
CHECK_TOP_STAGE    ?= 6_final
CHECK_THREADS      ?= 3
CHECK_CORNERS      ?= slow fast
CHECK_MODES        ?= func shift

check_netlist = $(if $(filter 6_final,$(2)),$(1)/6_final.v,$(CHECK_INPUTS)/$(3)_$(2).v)
check_spef    = $(if $(filter 6_final,$(2)),$(1)/6_final.spef,$(CHECK_INPUTS)/$(3)_$(2).spef)

CHECK_LANE_NETLIST ?= $(call check_netlist,$(CHECK_LANE_RESULTS),$(CHECK_LANE_STAGE),brc_lane)
CHECK_TOP_NETLIST  ?= $(call check_netlist,$(CHECK_TOP_RESULTS),$(CHECK_TOP_STAGE),metope_brc)
CHECK_LANE_SPEF    ?= $(call check_spef,$(CHECK_LANE_RESULTS),$(CHECK_LANE_STAGE),brc_lane)
CHECK_TOP_SPEF     ?= $(call check_spef,$(CHECK_TOP_RESULTS),$(CHECK_TOP_STAGE),metope_brc)
CHECK_PARASITICS   ?= $(if $(filter-out 6_final,$(CHECK_LANE_STAGE) $(CHECK_TOP_STAGE)),estimated,extracted)
CHECK_FLAT_SPEF     = $(if $(filter none,$(CHECK_PARASITICS)),,$(CHECK_INPUTS)/flat_$(CHECK_LANE_STAGE)_$(CHECK_TOP_STAGE).spef)

# Limits, which a failure test may tighten
CHECK_SKEW_LIMIT        ?= 100
CHECK_INSERTION_CLK_S   ?= 595
CHECK_INSERTION_DIVIDED ?= 714
CHECK_ALIGNMENT_LIMIT   ?= 100
CHECK_SLVT_LIMIT        ?= 32

.PHONY: checks check-inputs check-flat-timing check-divider check-clock-tree check-vt check-four-state \
        check-four-state-rtl check-four-state-netlist check-scan check-latency check-utilization

# INPUTS
$(CHECK_INPUTS)/brc_lane_%.v $(CHECK_INPUTS)/brc_lane_%.spef &: $(CHECK_LANE_RESULTS)/%.odb
	mkdir -p $(CHECK_INPUTS)
	CHECK_ODB=$< CHECK_NETLIST=$(CHECK_INPUTS)/brc_lane_$*.v CHECK_SPEF=$(CHECK_INPUTS)/brc_lane_$*.spef \
	    openroad -no_init -threads $(CHECK_THREADS) -exit $(ROOT)/scripts/check_estimate_inputs.tcl \
	    > $(CHECK_INPUTS)/brc_lane_$*.log 2>&1 || { tail -5 $(CHECK_INPUTS)/brc_lane_$*.log; exit 1; }
	grep '^estimate_inputs' $(CHECK_INPUTS)/brc_lane_$*.log

$(CHECK_INPUTS)/metope_brc_%.v $(CHECK_INPUTS)/metope_brc_%.spef &: $(CHECK_TOP_RESULTS)/%.odb
	mkdir -p $(CHECK_INPUTS)
	CHECK_ODB=$< CHECK_NETLIST=$(CHECK_INPUTS)/metope_brc_$*.v CHECK_SPEF=$(CHECK_INPUTS)/metope_brc_$*.spef \
	    openroad -no_init -threads $(CHECK_THREADS) -exit $(ROOT)/scripts/check_estimate_inputs.tcl \
	    > $(CHECK_INPUTS)/metope_brc_$*.log 2>&1 || { tail -5 $(CHECK_INPUTS)/metope_brc_$*.log; exit 1; }
	grep '^estimate_inputs' $(CHECK_INPUTS)/metope_brc_$*.log

# One SPEF of the whole design, since read_spef -path loses the wire on one
# side of every lane pin.
$(CHECK_INPUTS)/flat_$(CHECK_LANE_STAGE)_$(CHECK_TOP_STAGE).spef: $(CHECK_LANE_SPEF) $(CHECK_TOP_SPEF)
	mkdir -p $(CHECK_INPUTS)
	python3 $(ROOT)/scripts/check_spef_stitch.py --top $(CHECK_TOP_SPEF) --lane $(CHECK_LANE_SPEF) --out $@

check-inputs: $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_FLAT_SPEF)
	ls -l $^

# Port delays as sign-off reads them from the top with the lanes' views,
# for each mode and corner (see scripts/check_flat_design.tcl)
CHECK_PORT_DELAYS = $(CHECK_INPUTS)/port_delays_$(CHECK_TOP_STAGE)_$(1)_$(2).sdc

$(CHECK_INPUTS)/port_delays_$(CHECK_TOP_STAGE)_%.sdc: $(CHECK_TOP_RESULTS)/$(CHECK_TOP_STAGE).odb $(CHECK_TOP_SPEF)
	mkdir -p $(CHECK_INPUTS)
	mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	PORT_ODB=$< PORT_SPEF=$(CHECK_TOP_SPEF) PORT_SDC=$(ROOT)/constraints/metope_brc_$$mode.sdc PORT_CORNER=$$corner \
	    PORT_LANE_LIB=$(CHECK_LANE_RESULTS)/brc_lane_$$corner.lib PORT_DELAYS=$@ FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -threads $(CHECK_THREADS) -exit $(ROOT)/flow/scripts/port_delays.tcl \
	    > $(CHECK_INPUTS)/port_delays_$(CHECK_TOP_STAGE)_$*.log 2>&1 \
	    || { tail -5 $(CHECK_INPUTS)/port_delays_$(CHECK_TOP_STAGE)_$*.log; exit 1; }
	grep '^port_delays' $(CHECK_INPUTS)/port_delays_$(CHECK_TOP_STAGE)_$*.log

# FLAT SESSIONS
# One sta session for each mode and corner; the report and its log go to
# build/checks/CHECK/MODE_CORNER.
CHECK_STA = CHECK_LANE_NETLIST=$(CHECK_LANE_NETLIST) CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
            CHECK_SPEF=$(CHECK_FLAT_SPEF) CHECK_PARASITICS=$(CHECK_PARASITICS) \
            CHECK_SKEW_LIMIT=$(CHECK_SKEW_LIMIT) CHECK_INSERTION_CLK_S=$(CHECK_INSERTION_CLK_S) \
            CHECK_INSERTION_DIVIDED=$(CHECK_INSERTION_DIVIDED) CHECK_ALIGNMENT_LIMIT=$(CHECK_ALIGNMENT_LIMIT) \
            timeout 3600 sta -no_init -no_splash -threads $(CHECK_THREADS) -exit

# check_session NAME SCRIPT MODE CORNER CLOCKS
define check_session
	mkdir -p $(CHECK_DIR)/$(1)
	rm -f $(CHECK_DIR)/$(1)/$(3)_$(4).rpt
	status=0; \
	CHECK_MODE=$(3) CHECK_CORNER=$(4) CHECK_CLOCKS=$(5) CHECK_SDC=$(ROOT)/constraints/metope_brc_$(3).sdc \
	    CHECK_PORT_DELAYS=$(call CHECK_PORT_DELAYS,$(3),$(4)) \
	    CHECK_REPORT=$(CHECK_DIR)/$(1)/$(3)_$(4).rpt $(CHECK_STA) $(ROOT)/scripts/$(2) \
	    > $(CHECK_DIR)/$(1)/$(3)_$(4).log 2>&1 || status=$$?; \
	if [ -f $(CHECK_DIR)/$(1)/$(3)_$(4).rpt ]; then \
	  cat $(CHECK_DIR)/$(1)/$(3)_$(4).rpt; grep -E '^[a-z_]+: PASS ' $(CHECK_DIR)/$(1)/$(3)_$(4).log || true; \
	else \
	  grep -E '^[a-z_]+: FAIL ' $(CHECK_DIR)/$(1)/$(3)_$(4).log || tail -5 $(CHECK_DIR)/$(1)/$(3)_$(4).log; \
	fi; \
	grep -q '^[a-z_]*: PASS ' $(CHECK_DIR)/$(1)/$(3)_$(4).log && [ $$status -eq 0 ]
endef

# The flat timing takes propagated clocks; CHECK_CLOCKS=ideal times a design
# whose top has no tree yet.
CHECK_CLOCKS ?= propagated
CHECK_TIMING_RUNS = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),check-flat-timing-$(mode)-$(corner)))

check-flat-timing: $(CHECK_TIMING_RUNS)

.SECONDEXPANSION:
check-flat-timing-%: check-inputs $$(call CHECK_PORT_DELAYS,$$(word 1,$$(subst -, ,$$*)),$$(word 2,$$(subst -, ,$$*)))
	$(call check_session,flat_timing,check_flat_timing.tcl,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(CHECK_CLOCKS))

check-divider: $(foreach corner,$(CHECK_CORNERS),check-divider-$(corner))

check-divider-%: check-inputs $$(call CHECK_PORT_DELAYS,func,$$*)
	$(call check_session,divider_alignment,check_divider_alignment.tcl,func,$*,propagated)

check-clock-tree: $(foreach corner,$(CHECK_CORNERS),check-clock-tree-$(corner))

check-clock-tree-%: check-inputs $$(call CHECK_PORT_DELAYS,func,$$*)
	$(call check_session,clock_tree,check_clock_tree.tcl,func,$*,propagated)

# SLVT SHARE
check-vt: $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)
	python3 $(ROOT)/scripts/check_vt_share.py --lane $(CHECK_LANE_NETLIST) --top $(CHECK_TOP_NETLIST) \
	    --limit $(CHECK_SLVT_LIMIT)

# FOUR-STATE RUN
check-four-state: check-four-state-rtl check-four-state-netlist

check-four-state-rtl:
	$(ROOT)/scripts/check_four_state.sh $(CHECK_DIR)/four_state/rtl rtl

check-four-state-netlist: $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)
	$(ROOT)/scripts/check_four_state.sh $(CHECK_DIR)/four_state/netlist netlist $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST)

# SCAN SHIFT
check-scan: $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)
	$(ROOT)/scripts/top_scan_sim.sh $(CHECK_DIR)/scan $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST)

# LATENCY OF THE NETLISTS
# Always the routed netlists, the top's last ECO round with the lane's in its
# four instances, whatever stage or variant the other checks read.
LATENCY_TOP_NETLIST  ?= $(BUILD)/metope_brc/results/asap7/metope_brc/$(TOP_FINAL_VARIANT)/6_final.v
LATENCY_LANE_NETLIST ?= $(CHECK_LANE_RESULTS)/6_final.v

check-latency: $(LATENCY_TOP_NETLIST) $(LATENCY_LANE_NETLIST)
	$(ROOT)/scripts/check_latency_netlist.sh $(CHECK_DIR)/latency $(LATENCY_TOP_NETLIST) $(LATENCY_LANE_NETLIST)

# UTILIZATION
# One rule at both levels: the placed database lies within UTIL_TOLERANCE
# points of its level's target, and every later one at or below the level's
# routability limit. The limits are the densest clean routes on record
# (rebuild_17, top_eco_5), and a failure test may tighten them.
UTIL_TOLERANCE   ?= 3
UTIL_LANE_TARGET  = 58
UTIL_TOP_TARGET   = 52
UTIL_LANE_LIMIT  ?= 63.04
UTIL_TOP_LIMIT   ?= 56.82
UTIL_LANE_PLACED ?= $(CHECK_LANE_RESULTS)/3_place.odb
UTIL_TOP_PLACED  ?= $(BUILD)/metope_brc/results/asap7/metope_brc/base/3_place.odb
export UTIL_TOLERANCE UTIL_TOP_LIMIT

UTIL_RUNS = LANE:$(UTIL_LANE_PLACED) LANE:$(CHECK_LANE_RESULTS)/$(CHECK_LANE_STAGE).odb \
            TOP:$(UTIL_TOP_PLACED) TOP:$(CHECK_TOP_RESULTS)/$(CHECK_TOP_STAGE).odb

# The lane's floorplan rules run on its database as well.
check-utilization:
	@mkdir -p $(CHECK_DIR)/utilization; failed=""; \
	$(MAKE) --no-print-directory --file=$(firstword $(MAKEFILE_LIST)) lane-rules \
	    LANE_FLOW_ODB=$(CHECK_LANE_RESULTS)/$(CHECK_LANE_STAGE).odb || failed=" lane-rules"; \
	for run in $(UTIL_RUNS); do \
	  level=$${run%%:*}; database=$${run#*:}; \
	  log=$(CHECK_DIR)/utilization/$${level}_$$(basename $$database .odb).log; \
	  if [ $$level = LANE ]; then target=$(UTIL_LANE_TARGET); limit=$(UTIL_LANE_LIMIT); \
	  else target=$(UTIL_TOP_TARGET); limit=$(UTIL_TOP_LIMIT); fi; \
	  echo "== $$level $$database"; status=0; \
	  UTIL_DB=$$database UTIL_TARGET=$$target UTIL_LIMIT=$$limit \
	      timeout 600 openroad -exit -no_init $(ROOT)/scripts/check_utilization.tcl > $$log 2>&1 || status=$$?; \
	  grep -E '^(rows|standard|  |utilization|placed|after|UTILIZATION)' $$log || tail -5 $$log; \
	  grep -q '^UTILIZATION PASS' $$log && [ $$status -eq 0 ] || failed="$$failed $$level:$$(basename $$database)"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-utilization: FAIL$$failed"; exit 1; fi; \
	echo "check-utilization: PASS"

# LAYOUT RULES
# The manual's via enclosure and short-edge spacing rules over the whole
# GDS of the lane and of the top (its four lanes included), which the flow's
# deck measures in part and sign-off reads in windows only
# (scripts/check_layout_rules.py). It needs a Python with KLayout's module.
LAYOUT_PYTHON   ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
LAYOUT_LANE_GDS ?= $(CHECK_LANE_RESULTS)/6_final.gds
LAYOUT_TOP_GDS  ?= $(CHECK_TOP_RESULTS)/6_final.gds

.PHONY: check-layout-rules check-layout-rules-test

check-layout-rules:
	@mkdir -p $(CHECK_DIR)/layout_rules; failed=""; \
	for run in brc_lane:$(LAYOUT_LANE_GDS) metope_brc:$(LAYOUT_TOP_GDS); do \
	  cell=$${run%%:*}; gds=$${run#*:}; \
	  timeout 1800 $(LAYOUT_PYTHON) $(ROOT)/scripts/check_layout_rules.py --gds $$gds --top $$cell \
	      --report $(CHECK_DIR)/layout_rules/$$cell.json || failed="$$failed $$cell"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-layout-rules: FAIL$$failed"; exit 1; fi; \
	echo "check-layout-rules: PASS"

# The check seen to fail: a small layout with one fault for each measured
# kind, copied from the routed design, fails on those rules and no other;
# its mended twin passes (tests/layout_rules/gen_layouts.py).
LAYOUT_TEST_DIR   = $(BUILD)/layout_rules_test
LAYOUT_TEST_RULES = V6.M7.EN.2 V7.M7.EN.1 M3.S.1-6 M8.S.1-3 M4.S.3

check-layout-rules-test:
	rm -rf $(LAYOUT_TEST_DIR)
	$(LAYOUT_PYTHON) $(ROOT)/tests/layout_rules/gen_layouts.py --out $(LAYOUT_TEST_DIR)
	status=0; $(LAYOUT_PYTHON) $(ROOT)/scripts/check_layout_rules.py --gds $(LAYOUT_TEST_DIR)/faults.gds \
	    --top rules_case --report $(LAYOUT_TEST_DIR)/faults.json > $(LAYOUT_TEST_DIR)/faults.log || status=$$?; \
	cat $(LAYOUT_TEST_DIR)/faults.log; \
	test $$status -eq 1 || { echo "check-layout-rules-test: faults gave exit $$status, not 1"; exit 1; }; \
	test "$$(grep -c '^layout_rules: FAIL [^ ]* (.*): [0-9]* markers' $(LAYOUT_TEST_DIR)/faults.log)" -eq $(words $(LAYOUT_TEST_RULES)) \
	    || { echo "check-layout-rules-test: faults fail other rules than $(LAYOUT_TEST_RULES)"; exit 1; }; \
	for rule in $(LAYOUT_TEST_RULES); do \
	  grep -q "^layout_rules: FAIL $$rule (.*): 1 markers" $(LAYOUT_TEST_DIR)/faults.log \
	      || { echo "check-layout-rules-test: $$rule not found once in the faults"; exit 1; }; \
	done
	$(LAYOUT_PYTHON) $(ROOT)/scripts/check_layout_rules.py --gds $(LAYOUT_TEST_DIR)/mended.gds \
	    --top rules_case --report $(LAYOUT_TEST_DIR)/mended.json > $(LAYOUT_TEST_DIR)/mended.log \
	    || { cat $(LAYOUT_TEST_DIR)/mended.log; echo "check-layout-rules-test: the mended layout fails"; exit 1; }
	tail -1 $(LAYOUT_TEST_DIR)/mended.log
	@echo "check-layout-rules-test: PASS"

# ALL
# Every check runs, failing or not, and the summary names the ones that
# failed.
CHECK_ALL = check-vt check-utilization check-four-state check-scan check-latency check-flat-timing check-divider \
            check-clock-tree check-layout-rules

checks:
	@failed=""; \
	for target in $(CHECK_ALL); do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory --keep-going --file=$(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL$$failed"; exit 1; fi; \
	echo "checks: PASS $(CHECK_ALL)"

# HOLD BUFFER CENSUS
# Every hold buffer of the routed lane and of the final top, sorted by the
# worst hold path through it at the fast corner in either mode, and traced
# to the stage or ECO round that added it.
CENSUS_DIR         = $(CHECK_DIR)/hold_census
CENSUS_TOP_RESULTS = $(TOP_WORK)/results/asap7/metope_brc
CENSUS_ROUNDS      = base $(foreach round,1 2 3 4 5 6 7,$(TOP_ECO_PREFIX)$(round))
CENSUS_SESSION     = timeout 3600 openroad -no_init -threads $(CHECK_THREADS) -exit $(ROOT)/scripts/hold_census.tcl

.PHONY: hold-census

hold-census:
	mkdir -p $(CENSUS_DIR)
	for mode in func shift; do \
	  CENSUS_LEVEL=lane CENSUS_MODE=$$mode CENSUS_SDC=$(ROOT)/constraints/brc_lane_$$mode.sdc LANE_CORNER=fast \
	    CENSUS_DB=$(CHECK_LANE_RESULTS)/6_final.odb CENSUS_SPEF=$(CHECK_LANE_RESULTS)/6_final.spef \
	    CENSUS_LIBS="$(LANE_VIEW_LIBS_fast)" CENSUS_OUT=$(CENSUS_DIR)/lane_$$mode.tsv \
	    $(CENSUS_SESSION) > $(CENSUS_DIR)/lane_$$mode.log 2>&1 || { tail -5 $(CENSUS_DIR)/lane_$$mode.log; exit 1; }; \
	  CENSUS_LEVEL=top CENSUS_MODE=$$mode CENSUS_SDC=$(ROOT)/constraints/metope_brc_$$mode.sdc \
	    CENSUS_DB=$(CENSUS_TOP_RESULTS)/$(TOP_FINAL_VARIANT)/6_final.odb \
	    CENSUS_SPEF=$(CENSUS_TOP_RESULTS)/$(TOP_FINAL_VARIANT)/6_final.spef \
	    CENSUS_LANE_VIEWS=$(TOP_LANE_VIEWS) CENSUS_OUT=$(CENSUS_DIR)/top_$$mode.tsv \
	    $(CENSUS_SESSION) > $(CENSUS_DIR)/top_$$mode.log 2>&1 || { tail -5 $(CENSUS_DIR)/top_$$mode.log; exit 1; }; \
	done
	CENSUS_STEP=table CENSUS_TITLE="brc_lane 6_final" CENSUS_FUNC=$(CENSUS_DIR)/lane_func.tsv \
	    CENSUS_SHIFT=$(CENSUS_DIR)/lane_shift.tsv CENSUS_REPORT=$(CENSUS_DIR)/lane.rpt \
	    CENSUS_ORIGINS="4_cts $(CHECK_LANE_RESULTS)/4_cts.odb 5_1_grt $(CHECK_LANE_RESULTS)/5_1_grt.odb" \
	    $(CENSUS_SESSION)
	CENSUS_STEP=table CENSUS_TITLE="metope_brc $(TOP_FINAL_VARIANT) 6_final" CENSUS_FUNC=$(CENSUS_DIR)/top_func.tsv \
	    CENSUS_SHIFT=$(CENSUS_DIR)/top_shift.tsv CENSUS_REPORT=$(CENSUS_DIR)/top.rpt \
	    CENSUS_ORIGINS="$(foreach round,$(CENSUS_ROUNDS),$(round) $(CENSUS_TOP_RESULTS)/$(round)/6_final.odb)" \
	    $(CENSUS_SESSION)

# LANE CLOCK PINS
# The lag of clk_h and clk_q behind clk_s at each lane's pins in the routed
# top, against the lane's window (make lane-clock-window), for each mode at
# the slow and fast corner. The four sessions run one after another.
TOP_CLOCK_PINS_DB     ?= $(BUILD)/metope_brc/results/asap7/metope_brc/base/6_final.odb
TOP_CLOCK_PINS_SPEF   ?= $(dir $(TOP_CLOCK_PINS_DB))6_final.spef
TOP_CLOCK_PINS_VIEWS  ?= $(CHECK_LANE_RESULTS)
TOP_CLOCK_PINS_WINDOW ?= $(TOP_CLOCK_PINS_VIEWS)/clock_window.txt
TOP_CLOCK_PINS_DIR    ?= $(CHECK_DIR)/clock_pins
TOP_CLOCK_PINS_RUNS    = $(foreach mode,func shift,$(foreach corner,slow fast,top-clock-pins-$(mode)-$(corner)))

.PHONY: top-clock-pins $(TOP_CLOCK_PINS_RUNS)

top-clock-pins:
	@failed=""; \
	for run in $(TOP_CLOCK_PINS_RUNS); do \
	  $(MAKE) --no-print-directory --file=$(firstword $(MAKEFILE_LIST)) $$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "top-clock-pins: FAIL$$failed"; exit 1; fi; \
	echo "top-clock-pins: PASS $(TOP_CLOCK_PINS_DB)"

$(TOP_CLOCK_PINS_RUNS): top-clock-pins-%:
	mkdir -p $(TOP_CLOCK_PINS_DIR)
	rm -f $(TOP_CLOCK_PINS_DIR)/$*.rpt
	status=0; mode=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); \
	CLOCK_PINS_MODE=$$mode CLOCK_PINS_CORNER=$$corner TOP_DB=$(TOP_CLOCK_PINS_DB) TOP_SPEF=$(TOP_CLOCK_PINS_SPEF) \
	    CLOCK_PINS_SDC=$(ROOT)/constraints/metope_brc_$$mode.sdc CLOCK_PINS_LANE_VIEWS=$(TOP_CLOCK_PINS_VIEWS) \
	    CLOCK_PINS_WINDOW=$(TOP_CLOCK_PINS_WINDOW) CLOCK_PINS_REPORT=$(TOP_CLOCK_PINS_DIR)/$*.rpt \
	    timeout 1800 openroad -no_init -threads $(CHECK_THREADS) -exit $(ROOT)/scripts/check_lane_clock_pins.tcl \
	    > $(TOP_CLOCK_PINS_DIR)/$*.log 2>&1 || status=$$?; \
	if [ -f $(TOP_CLOCK_PINS_DIR)/$*.rpt ]; then cat $(TOP_CLOCK_PINS_DIR)/$*.rpt; fi; \
	grep -E '^clock_pins: (PASS|FAIL) ' $(TOP_CLOCK_PINS_DIR)/$*.log || tail -5 $(TOP_CLOCK_PINS_DIR)/$*.log; \
	grep -q '^clock_pins: PASS ' $(TOP_CLOCK_PINS_DIR)/$*.log && [ $$status -eq 0 ]
