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
	$(wildcard constraints/dq_quant_*) flow/views_top.tcl flow/views_model.tcl flow/abstract_lef.tcl flow/model_checks.tcl flow/model_margins.py \
	flow/model_wires.py

# $(call views_session,LEVEL,LOG,CORNERS) runs flow/views_top.tcl in the level's ORFS setup
views_session = $(call orfs,$(1),$(if $(filter dq_engine,$(1)),$(ENGINE_SDC),$(TOP_SDC)),$(VIEWS_FINAL)) run \
	RUN_SCRIPT=$(ROOT)/flow/views_top.tcl RUN_LOG_NAME_STEM=views_top_$(2) CORNERS="$(3)"

.PHONY: views check-views check-views-broken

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

# The top's model is written on the flat netlist, with the engine netlist and
# its parasitics in every copy, in a plain sta session.
VIEWS_MODEL_LOGS := $(TOP_DIR)/logs/asap7/dq_quant/base
view_model_libs = $(if $(filter TT,$(1)),$(call flat_platform_list,TC_NLDM_LIB_FILES) $(FLAT_MACRO_LIBS),$(FLAT_LIBS_$(call flow_corner,$(1))))

$(foreach corner,$(VIEW_KIT_CORNERS),$(VIEWS_DIR)/dq_quant_$(corner).lib): $(VIEWS_DIR)/dq_quant_%.lib: \
		$(VIEWS_DIR)/dq_quant_%.spef $(VIEWS_DIR)/dq_engine_%.spef $(VIEWS_DIR)/dq_quant.v $(VIEWS_DIR)/dq_engine.v
	@mkdir -p $(VIEWS_MODEL_LOGS) $(TOP_RESULTS)
	DQ_VIEW_LIBS="$(call view_model_libs,$*)" DQ_VIEW_NETLISTS="$(VIEWS_DIR)/dq_engine.v $(VIEWS_DIR)/dq_quant.v" \
		DQ_VIEW_SPEF=$(VIEWS_DIR)/dq_quant_$*.spef DQ_VIEW_ENGINE_SPEF=$(VIEWS_DIR)/dq_engine_$*.spef \
		DQ_VIEW_ENGINES="$(FLAT_ENGINES)" DQ_VIEW_SDC=constraints/dq_quant_func.sdc DQ_VIEW_CORNER=$* \
		DQ_VIEW_OUTPUT=$@ DQ_VIEW_MARGINS=$(TOP_RESULTS)/views_dq_quant_$*.margins \
		sta -no_init -no_splash -threads $(THREADS) -exit flow/views_model.tcl > $(VIEWS_MODEL_LOGS)/views_model_$*.log 2>&1 \
		|| { rm -f $@; echo "views: the model session of $* stopped, see $(VIEWS_MODEL_LOGS)/views_model_$*.log"; exit 1; }

# Constraints with every mean clock arrival resolved to its reference pin. All
# three corners are loaded, so the pin chosen is the one nearest the mean at each.
$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/dq_quant_$(mode).sdc): $(VIEWS_DIR)/dq_quant_%.sdc: $(VIEWS_DIR)/dq_quant_SS.spef
	$(call views_session,dq_quant,sdc_$*,slow typical fast) DQ_VIEW=sdc \
		DQ_VIEW_DB=$(ROOT)/$(TOP_DIR)/final.odb DQ_VIEW_SPEF=$(ROOT)/$< \
		DQ_VIEW_SDC=$(abspath constraints/dq_quant_$*.sdc) DQ_VIEW_OUTPUT=$(ROOT)/$@

# ---------------------------------------------------------------- checks

VIEWS_CHECK_DIR := $(BUILD)/views-check
CHECK_VIEWS = $(PYTHON) flow/check_views.py --config signoff/dq_quant.toml

# The kit's clock gate passes the clock only under a condition on ENA and SE,
# which OpenSTA reads as no clock at all once scan_en is held at 1, so every
# register behind a gate would go untimed in shift mode. The sessions read
# copies of the sequential libraries without that condition, as the chip must.
VIEWS_GATE_CONDITION := when : "(ENA) + (!ENA * SE)";
views_libs = $(foreach library,$(FLAT_LIBS_$(call flow_corner,$(1))),$(if $(findstring _SEQ_,$(library)),$(VIEWS_CHECK_DIR)/lib/$(notdir $(library)),$(library)))

# recipe lines that write those copies for SS and FF
views_gate_copies = mkdir -p $(VIEWS_CHECK_DIR)/lib; \
	for library in $(sort $(filter %.lib,$(FLAT_LIBS_slow) $(FLAT_LIBS_fast))); do \
	  case $$library in *_SEQ_*) ;; *) continue ;; esac; \
	  grep -q -F '$(VIEWS_GATE_CONDITION)' $$library || { echo "views: no gate condition in $$library"; exit 1; }; \
	  grep -v -F '$(VIEWS_GATE_CONDITION)' $$library > $(VIEWS_CHECK_DIR)/lib/$$(basename $$library) || exit 1; \
	done

# $(call views_sta,FOLDER,MODE,CORNER) reads the folder's SDC of the mode in a plain sta
# session, with the libraries of the flat timing
views_sta = VIEWS_DIR=$(1) VIEWS_MODE=$(2) VIEWS_CORNER=$(3) VIEWS_LIBS="$(call views_libs,$(3))" \
	VIEWS_SDC_LOG=$(VIEWS_CHECK_DIR)/$(notdir $(1))_$(2)_$(3).sdc.log \
	sta -no_init -no_splash -threads 1 -exit flow/check_views_sta.tcl > $(VIEWS_CHECK_DIR)/$(notdir $(1))_$(2)_$(3).log 2>&1

# Messages that the broken copy must give, one for each fault planted in it.
VIEWS_BROKEN_FAILS := 'FAIL  lef          pins match the netlist' 'FAIL  lef          obstructions M1 to M7 over the die' \
	'FAIL  liberty FF   pins match the netlist' \
	'FAIL  sdc func     delays equal the budgets' 'FAIL  sdc func     stands alone' \
	'FAIL  sdc shift    every port constrained' \
	'FAIL  sta func SS  the SDC does not read' 'FAIL  sta shift SS  check_setup: Warning: There is 1 unconstrained endpoint.' \
	'FAIL  model SS dq_quant' '$(VIEWS_BROKEN_ARC)'

# The model's planted fault must fail by name too, since other ports of the
# same model may fail for their own reasons.
VIEWS_BROKEN_ARC := coef_data[5] setup:

# $(call views_sta_step,FOLDER,MODE,CORNER) is one session with its result line, for a recipe
views_sta_step = log=$(VIEWS_CHECK_DIR)/$(notdir $(1))_$(2)_$(3).log; \
	$(call views_sta,$(1),$(2),$(3)) || failed=1; \
	grep -h -E '^(PASS|FAIL)  sta' $$log || echo "FAIL  sta $(2) $(3)  stopped, see $$log"; \
	grep -q '^PASS  sta' $$log || failed=1;

# ---------------------------------------------------------------- models against the layout

# Each Liberty model is timed against its own level's netlist with the delivered
# parasitics and 5% derate, port by port, at SS and FF (Chip integration, Views).
MODEL_LEVELS := dq_engine dq_quant
MODEL_CORNERS := SS FF
MODEL_TOLERANCE_PS ?= 8
MODEL_EARLY_TOLERANCE_PS_SS ?= 50
MODEL_EARLY_TOLERANCE_PS_FF ?= 25
MODEL_LOAD_FF := 10
MODEL_DIR := $(VIEWS_CHECK_DIR)/models

# $(call model_ports,FOLDER,LEVEL,CORNER,OUT,OPTIONS) lists the ports of the folder's model and writes its wrapper
model_ports = $(PYTHON) flow/model_ports.py --netlist $(1)/$(2).v --module $(2) --model $(1)/$(2)_$(3).lib \
	--wrapper $(4)_wrapper.v --ports $(4).ports $(5)

# The top's bounds on its crossings come from its delivered SDC, on both sides.
MODEL_CONSTRAINTS := $(VIEWS_DIR)/dq_quant_func.sdc

# $(call model_session,LIBS,VERILOG,TOP,PORTS,OUT,SPEF,ENGINE_SPEF) times every port in one sta session
model_session = PORT_LIBS="$(1)" PORT_VERILOG="$(2)" PORT_TOP=$(3) PORT_LIST=$(4) PORT_OUTPUT=$(5) \
	PORT_LOAD_FF=$(MODEL_LOAD_FF) PORT_SPEF=$(6) PORT_ENGINE_SPEF=$(7) \
	PORT_ENGINES="$(FLAT_ENGINES)" \
	sta -no_init -no_splash -threads 1 -exit flow/port_timing.tcl > $(basename $(5)).log 2>&1 \
	|| { echo "FAIL  model $(notdir $(basename $(5)))  the session stopped, see $(basename $(5)).log"; exit 1; }

# the netlist's own timing, one session for each level and corner
$(foreach level,$(MODEL_LEVELS),$(foreach corner,$(MODEL_CORNERS),$(MODEL_DIR)/$(level)_$(corner)_netlist.tsv)): \
$(MODEL_DIR)/%_netlist.tsv: $(VIEWS_OUTPUTS) flow/port_timing.tcl flow/model_ports.py
	@mkdir -p $(MODEL_DIR)
	@level=$(word 1,$(subst _, ,$*))_$(word 2,$(subst _, ,$*)); corner=$(lastword $(subst _, ,$*)); \
	if [ $$corner = SS ]; then libs="$(FLAT_LIBS_slow)"; else libs="$(FLAT_LIBS_fast)"; fi; \
	verilog=$(VIEWS_DIR)/dq_engine.v; engine_spef=; constraints=; \
	if [ $$level = dq_quant ]; then verilog="$$verilog $(VIEWS_DIR)/dq_quant.v"; engine_spef=$(VIEWS_DIR)/dq_engine_$$corner.spef; \
	  constraints="--constraints $(MODEL_CONSTRAINTS)"; fi; \
	$(call model_ports,$(VIEWS_DIR),$${level},$${corner},$(MODEL_DIR)/$*,$$constraints) && \
	$(call model_session,$$libs,$$verilog,$${level},$(MODEL_DIR)/$*.ports,$@.new,$(VIEWS_DIR)/$${level}_$${corner}.spef,$$engine_spef) \
	&& mv $@.new $@

# $(call model_compare,FOLDER,LEVEL,CORNER) times the folder's model in its wrapper and compares
model_compare = out=$(MODEL_DIR)/$(notdir $(1))_$(2)_$(3); \
	$(call model_ports,$(1),$(2),$(3),$${out},$(if $(filter dq_quant,$(2)),--constraints $(MODEL_CONSTRAINTS))) && \
	$(call model_session,$(1)/$(2)_$(3).lib,$${out}_wrapper.v,$(2)_wrapper,$${out}.ports,$${out}_model.tsv) && \
	$(PYTHON) flow/compare_ports.py --netlist $(MODEL_DIR)/$(2)_$(3)_netlist.tsv --model $${out}_model.tsv \
		--label "$(3) $(2)" --tolerance-ps $(MODEL_TOLERANCE_PS) \
		--early-tolerance-ps $(MODEL_EARLY_TOLERANCE_PS_$(3)) --table $${out}_table.txt || failed=1;

MODEL_NETLIST_TIMING := $(foreach level,$(MODEL_LEVELS),$(foreach corner,$(MODEL_CORNERS),$(MODEL_DIR)/$(level)_$(corner)_netlist.tsv))

.PHONY: check-models
check-models: $(MODEL_NETLIST_TIMING) ## each Liberty model of both levels against its netlist with parasitics, port by port, at SS and FF
	@failed=0; \
	$(foreach level,$(MODEL_LEVELS),$(foreach corner,$(MODEL_CORNERS),$(call model_compare,$(VIEWS_DIR),$(level),$(corner)))) \
	if [ $$failed -ne 0 ]; then echo "check-models: failed"; exit 1; fi

check-views: views $(MODEL_NETLIST_TIMING) ## pins of the LEF, GDS, netlist and Liberty, the SDC's budgets, each SDC read in plain sta, and each model against its netlist
	@$(views_gate_copies)
	@failed=0; \
	$(CHECK_VIEWS) --views $(VIEWS_DIR) || failed=1; \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,SS FF,$(call views_sta_step,$(VIEWS_DIR),$(mode),$(corner)))) \
	$(foreach level,$(MODEL_LEVELS),$(foreach corner,$(MODEL_CORNERS),$(call model_compare,$(VIEWS_DIR),$(level),$(corner)))) \
	if [ $$failed -ne 0 ]; then echo "check-views: failed"; exit 1; fi

# The broken copy must fail each planted fault by name, so that a crash is no
# pass. Its SDCs must fail in plain sta too, one unread and one unconstrained.
check-views-broken: views $(MODEL_DIR)/dq_quant_SS_netlist.tsv ## the view check must fail on a copy with a LEF pin, a Liberty pin, a model arc, a budget, a delay and the mean-arrival call broken
	@$(views_gate_copies)
	@failed=0; \
	$(CHECK_VIEWS) --views $(VIEWS_DIR) --break $(VIEWS_BROKEN) > $(VIEWS_CHECK_DIR)/broken.txt; \
	status=$$?; \
	$(foreach mode,$(VIEW_MODES),$(call views_sta_step,$(VIEWS_BROKEN),$(mode),SS)) \
	{ $(call model_compare,$(VIEWS_BROKEN),dq_quant,SS) } > $(VIEWS_CHECK_DIR)/broken_model.txt 2>&1; \
	cat $(VIEWS_CHECK_DIR)/broken_model.txt; \
	{ cat $(VIEWS_CHECK_DIR)/broken.txt $(VIEWS_CHECK_DIR)/broken_model.txt $(VIEWS_CHECK_DIR)/views-broken_*_SS.log \
		| grep -E '^(PASS|FAIL|note|ERROR)'; grep -h -F '$(VIEWS_BROKEN_ARC)' $(VIEWS_CHECK_DIR)/broken_model.txt; } \
		> $(VIEWS_CHECK_DIR)/broken_all.txt; \
	missed=""; \
	for line in $(VIEWS_BROKEN_FAILS); do grep -q -F "$$line" $(VIEWS_CHECK_DIR)/broken_all.txt || missed="$$missed; $$line"; done; \
	cat $(VIEWS_CHECK_DIR)/broken.txt; \
	if [ $$status -eq 1 ] && [ $$failed -eq 1 ] && [ -z "$$missed" ]; then \
	  echo "check-views-broken: the broken copy failed every planted fault, as it must"; \
	else \
	  echo "check-views-broken: expected every planted fault to fail, got exit $$status, missed$${missed:- nothing}"; exit 1; \
	fi
