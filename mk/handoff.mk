# HAND-OFF VIEWS
# make handoff gathers what chip integration takes from the signed-off
# databases: each block's GDS, netlist and SPEF, the lane's abstract and
# Liberty as its flow wrote them, the top's constraints by mode, and the
# top's own abstract and Liberty for three corners. The files are gathered
# in a folder of their own and take the place of build/handoff only once
# every one has been read back.
HANDOFF_OUT      = $(BUILD)/handoff
HANDOFF_STAGE    = $(BUILD)/handoff.part
HANDOFF_WORK     = $(BUILD)/handoff_work
HANDOFF_LANE_DB  = $(LANE_WORK)
HANDOFF_TOP_DB   = $(TOP_WORK)/results/asap7/metope_brc/$(TOP_FINAL_VARIANT)
HANDOFF_THREADS ?= 3
HANDOFF_CORNERS  = slow typical fast
HANDOFF_MODES    = func shift

HANDOFF_LANE_FILES = brc_lane.lef brc_lane_slow.lib brc_lane_typical.lib brc_lane_fast.lib \
                     6_final.gds 6_final.v 6_final.spef
HANDOFF_TOP_FILES  = 6_final.gds 6_final.v 6_final.spef
HANDOFF_SDC_FILES  = $(foreach mode,$(HANDOFF_MODES),$(ROOT)/constraints/metope_brc_$(mode).sdc)
HANDOFF_INPUTS     = $(addprefix $(HANDOFF_LANE_DB)/,$(HANDOFF_LANE_FILES)) \
                     $(addprefix $(HANDOFF_TOP_DB)/,6_final.odb $(HANDOFF_TOP_FILES)) $(HANDOFF_SDC_FILES)

# $(call handoff_run,NAME,COMMAND,ACCEPTED) runs COMMAND into NAME.log and
# prints the log's result lines. It fails on a non-zero exit and on every
# warning or error line that the pattern ACCEPTED does not match.
handoff_run = $(2) > $(HANDOFF_WORK)/$(1).log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/$(1).log; echo "handoff: $(1) FAILED, see $(HANDOFF_WORK)/$(1).log"; exit 1; }; \
	grep -E '^(top_views|handoff_[a-z]+):' $(HANDOFF_WORK)/$(1).log \
	  || { echo "handoff: $(1) printed no result, see $(HANDOFF_WORK)/$(1).log"; exit 1; }; \
	found=$$(grep -E -i '^\[?(warning|error)' $(HANDOFF_WORK)/$(1).log | grep -v -E '$(3)' || true); \
	if [ -n "$$found" ]; then \
	  echo "$$found" | head -5; echo "handoff: $(1) FAILED on the lines above"; exit 1; \
	fi

.PHONY: handoff

handoff:
	@missing=""; \
	for file in $(HANDOFF_INPUTS); do test -f $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "handoff: FAILED, missing$$missing"; exit 1; fi
	rm -rf $(HANDOFF_STAGE) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_STAGE)/brc_lane $(HANDOFF_STAGE)/metope_brc $(HANDOFF_WORK)

	for file in $(HANDOFF_LANE_FILES); do \
	  cp $(HANDOFF_LANE_DB)/$$file $(HANDOFF_STAGE)/brc_lane/$${file/6_final/brc_lane}; \
	done
	for file in $(HANDOFF_TOP_FILES); do \
	  cp $(HANDOFF_TOP_DB)/$$file $(HANDOFF_STAGE)/metope_brc/$${file/6_final/metope_brc}; \
	done
	cp $(HANDOFF_SDC_FILES) $(HANDOFF_STAGE)/metope_brc/

	@for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_run,top_views_$$corner,TOP_ODB=$(HANDOFF_TOP_DB)/6_final.odb TOP_SPEF=$(HANDOFF_TOP_DB)/6_final.spef \
	    TOP_SDC=$(ROOT)/constraints/metope_brc_func.sdc TOP_CORNER=$$corner \
	    TOP_LANE_VIEWS=$(HANDOFF_STAGE)/brc_lane TOP_VIEW_DIR=$(HANDOFF_STAGE)/metope_brc \
	    TOP_VIEW_WORK=$(HANDOFF_WORK) FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -threads $(HANDOFF_THREADS) -exit $(ROOT)/flow/scripts/top_views.tcl,STA-1010|STA-1212|ORD-2056); \
	done

# Read back: the abstracts in OpenROAD on the kit's technology, the Liberty
# views in OpenSTA alone, and each netlist linked and annotated with its SPEF
# in OpenSTA at SS, the top's with each of its constraints. Only the kit's
# own Liberty warnings and the missing common period of the asynchronous
# pclk are accepted.
	@$(call handoff_run,read_lef,HANDOFF_VIEWS=$(HANDOFF_STAGE) FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -exit $(ROOT)/flow/scripts/handoff_lef.tcl,^$$)
	@$(call handoff_run,read_liberty,HANDOFF_VIEWS=$(HANDOFF_STAGE) \
	    sta -no_init -exit $(ROOT)/flow/scripts/handoff_liberty.tcl,^$$)
	@$(call handoff_run,read_brc_lane,HANDOFF_VIEWS=$(HANDOFF_STAGE) HANDOFF_BLOCK=brc_lane FLOW_HOME=$(FLOW_HOME) \
	    sta -no_init -threads $(HANDOFF_THREADS) -exit $(ROOT)/flow/scripts/handoff_netlist.tcl,Warning 1212:)
	@for mode in $(HANDOFF_MODES); do \
	  $(call handoff_run,read_metope_brc_$$mode,HANDOFF_VIEWS=$(HANDOFF_STAGE) HANDOFF_BLOCK=metope_brc \
	    HANDOFF_SDC=$(HANDOFF_STAGE)/metope_brc/metope_brc_$$mode.sdc FLOW_HOME=$(FLOW_HOME) \
	    sta -no_init -threads $(HANDOFF_THREADS) -exit $(ROOT)/flow/scripts/handoff_netlist.tcl,Warning (1010|1212):); \
	done

	rm -rf $(HANDOFF_OUT)
	mv $(HANDOFF_STAGE) $(HANDOFF_OUT)
	@ls -l $(HANDOFF_OUT)/*
	@echo "handoff: PASS, views of brc_lane and metope_brc ($(TOP_FINAL_VARIANT)) in $(HANDOFF_OUT)"

# The top's Liberty at SS against the routed top's own timing, port by port,
# for the run record of the hand-off
.PHONY: handoff-compare

handoff-compare:
	mkdir -p $(HANDOFF_WORK)
	TOP_ODB=$(HANDOFF_TOP_DB)/6_final.odb TOP_SPEF=$(HANDOFF_TOP_DB)/6_final.spef \
	  TOP_SDC=$(ROOT)/constraints/metope_brc_func.sdc TOP_LANE_VIEWS=$(HANDOFF_OUT)/brc_lane \
	  TOP_LIBERTY=$(HANDOFF_OUT)/metope_brc/metope_brc_slow.lib COMPARE_REPORT=$(HANDOFF_WORK)/compare_slow.txt \
	  FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -threads $(HANDOFF_THREADS) -exit $(ROOT)/flow/scripts/handoff_compare.tcl \
	  > $(HANDOFF_WORK)/compare_slow.log 2>&1 || { tail -5 $(HANDOFF_WORK)/compare_slow.log; exit 1; }
	cat $(HANDOFF_WORK)/compare_slow.txt
