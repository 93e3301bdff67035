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
HANDOFF_KIT_LIBS = $(foreach file,$(foreach vt,LVT RVT SLVT,\
                     $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*)),\
                     $(if $(findstring 250407,$(file)),,$(file)))
HANDOFF_KIT_LIBS_slow    = $(call HANDOFF_KIT_LIBS,SS)
HANDOFF_KIT_LIBS_typical = $(call HANDOFF_KIT_LIBS,TT)
HANDOFF_KIT_LIBS_fast    = $(call HANDOFF_KIT_LIBS,FF)
HANDOFF_SRAM_LIBS = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram7_64x256.lib fakeram_256x64.lib)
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
	grep -E '^(block_[a-z]+|handoff_[a-z]+):' $(HANDOFF_WORK)/$(1).log \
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

# The top's views are measured like the lane's, but in flat timing of the
# routed design (the top's netlist with the lane's netlist in every lane
# instance, and the stitched SPEF), so that no error of the lanes' views
# reaches them. Every arc refers to clk_s or pclk, and presetn gets no clk_q
# arc, because its path into the clk_q synchronizer is bounded by a maximum
# delay rather than clocked. The flat session has no database, so the
# top's abstract is written in OpenROAD on its own.
	$(MAKE) --no-print-directory --file=$(firstword $(MAKEFILE_LIST)) $(HANDOFF_ARCS_FLAT_SPEF)
	@$(call handoff_run,top_abstract,VIEW_BLOCK=metope_brc VIEW_ODB=$(HANDOFF_TOP_DB)/6_final.odb \
	    VIEW_DIR=$(HANDOFF_STAGE)/metope_brc openroad -no_init -threads 1 -exit $(ROOT)/flow/scripts/block_abstract.tcl,^$$)
	@$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_run,top_views_$(corner),VIEW_BLOCK=metope_brc VIEW_CORNER=$(corner) \
	    VIEW_LIBS="$(strip $(HANDOFF_KIT_LIBS_$(corner))) $(HANDOFF_SRAM_LIBS)" \
	    VIEW_NETLIST=$(HANDOFF_TOP_DB)/6_final.v VIEW_LANE_NETLIST=$(HANDOFF_LANE_DB)/6_final.v \
	    VIEW_SPEF=$(HANDOFF_ARCS_FLAT_SPEF) \
	    VIEW_SDC=$(ROOT)/constraints/metope_brc_func.sdc VIEW_CLOCKS="clk_s clk_s clk_h clk_s clk_q clk_s pclk pclk" \
	    VIEW_SKIP=presetn:clk_q VIEW_DIR=$(HANDOFF_STAGE)/metope_brc VIEW_WORK=$(HANDOFF_WORK) \
	    sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(ROOT)/flow/scripts/block_views.tcl,Warning (1010|1212):);)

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

# Every arc of both blocks' views against flat timing of the routed design
	$(MAKE) --no-print-directory --file=$(firstword $(MAKEFILE_LIST)) handoff-arcs \
	    HANDOFF_ARCS_LANE_VIEWS=$(HANDOFF_STAGE)/brc_lane HANDOFF_ARCS_TOP_VIEWS=$(HANDOFF_STAGE)/metope_brc

	rm -rf $(HANDOFF_OUT)
	mv $(HANDOFF_STAGE) $(HANDOFF_OUT)
	@ls -l $(HANDOFF_OUT)/*
	@echo "handoff: PASS, views of brc_lane and metope_brc ($(TOP_FINAL_VARIANT)) in $(HANDOFF_OUT)"

# ARCS AGAINST FLAT TIMING
# Every arc of the lane's views, timed in the routed top as sign-off times
# it, and of the top's views, timed alone, against flat timing of the routed
# design, for both modes at SS and FF. A func arc more than
# HANDOFF_ARCS_LIMIT ps optimistic fails, and shift is reported unless
# HANDOFF_ARCS_FAILING names it too. Each mode and corner takes four
# sessions in this order, because the flat sessions take the port delays
# that the views session read and the top's sessions the port slews that
# the flat lane session found.
HANDOFF_ARCS_LANE_VIEWS ?= $(HANDOFF_OUT)/brc_lane
HANDOFF_ARCS_TOP_VIEWS  ?= $(HANDOFF_OUT)/metope_brc
HANDOFF_ARCS_WORK        = $(HANDOFF_WORK)/arcs
HANDOFF_ARCS_FLAT_SPEF  ?= $(HANDOFF_ARCS_WORK)/flat.spef
HANDOFF_ARCS_CORNERS     = slow fast
HANDOFF_ARCS_LIMIT      ?= 3
HANDOFF_ARCS_FAILING    ?= func

# Besides the kit's own Liberty warnings and the missing common period of
# pclk, the flat sessions accept the warning of the shift mode walk in
# check_flat_design.tcl, which looks up the net of unconnected clock buffer
# outputs.
HANDOFF_ARCS_FLAT_WARNINGS = Warning (1010|1212):|Warning 101: check_flat_design.tcl line [0-9]+, object .NULL. not found

HANDOFF_ARCS_STA = FLOW_HOME=$(FLOW_HOME) HANDOFF_ARCS_TOP_NETLIST=$(HANDOFF_TOP_DB)/6_final.v \
                   HANDOFF_ARCS_LANE_NETLIST=$(HANDOFF_LANE_DB)/6_final.v HANDOFF_ARCS_TOP_SPEF=$(HANDOFF_TOP_DB)/6_final.spef \
                   HANDOFF_ARCS_FLAT_SPEF=$(HANDOFF_ARCS_FLAT_SPEF) HANDOFF_ARCS_LANE_VIEWS=$(HANDOFF_ARCS_LANE_VIEWS) \
                   HANDOFF_ARCS_TOP_VIEWS=$(HANDOFF_ARCS_TOP_VIEWS)

# $(call handoff_arcs_session,SCRIPT,KIND,TABLE) for $$mode and $$corner
handoff_arcs_session = $(HANDOFF_ARCS_STA) HANDOFF_ARCS_KIND=$(2) HANDOFF_ARCS_MODE=$$mode HANDOFF_ARCS_CORNER=$$corner \
	  HANDOFF_ARCS_SDC=$(ROOT)/constraints/metope_brc_$$mode.sdc HANDOFF_ARCS_TABLE=$(HANDOFF_ARCS_WORK)/$(3)_$${mode}_$$corner.tsv \
	  HANDOFF_ARCS_PORT_DELAYS=$(HANDOFF_ARCS_WORK)/port_delays_$${mode}_$$corner.sdc \
	  HANDOFF_ARCS_SLEWS=$(HANDOFF_ARCS_WORK)/slews_$${mode}_$$corner.tsv \
	  timeout 3600 sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(ROOT)/flow/scripts/$(1)

HANDOFF_ARCS_TABLES = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_ARCS_CORNERS),\
                        $(foreach table,lane_views lane_flat top_flat top_views,$(HANDOFF_ARCS_WORK)/$(table)_$(mode)_$(corner).tsv)))

.PHONY: handoff-arcs

$(HANDOFF_ARCS_FLAT_SPEF): $(HANDOFF_LANE_DB)/6_final.spef $(HANDOFF_TOP_DB)/6_final.spef
	mkdir -p $(dir $@)
	python3 $(ROOT)/scripts/check_spef_stitch.py --top $(HANDOFF_TOP_DB)/6_final.spef \
	    --lane $(HANDOFF_LANE_DB)/6_final.spef --out $@

handoff-arcs: $(HANDOFF_ARCS_FLAT_SPEF)
	@missing=""; \
	for file in $(foreach corner,$(HANDOFF_ARCS_CORNERS),$(HANDOFF_ARCS_LANE_VIEWS)/brc_lane_$(corner).lib \
	    $(HANDOFF_ARCS_TOP_VIEWS)/metope_brc_$(corner).lib) $(HANDOFF_LANE_DB)/6_final.v $(HANDOFF_TOP_DB)/6_final.v \
	    $(HANDOFF_TOP_DB)/6_final.spef; do \
	  test -f $$file || missing="$$missing $$file"; \
	done; \
	if [ -n "$$missing" ]; then echo "handoff-arcs: FAILED, missing$$missing"; exit 1; fi
	mkdir -p $(HANDOFF_ARCS_WORK)
	find $(HANDOFF_ARCS_WORK) -mindepth 1 ! -path $(HANDOFF_ARCS_FLAT_SPEF) -delete

	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_ARCS_CORNERS); do \
	  $(call handoff_run,arcs/lane_views_$${mode}_$$corner,$(call handoff_arcs_session,handoff_lane_arcs.tcl,views,lane_views),Warning 1212:); \
	  $(call handoff_run,arcs/lane_flat_$${mode}_$$corner,$(call handoff_arcs_session,handoff_lane_arcs.tcl,flat,lane_flat),$(HANDOFF_ARCS_FLAT_WARNINGS)); \
	  $(call handoff_run,arcs/top_flat_$${mode}_$$corner,$(call handoff_arcs_session,handoff_top_arcs.tcl,flat,top_flat),$(HANDOFF_ARCS_FLAT_WARNINGS)); \
	  $(call handoff_run,arcs/top_views_$${mode}_$$corner,$(call handoff_arcs_session,handoff_top_arcs.tcl,views,top_views),^$$); \
	done; done

	python3 $(ROOT)/flow/scripts/handoff_arcs_compare.py --limit $(HANDOFF_ARCS_LIMIT) --failing "$(HANDOFF_ARCS_FAILING)" \
	    --report $(HANDOFF_ARCS_WORK)/arcs.rpt $(HANDOFF_ARCS_TABLES)
