# Views of the final dq_quant, with the engines inside, for chip integration

VIEWS_DIR := $(BUILD)/views
VIEWS_BROKEN := $(BUILD)/views-broken
VIEW_KIT_CORNERS := SS TT FF
VIEW_MODES := func shift
flow_corner = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))

VIEWS_OUTPUTS := $(addprefix $(VIEWS_DIR)/,dq_quant.gds dq_quant.lef dq_quant.v dq_engine.v \
	$(foreach corner,$(VIEW_KIT_CORNERS),dq_quant_$(corner).lib dq_engine_$(corner).lib \
		dq_quant_$(corner).spef dq_engine_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),dq_quant_$(mode).sdc))

# The views read the final databases as they stand and never rebuild them, so
# they can be made on databases copied from another build.
VIEWS_INPUTS := $(TOP_DIR)/final.odb $(TOP_DIR)/final.v $(TOP_DIR)/final.gds \
	$(ENGINE_DIR)/final.odb $(ENGINE_DIR)/final.v \
	$(foreach corner,slow typical fast,$(VIEWS_FINAL)/dq_engine_$(corner).lib) \
	$(wildcard constraints/dq_quant_*) flow/views_top.tcl

# $(call views_session,LEVEL,LOG,CORNERS) runs flow/views_top.tcl in the level's ORFS setup
views_session = $(call orfs,$(1),$(if $(filter dq_engine,$(1)),$(ENGINE_SDC),$(TOP_SDC)),$(VIEWS_FINAL)) run \
	RUN_SCRIPT=$(ROOT)/flow/views_top.tcl RUN_LOG_NAME_STEM=views_top_$(2) CORNERS="$(3)"

.PHONY: views

views: $(VIEWS_OUTPUTS) ## GDS, LEF, Liberty, netlists, SPEF and resolved SDC of the final dq_quant in build/views

$(VIEWS_DIR)/stamp: FORCE
	@for file in $(VIEWS_INPUTS); do \
	  test -f $$file || { echo "views: no $$file (make final-top and views-engine build it)"; exit 1; }; \
	done
	@mkdir -p $(VIEWS_DIR)
	@sha256sum $(VIEWS_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# layout and netlists
# The top's final GDS already holds the engine's, merged by the flow.
$(VIEWS_DIR)/dq_quant.gds: $(VIEWS_DIR)/stamp
	cp -f $(TOP_DIR)/final.gds $@

$(VIEWS_DIR)/dq_quant.v: $(VIEWS_DIR)/stamp
	cp -f $(TOP_DIR)/final.v $@

$(VIEWS_DIR)/dq_engine.v: $(VIEWS_DIR)/stamp
	cp -f $(ENGINE_DIR)/final.v $@

$(VIEWS_DIR)/dq_quant.lef: $(VIEWS_DIR)/stamp
	$(call views_session,dq_quant,lef,slow) DQ_VIEW=lef \
		DQ_VIEW_DB=$(ROOT)/$(TOP_DIR)/final.odb DQ_VIEW_OUTPUT=$(ROOT)/$@

# parasitics
# ASAP7 has one set of extraction rules, so every corner gets the same file.
$(VIEWS_DIR)/dq_quant_SS.spef: $(VIEWS_DIR)/stamp
	$(call views_session,dq_quant,spef,slow) DQ_VIEW=spef \
		DQ_VIEW_DB=$(ROOT)/$(TOP_DIR)/final.odb DQ_VIEW_OUTPUT=$(ROOT)/$@

$(VIEWS_DIR)/dq_engine_SS.spef: $(VIEWS_DIR)/stamp
	$(call views_session,dq_engine,spef,slow) DQ_VIEW=spef \
		DQ_VIEW_DB=$(ROOT)/$(ENGINE_DIR)/final.odb DQ_VIEW_OUTPUT=$(ROOT)/$@

$(VIEWS_DIR)/%_TT.spef: $(VIEWS_DIR)/%_SS.spef
	cp -f $< $@

$(VIEWS_DIR)/%_FF.spef: $(VIEWS_DIR)/%_SS.spef
	cp -f $< $@

# timing models, one corner a session
$(VIEWS_DIR)/dq_engine_%.lib: $(VIEWS_DIR)/stamp
	cp -f $(VIEWS_FINAL)/dq_engine_$(call flow_corner,$*).lib $@

$(foreach corner,$(VIEW_KIT_CORNERS),$(VIEWS_DIR)/dq_quant_$(corner).lib): $(VIEWS_DIR)/dq_quant_%.lib: $(VIEWS_DIR)/dq_quant_SS.spef
	$(call views_session,dq_quant,liberty_$*,$(call flow_corner,$*)) DQ_VIEW=liberty DQ_VIEW_CORNER=$* \
		DQ_VIEW_DB=$(ROOT)/$(TOP_DIR)/final.odb DQ_VIEW_SPEF=$(ROOT)/$< \
		DQ_VIEW_SDC=$(abspath constraints/dq_quant_func.sdc) DQ_VIEW_OUTPUT=$(ROOT)/$@

# Constraints with every mean clock arrival resolved to its reference pin. All
# three corners are loaded, so the pin chosen is the one nearest the mean at each.
$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/dq_quant_$(mode).sdc): $(VIEWS_DIR)/dq_quant_%.sdc: $(VIEWS_DIR)/dq_quant_SS.spef
	$(call views_session,dq_quant,sdc_$*,slow typical fast) DQ_VIEW=sdc \
		DQ_VIEW_DB=$(ROOT)/$(TOP_DIR)/final.odb DQ_VIEW_SPEF=$(ROOT)/$< \
		DQ_VIEW_SDC=$(abspath constraints/dq_quant_$*.sdc) DQ_VIEW_OUTPUT=$(ROOT)/$@
