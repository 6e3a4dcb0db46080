# Coverage of both levels, and a four-state run of dq_quant in Icarus Verilog

.PHONY: coverage coverage-engine coverage-top
coverage: coverage-engine coverage-top ## line and branch coverage of both levels over every bench run

coverage-engine: ## line and branch coverage of dq_engine
	$(SIGNOFF) run signoff/dq_engine.toml --only coverage --out $(BUILD)/signoff/dq_engine.coverage -j $(SIGNOFF_JOBS)

coverage-top: ## line and branch coverage of dq_quant
	$(SIGNOFF) run signoff/dq_quant.toml --only coverage --out $(BUILD)/signoff/dq_quant.coverage -j $(SIGNOFF_JOBS)

# ---------------------------------------------------------------- four-state run

XCHECK_DIR ?= $(BUILD)/xcheck
XCHECK_CASE ?= tests/cases/groups
XCHECK_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XCHECK_MODELS := models/fakeram_256x64.v models/fakeregfile_64x64.v tb/cells/asap7_icg.sv
XCHECK_BENCH := rtl/dq_pkg.sv tb/dq_quant_xcheck_tb.sv
XCHECK_RUN = vvp -n $(1) +case=$(XCHECK_CASE) $(2) > $(3); status=$$?; grep -E '^(xcheck|XCHECK)' $(3)

# Icarus 13 cannot parse the RTL (packed arrays as parameters, variable indices into
# packed arrays of arrays), so Yosys elaborates it first and writes it out as plain
# Verilog. Processes become multiplexers and flops, and the macros and the clock-gate
# cell stay black boxes until their models are compiled with the bench.
$(XCHECK_DIR)/dq_quant_rtl.v: design.json $(XCHECK_RTL) $(XCHECK_MODELS)
	mkdir -p $(XCHECK_DIR)
	yosys -q -l $(XCHECK_DIR)/elaborate.log -p "read_verilog -lib -sv $(XCHECK_MODELS); \
		read_slang $(XCHECK_RTL) --top dq_quant; hierarchy -top dq_quant; proc; bwmuxmap; opt_clean; \
		write_verilog -noattr $@"

$(XCHECK_DIR)/rtl.vvp: $(XCHECK_DIR)/dq_quant_rtl.v $(XCHECK_BENCH) $(XCHECK_MODELS)
	iverilog -g2012 -o $@ -s dq_quant_xcheck_tb $(XCHECK_BENCH) $< $(XCHECK_MODELS)

.PHONY: xcheck xcheck-broken xcheck-netlist

xcheck: $(XCHECK_DIR)/rtl.vvp ## four-state run of dq_quant in Icarus, failing on an unknown output after reset
	@$(call XCHECK_RUN,$<,,$(XCHECK_DIR)/xcheck.log); \
	if [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log; then echo "xcheck: PASS"; \
	else echo "xcheck: FAIL, exit $$status, log in $(XCHECK_DIR)/xcheck.log"; exit 1; fi

xcheck-broken: $(XCHECK_DIR)/rtl.vvp ## the four-state check must fail when the resets are never asserted
	@$(call XCHECK_RUN,$<,+no_reset,$(XCHECK_DIR)/xcheck-broken.log); \
	if [ $$status -ne 0 ] && grep -q -E '^XCHECK FAIL [1-9][0-9]* unknown control' $(XCHECK_DIR)/xcheck-broken.log; then \
		echo "xcheck-broken: the check failed on unknown control outputs, as it must"; \
	else echo "xcheck-broken: expected a failure on unknown control outputs, got exit $$status"; exit 1; fi

# The same bench on the synthesized netlists, with cell models that Yosys writes from
# the kit's Liberty. The clock gate has no function there and comes from tb/cells;
# its other sizes and flavours (the timing ECO gives a clock gate its SLVT twin,
# R35) are wrappers of it that tb/gate/cell_models.py writes, as for gatesim.
# lvl_data is not judged at this level. Flops without reset (the context write address,
# the path costs of dead states) feed reconvergent gates, which stay X in four-state
# simulation where the RTL masks them, so every level reads X.
XCHECK_TOP_NETLIST ?= $(BUILD)/dq_quant/synth.v
XCHECK_ENGINE_NETLIST ?= $(BUILD)/dq_engine/synth.v
XCHECK_CELL_GROUPS := AO OA INVBUF SIMPLE SEQ

XCHECK_CELL_LIBS = $(foreach group,$(XCHECK_CELL_GROUPS),$(foreach flavor,LVT RVT SLVT,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_TT_nldm_2*.lib*)))

$(XCHECK_DIR)/cells.v: tb/gate/cell_models.py
	mkdir -p $(XCHECK_DIR)
	yosys -q -l $(XCHECK_DIR)/cells.log -p "$(foreach lib,$(XCHECK_CELL_LIBS),read_liberty -ignore_miss_func $(lib);) \
		write_verilog -noattr $@.raw"
	$(PYTHON) tb/gate/cell_models.py $@.raw --liberty $(XCHECK_CELL_LIBS) --output $@
	rm $@.raw

# $(call xcheck_netlists,NAME,TOP,ENGINE,PLUSARGS) builds the bench on two netlists and runs it
xcheck_netlists = for netlist in $(2) $(3); do \
		test -f $$netlist || { echo "$(1): FAIL, no netlist at $$netlist"; exit 1; }; \
	done; \
	iverilog -g2012 -o $(XCHECK_DIR)/$(1).vvp -s dq_quant_xcheck_tb $(XCHECK_BENCH) \
		$(2) $(3) $(XCHECK_MODELS) $(XCHECK_DIR)/cells.v || { echo "$(1): FAIL, the bench does not build"; exit 1; }; \
	$(call XCHECK_RUN,$(XCHECK_DIR)/$(1).vvp,+skip_level_data $(4),$(XCHECK_DIR)/$(1).log)

xcheck-netlist: $(XCHECK_DIR)/cells.v $(XCHECK_BENCH) $(XCHECK_MODELS) ## the four-state run on the synthesized netlists, lvl_data aside
	@$(call xcheck_netlists,xcheck-netlist,$(XCHECK_TOP_NETLIST),$(XCHECK_ENGINE_NETLIST)); \
	if [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck-netlist.log; then echo "xcheck-netlist: PASS"; \
	else echo "xcheck-netlist: FAIL, exit $$status, log in $(XCHECK_DIR)/xcheck-netlist.log"; exit 1; fi

# The final netlists hold the scan flops, the tree's buffers and the ECO's cells.
# After the functional run the bench flushes the chains (scan_en high, scan_in
# low) and judges scan_out there. +flush_cycles=N sets the flush's core edges.
XCHECK_FINAL_TOP = $(BUILD)/dq_quant/final.v
XCHECK_FINAL_ENGINE = $(BUILD)/dq_engine/final.v
# A flush far shorter than the longest chain (1180 flops) must leave scan_out unknown.
XCHECK_SHORT_FLUSH := 10

.PHONY: xcheck-final xcheck-final-broken xcheck-final-short-flush
xcheck-final: $(XCHECK_DIR)/cells.v $(XCHECK_BENCH) $(XCHECK_MODELS) $(XCHECK_FINAL_TOP) $(XCHECK_FINAL_ENGINE) ## the four-state run on both final netlists, lvl_data aside, scan_out after a flush of the chains
	@$(call xcheck_netlists,xcheck-final,$(XCHECK_FINAL_TOP),$(XCHECK_FINAL_ENGINE)); \
	if [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck-final.log; then echo "xcheck-final: PASS"; \
	else echo "xcheck-final: FAIL, exit $$status, log in $(XCHECK_DIR)/xcheck-final.log"; exit 1; fi

xcheck-final-broken: $(XCHECK_DIR)/cells.v $(XCHECK_BENCH) $(XCHECK_MODELS) $(XCHECK_FINAL_TOP) $(XCHECK_FINAL_ENGINE) ## the four-state run on the final netlists must fail with the resets never asserted
	@$(call xcheck_netlists,xcheck-final-broken,$(XCHECK_FINAL_TOP),$(XCHECK_FINAL_ENGINE),+no_reset); \
	if [ $$status -ne 0 ] && grep -q -E '^XCHECK FAIL [1-9][0-9]* unknown control' $(XCHECK_DIR)/xcheck-final-broken.log; then \
		echo "xcheck-final-broken: the check failed on unknown control outputs, as it must"; \
	else echo "xcheck-final-broken: expected a failure on unknown control outputs, got exit $$status"; exit 1; fi

xcheck-final-short-flush: $(XCHECK_DIR)/cells.v $(XCHECK_BENCH) $(XCHECK_MODELS) $(XCHECK_FINAL_TOP) $(XCHECK_FINAL_ENGINE) ## the four-state run on the final netlists must fail with a flush far shorter than the longest chain
	@$(call xcheck_netlists,xcheck-final-short-flush,$(XCHECK_FINAL_TOP),$(XCHECK_FINAL_ENGINE),+flush_cycles=$(XCHECK_SHORT_FLUSH)); \
	if [ $$status -ne 0 ] && grep -q -E '^XCHECK FAIL .* [1-9][0-9]* unknown scan outputs after the flush' $(XCHECK_DIR)/xcheck-final-short-flush.log; then \
		echo "xcheck-final-short-flush: the check failed on unknown scan outputs, as it must"; \
	else echo "xcheck-final-short-flush: expected a failure on unknown scan outputs, got exit $$status"; exit 1; fi
