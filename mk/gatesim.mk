# Gate-level simulation: scan shift through every chain, and power ratios

# Both checks run on the final databases unless told otherwise, for example
# ENGINE_DB=build/dq_engine/placed.odb TOP_DB=build/dq_quant/placed.odb.
ENGINE_DB ?= $(BUILD)/dq_engine/final.odb
TOP_DB ?= $(BUILD)/dq_quant/final.odb
LEVEL ?= dq_engine dq_quant

GATE_DIR := $(BUILD)/gatesim
SCAN_DIR := $(GATE_DIR)/scan
POWER_DIR := $(BUILD)/power
GATE_TB := tb/gate
GATE_PLATFORM = $(FLOW_HOME)/platforms/asap7

GATE_NETLIST_dq_engine := $(GATE_DIR)/netlists/dq_engine.v
GATE_NETLIST_dq_quant := $(GATE_DIR)/netlists/dq_quant.v
GATE_CELLS := $(GATE_DIR)/cells.v

# netlists of each level's simulation, the level's own first
GATE_NETLISTS_dq_engine := $(GATE_NETLIST_dq_engine)
GATE_NETLISTS_dq_quant := $(GATE_NETLIST_dq_quant) $(GATE_NETLIST_dq_engine)
GATE_MODELS_dq_engine := $(ROOT)/models/fakeregfile_64x64.v
GATE_MODELS_dq_quant := $(ROOT)/models/fakeregfile_64x64.v $(ROOT)/models/fakeram_256x64.v

# chain counts and clocks come from the package and design.json
GATE_CHAINS_dq_engine := $(shell sed -n 's/.*ENGINE_CHAINS = \([0-9]*\);/\1/p' rtl/dq_pkg.sv)
GATE_CHAINS_dq_quant := $(shell sed -n 's/.*TOP_CHAINS = \([0-9]*\);/\1/p' rtl/dq_pkg.sv)
GATE_PERIOD = $(shell $(PYTHON) -c "import json; print('%g' % ($(2) * next(c['period_ns'] for c in json.load(open('design.json'))['clocks'] if c['port'] == '$(1)')))")
CORE_PERIOD_NS := $(call GATE_PERIOD,clk_core,1)
CORE_PERIOD_PS := $(call GATE_PERIOD,clk_core,1000)
CFG_PERIOD_PS := $(call GATE_PERIOD,clk_cfg,1000)

# typical corner, every threshold voltage the flow uses
GATE_CELL_LIBS = $(sort $(wildcard $(GATE_PLATFORM)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_TT_nldm_2*.lib*))
GATE_LIBS = $(GATE_CELL_LIBS) $(GATE_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib $(GATE_PLATFORM)/lib/NLDM/fakeram_256x64.lib

GATE_VERILATOR := verilator -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-PINMISSING \
	--x-initial unique --x-assign unique -j $(THREADS)

.PHONY: scan-sim scan-sim-dq_engine scan-sim-dq_quant scan-sim-broken power-ratios power-ratios-broken
.PRECIOUS: $(GATE_DIR)/netlists/%.stamp $(GATE_DIR)/netlists/%.v $(POWER_DIR)/%.window $(POWER_DIR)/%.vcd $(POWER_DIR)/%.spef $(POWER_DIR)/%.power.json

# ---------------------------------------------------------------- netlists

# A stamp per level holds the database's path and time, so that a switch
# between databases writes the netlist again even when the new one is older.
$(GATE_DIR)/netlists/%.stamp: FORCE
	@mkdir -p $(@D)
	@db=$(if $(filter dq_engine,$*),$(ENGINE_DB),$(TOP_DB)); \
	test -f $$db || { echo "gatesim: no database at $$db"; exit 1; }; \
	echo "$$(realpath $$db) $$(stat -c %Y $$db)" > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GATE_DIR)/netlists/%.v: $(GATE_DIR)/netlists/%.stamp $(GATE_TB)/write_netlist.tcl
	GATE_DB=$$(cut -d' ' -f1 $<) GATE_NETLIST=$@ openroad -no_splash -exit $(GATE_TB)/write_netlist.tcl

$(GATE_CELLS): $(GATE_TB)/cell_models.py
	@mkdir -p $(@D)
	yosys -q -p "$(foreach lib,$(GATE_CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.raw"
	$(PYTHON) $(GATE_TB)/cell_models.py $@.raw --liberty $(GATE_CELL_LIBS) --output $@
	rm $@.raw

# ---------------------------------------------------------------- scan shift

scan-sim: $(addprefix scan-sim-,$(LEVEL)) ## shift a pattern through every scan chain of each LEVEL's netlist

# $(call scan_walk,LEVEL,NETLISTS,TABLE) derives each chain's length and parity from the netlist
scan_walk = $(PYTHON) $(GATE_TB)/scan_chains.py $(2) --top $(1) --chains $(GATE_CHAINS_$(1)) --table $(3)

# $(call scan_build,LEVEL,NETLISTS,DIRECTORY)
scan_build = $(GATE_VERILATOR) --binary --timing --timescale 1ns/1ps --top-module dq_scan_tb \
	$(if $(filter dq_quant,$(1)),-DDQ_SCAN_TOP) -Mdir $(3) -o scan \
	$(ROOT)/rtl/dq_pkg.sv $(ROOT)/$(GATE_TB)/dq_scan_tb.sv $(abspath $(2)) $(abspath $(GATE_CELLS)) \
	$(ROOT)/tb/cells/asap7_icg.sv $(GATE_MODELS_$(1)) > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }

# Random initial flop values stand in for X, since a two-state run has none:
# a chain whose output depends on a flop that was never loaded shows wrong bits.
scan_run = $(1)/scan +chains=$(2) +verilator+rand+reset+2 +verilator+seed+7 > $(3); \
	grep -E "^(chain|SCAN)" $(3); grep -qx "SCAN PASS" $(3)

define scan_level
scan-sim-$(1): $(SCAN_DIR)/$(1)/scan
	$$(call scan_run,$(SCAN_DIR)/$(1),$(SCAN_DIR)/$(1)/chains.txt,$(SCAN_DIR)/$(1)/run.log)

$(SCAN_DIR)/$(1)/chains.txt: $(GATE_NETLISTS_$(1)) $(GATE_TB)/scan_chains.py $(GATE_TB)/netlist.py
	@mkdir -p $$(@D)
	$$(call scan_walk,$(1),$(GATE_NETLISTS_$(1)),$$@.new) | tee $(SCAN_DIR)/$(1)/walk.log
	mv $$@.new $$@

$(SCAN_DIR)/$(1)/scan: $(SCAN_DIR)/$(1)/chains.txt $(GATE_CELLS) $(GATE_TB)/dq_scan_tb.sv rtl/dq_pkg.sv
	rm -rf $(SCAN_DIR)/$(1)/obj
	$$(call scan_build,$(1),$(GATE_NETLISTS_$(1)),$(SCAN_DIR)/$(1)/obj)
	cp $(SCAN_DIR)/$(1)/obj/scan $$@
endef
$(foreach level,dq_engine dq_quant,$(eval $(call scan_level,$(level))))

# One SI pin of the engine is tied low in a copy of its netlist. The walk of the
# copy must report the break, and the shift of the copy, checked against the
# chains of the intact netlist, must fail.
BROKEN_DIR := $(SCAN_DIR)/broken

scan-sim-broken: $(SCAN_DIR)/dq_engine/chains.txt $(GATE_CELLS) ## both scan checks must fail on an engine netlist with one chain cut
	@mkdir -p $(BROKEN_DIR)
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(GATE_NETLIST_dq_engine) > $(BROKEN_DIR)/dq_engine.v
	@! cmp -s $(GATE_NETLIST_dq_engine) $(BROKEN_DIR)/dq_engine.v || { echo "scan-sim-broken: no SI pin to cut"; exit 1; }
	@diff $(GATE_NETLIST_dq_engine) $(BROKEN_DIR)/dq_engine.v || true
	@if $(call scan_walk,dq_engine,$(BROKEN_DIR)/dq_engine.v,$(BROKEN_DIR)/chains.txt); then \
		echo "scan-sim-broken: the walk passed the cut netlist"; exit 1; fi
	rm -rf $(BROKEN_DIR)/obj
	$(call scan_build,dq_engine,$(BROKEN_DIR)/dq_engine.v,$(BROKEN_DIR)/obj)
	@if $(call scan_run,$(BROKEN_DIR)/obj,$(SCAN_DIR)/dq_engine/chains.txt,$(BROKEN_DIR)/run.log); then \
		echo "scan-sim-broken: the shift passed the cut netlist"; exit 1; fi
	@echo "scan-sim-broken: the walk and the shift both failed on the cut netlist, as they must"

# ---------------------------------------------------------------- power

POWER_TESTS := workload idle one_engine
IDLE_LIMIT ?= 0.15
ONE_ENGINE_LIMIT ?= 0.40
POWER_GATE := $(POWER_DIR)/gate
POWER_BENCH := $(POWER_DIR)/bench

# The netlist is compiled on its own with tracing and linked under the bench.
$(POWER_GATE)/libVgate.a: $(GATE_NETLIST_dq_quant) $(GATE_NETLIST_dq_engine) $(GATE_CELLS) \
		$(GATE_TB)/dq_gate_link.cpp $(GATE_TB)/gate.vlt
	rm -rf $(POWER_GATE)
	mkdir -p $(POWER_DIR)
	$(GATE_VERILATOR) --cc --build --trace --trace-underscore --prefix Vgate --top-module dq_quant \
		-Mdir $(POWER_GATE) $(ROOT)/$(GATE_TB)/gate.vlt $(abspath $(GATE_NETLIST_dq_quant) $(GATE_NETLIST_dq_engine)) \
		$(abspath $(GATE_CELLS)) $(ROOT)/tb/cells/asap7_icg.sv $(GATE_MODELS_dq_quant) $(ROOT)/$(GATE_TB)/dq_gate_link.cpp \
		-MAKEFLAGS "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1" > $(POWER_DIR)/gate.log 2>&1 || { tail -20 $(POWER_DIR)/gate.log; exit 1; }

$(POWER_BENCH)/bench: $(POWER_GATE)/libVgate.a tb/dq_quant_tb.sv $(GATE_TB)/dq_quant_link.sv rtl/dq_pkg.sv
	rm -rf $(POWER_BENCH)
	$(GATE_VERILATOR) --binary --timing --timescale 1ns/1ps --top-module dq_quant_tb -I$(ROOT)/tb -I$(ROOT)/rtl \
		-Mdir $(POWER_BENCH) -o bench $(ROOT)/rtl/dq_pkg.sv $(ROOT)/tb/dq_quant_tb.sv $(ROOT)/$(GATE_TB)/dq_quant_link.sv \
		-LDFLAGS "$(abspath $(POWER_GATE))/libVgate.a $(abspath $(POWER_GATE))/libverilated.a" \
		-MAKEFLAGS "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1" > $(POWER_DIR)/bench.log 2>&1 || { tail -20 $(POWER_DIR)/bench.log; exit 1; }

# The bench prints its window at the end of a run, so a first run finds the
# window and a second one dumps it. Both must pass and agree on the window.
$(POWER_DIR)/%.window: $(POWER_BENCH)/bench $(GATE_TB)/bench_window.py
	$(POWER_BENCH)/bench +test=$* +period_ns=$(CORE_PERIOD_NS) > $(POWER_DIR)/$*.log
	$(PYTHON) $(GATE_TB)/bench_window.py $* $(POWER_DIR)/$*.log --period-ns $(CORE_PERIOD_NS) > $@

$(POWER_DIR)/%.vcd: $(POWER_DIR)/%.window $(GATE_TB)/vcd_pins.py $(GATE_TB)/netlist.py
	read start end < $<; $(POWER_BENCH)/bench +test=$* +period_ns=$(CORE_PERIOD_NS) \
		+dump_file=$(POWER_DIR)/$*.nets.vcd +dump_start_ns=$$start +dump_end_ns=$$end > $(POWER_DIR)/$*.dump.log
	$(PYTHON) $(GATE_TB)/bench_window.py $* $(POWER_DIR)/$*.dump.log --period-ns $(CORE_PERIOD_NS) | cmp - $<
	$(PYTHON) $(GATE_TB)/vcd_pins.py $(POWER_DIR)/$*.nets.vcd $(GATE_NETLIST_dq_quant) $(GATE_NETLIST_dq_engine) \
		--top dq_quant --scope dq_quant/dq_quant --output $@
	rm $(POWER_DIR)/$*.nets.vcd

# Before routing, the wires are estimated from placement, and before the clock
# tree the clocks are ideal.
$(POWER_DIR)/%.spef: $(GATE_DIR)/netlists/%.v $(GATE_TB)/parasitics.tcl
	@mkdir -p $(@D)
	GATE_DB=$$(cut -d' ' -f1 $(GATE_DIR)/netlists/$*.stamp) GATE_SPEF=$@ GATE_LIBS="$(GATE_LIBS)" PLATFORM_DIR=$(GATE_PLATFORM) \
		openroad -no_splash -exit $(GATE_TB)/parasitics.tcl > $(POWER_DIR)/$*.spef.log 2>&1 || { tail -20 $(POWER_DIR)/$*.spef.log; exit 1; }

$(POWER_DIR)/%.power.json: $(POWER_DIR)/%.vcd $(POWER_DIR)/dq_quant.spef $(POWER_DIR)/dq_engine.spef $(GATE_TB)/power.tcl \
		$(GATE_TB)/power_instances.tcl
	POWER_LIBS="$(GATE_LIBS)" POWER_TOP_NETLIST=$(GATE_NETLIST_dq_quant) POWER_ENGINE_NETLIST=$(GATE_NETLIST_dq_engine) \
	POWER_INSTANCES=$(POWER_DIR)/$*.instances.tsv \
	POWER_CORE_PERIOD=$(CORE_PERIOD_PS) POWER_CFG_PERIOD=$(CFG_PERIOD_PS) \
	POWER_TOP_SPEF=$(POWER_DIR)/dq_quant.spef POWER_ENGINE_SPEF=$(POWER_DIR)/dq_engine.spef \
	POWER_PROPAGATED=$$(grep -q "clock tree" $(POWER_DIR)/dq_quant.spef.source && echo 1 || echo 0) \
	POWER_VCD=$< POWER_RESULT=$@ sta -no_init -no_splash -exit $(GATE_TB)/power.tcl > $(POWER_DIR)/$*.sta.log 2>&1 \
		|| { tail -20 $(POWER_DIR)/$*.sta.log; exit 1; }

# $(call power_ratios,IDLE_RUN,OUTPUT)
power_ratios = $(PYTHON) $(GATE_TB)/power_ratios.py \
	--workload $(POWER_DIR)/workload.power.json $(POWER_DIR)/workload.sta.log "$$(cat $(POWER_DIR)/workload.window)" \
	--idle $(POWER_DIR)/$(1).power.json $(POWER_DIR)/$(1).sta.log "$$(cat $(POWER_DIR)/$(1).window)" \
	--one-engine $(POWER_DIR)/one_engine.power.json $(POWER_DIR)/one_engine.sta.log "$$(cat $(POWER_DIR)/one_engine.window)" \
	--idle-limit $(IDLE_LIMIT) --one-engine-limit $(ONE_ENGINE_LIMIT) \
	--describe "$$(cat $(GATE_DIR)/netlists/dq_quant.stamp $(GATE_DIR)/netlists/dq_engine.stamp | cut -d' ' -f1 | paste -sd' '), parasitics $$(cat $(POWER_DIR)/dq_quant.spef.source)" \
	--output $(2)

power-ratios: $(foreach test,$(POWER_TESTS),$(POWER_DIR)/$(test).power.json) $(GATE_TB)/power_ratios.py ## idle and one-engine power against full load, from gate-level activity
	$(call power_ratios,idle,$(POWER_DIR)/ratios.json)

# The workload window stands in for the idle one, so the idle ratio is 100%.
power-ratios-broken: $(foreach test,$(POWER_TESTS),$(POWER_DIR)/$(test).power.json) $(GATE_TB)/power_ratios.py ## the ratio check must fail with the workload taken as idle
	@if $(call power_ratios,workload,$(POWER_DIR)/ratios_broken.json); then \
		echo "power-ratios-broken: the check passed"; exit 1; fi
	@echo "power-ratios-broken: the check failed, as it must"
