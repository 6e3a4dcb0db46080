# Clock-gate rules of the top bench, on every run of the RTL and against forced enables

GATE_RULES_DIR ?= $(BUILD)/gate_rules
GATE_RULES_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
GATE_RULES_MODELS := models/fakeram_256x64.v models/fakeregfile_64x64.v tb/cells/asap7_icg.sv
GATE_RULES_BENCH := tb/dq_quant_tb.sv tb/dq_gate_checks.sv tb/dq_gate_faults.sv

# fault, the run that meets it, and the start of the rule's message
GATE_FAULTS := census:protocol:clock-gate.rules.found \
	reset:workload:closed.during.core.reset \
	idle:idle:open.in.idle \
	stage:one_engine:opened.for.cycle.3.with.no.coefficient \
	lambda_row:one_engine:opened.with.no.write \
	rate_row:one_engine:opened.again

$(GATE_RULES_DIR)/bench: design.json $(GATE_RULES_RTL) $(GATE_RULES_MODELS) $(GATE_RULES_BENCH)
	rm -rf $(GATE_RULES_DIR)/obj
	mkdir -p $(GATE_RULES_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
		--top-module dq_quant_tb -Mdir $(GATE_RULES_DIR)/obj -o bench \
		$(GATE_RULES_RTL) $(GATE_RULES_MODELS) $(GATE_RULES_BENCH) \
		> $(GATE_RULES_DIR)/build.log 2>&1 || { tail -20 $(GATE_RULES_DIR)/build.log; exit 1; }
	cp $(GATE_RULES_DIR)/obj/bench $@

.PHONY: gate-rules gate-rules-broken
gate-rules: $(GATE_RULES_DIR)/bench ## every bench run on the RTL with the clock-gate rules bound in
	@failed=""; \
	while read -r plusargs; do \
		name=$$(echo $$plusargs | tr -d '+' | tr ' ' ','); log=$(GATE_RULES_DIR)/run.$$name.log; \
		$< $$plusargs +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1; status=$$?; \
		if [ $$status -eq 0 ] && [ "$$(grep '^BENCH' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
			echo "gate-rules: $$name passes"; \
		else echo "gate-rules: $$name fails: $$(grep -m1 '^BENCH FAIL' $$log || echo exit $$status)"; failed="$$failed $$name"; fi; \
	done < <($(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'); \
	if [ -n "$$failed" ]; then echo "gate-rules: failed:$$failed"; exit 1; fi

# Every fault must end its run in BENCH FAIL with its own rule's message, and the
# same build must pass the run with no fault.
gate-rules-broken: $(GATE_RULES_DIR)/bench ## the bench's clock-gate rules must fail on each forced enable
	@failed=0; \
	$< +test=idle +period_ns=$(CORE_PERIOD_NS) > $(GATE_RULES_DIR)/none.log 2>&1; \
	if grep -qx "BENCH PASS" $(GATE_RULES_DIR)/none.log && ! grep -q "BENCH FAIL" $(GATE_RULES_DIR)/none.log; then \
		echo "gate-rules-broken: no fault, test=idle passes"; \
	else echo "gate-rules-broken: test=idle fails with no fault"; failed=1; fi; \
	for entry in $(GATE_FAULTS); do \
		fault=$${entry%%:*}; rest=$${entry#*:}; test=$${rest%%:*}; rule=$$(echo $${rest#*:} | tr . ' '); \
		log=$(GATE_RULES_DIR)/$$fault.log; \
		$< +test=$$test +gate_fault=$$fault +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1; \
		line=$$(grep -m1 "^BENCH FAIL" $$log); \
		if echo "$$line" | grep -q "$$rule"; then echo "gate-rules-broken: $$fault: $$line"; \
		else echo "gate-rules-broken: $$fault: expected '$$rule', got '$${line:-no failure}'"; failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi; \
	echo "gate-rules-broken: every rule failed on its forced enable, as it must"
