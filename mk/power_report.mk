# Power report: doc/power.rst from the power runs of make power-ratios

POWER_REPORT := doc/power.rst
POWER_REPORT_BROKEN := $(POWER_DIR)/broken
POWER_RUNS_DONE := $(foreach test,$(POWER_TESTS),$(POWER_DIR)/$(test).power.json)
POWER_BEFORE ?= doc/power_release_1.0.1.json
POWER_SUMMARY_DIR ?= $(POWER_DIR)
POWER_SUMMARY ?= $(POWER_DIR)/summary.json

.PHONY: power-report power-report-broken power-summary

# $(call power_report,DIRECTORY OF LOGS AND LISTINGS,OUTPUT,SUMMARY BEFORE OR NOTHING)
power_report = $(PYTHON) $(GATE_TB)/power_report.py \
	$(foreach test,$(POWER_TESTS),--$(subst _,-,$(test)) $(POWER_DIR)/$(test).power.json $(1)/$(test).sta.log \
		$(1)/$(test).instances.tsv $(POWER_DIR)/$(test).window) \
	--idle-limit $(IDLE_LIMIT) --one-engine-limit $(ONE_ENGINE_LIMIT) \
	--parasitics $(POWER_DIR)/dq_quant.spef.source $(POWER_DIR)/dq_engine.spef.source \
	--design design.json --signoff signoff/dq_quant.toml signoff/dq_engine.toml \
	--run "$(POWER_RUN)" --commit "$(POWER_COMMIT)" $(if $(3),--before $(3)) --output $(2)

# The run and commit of the simulated databases are named on the command line,
# since nothing in the build folder records them.
power-report: $(POWER_RUNS_DONE) $(GATE_TB)/power_report.py ## write doc/power.rst from the power runs; give POWER_RUN and POWER_COMMIT, and POWER_BEFORE= for no comparison
	$(call power_report,$(POWER_DIR),$(POWER_REPORT),$(POWER_BEFORE))

# Every file comes from POWER_SUMMARY_DIR, so another build's runs can be
# summarized from wherever they are kept.
power-summary: $(foreach test,$(POWER_TESTS),$(POWER_SUMMARY_DIR)/$(test).power.json) $(GATE_TB)/power_report.py ## summarize the power runs in POWER_SUMMARY_DIR into POWER_SUMMARY; give POWER_RUN and POWER_COMMIT
	$(PYTHON) $(GATE_TB)/power_report.py \
		$(foreach test,$(POWER_TESTS),--$(subst _,-,$(test)) $(foreach file,power.json sta.log instances.tsv window,\
			$(POWER_SUMMARY_DIR)/$(test).$(file))) \
		--parasitics $(POWER_SUMMARY_DIR)/dq_quant.spef.source $(POWER_SUMMARY_DIR)/dq_engine.spef.source \
		--design design.json --run "$(POWER_RUN)" --commit "$(POWER_COMMIT)" --summary-output $(POWER_SUMMARY)

# One listing loses an engine, and another loses the engines' activity (its log
# is made to agree), so the share of pins from the dump falls under the bar.
# The summary before loses the figures of an engine in its full-load run.
power-report-broken: $(POWER_RUNS_DONE) $(GATE_TB)/power_report.py ## the power report must refuse a listing without an engine or without activity, and a summary before without an engine
	@test -n "$(POWER_BEFORE)" || { echo "power-report-broken: no POWER_BEFORE summary to damage"; exit 1; }
	rm -rf $(POWER_REPORT_BROKEN)
	mkdir -p $(POWER_REPORT_BROKEN)/engine $(POWER_REPORT_BROKEN)/activity $(POWER_REPORT_BROKEN)/before
	$(PYTHON) -c 'import json, sys; summary = json.load(open(sys.argv[1])); \
		del summary["runs"]["workload"]["levels_w"]["u_engine3"]; \
		open(sys.argv[2], "w").write(json.dumps(summary, indent=2) + "\n")' \
		$(POWER_BEFORE) $(POWER_REPORT_BROKEN)/before/summary.json
	cp $(foreach test,$(POWER_TESTS),$(POWER_DIR)/$(test).sta.log $(POWER_DIR)/$(test).instances.tsv) $(POWER_REPORT_BROKEN)/engine
	cp $(foreach test,$(POWER_TESTS),$(POWER_DIR)/$(test).sta.log $(POWER_DIR)/$(test).instances.tsv) $(POWER_REPORT_BROKEN)/activity
	awk -F'\t' '$$1 != "u_engine3"' $(POWER_DIR)/one_engine.instances.tsv > $(POWER_REPORT_BROKEN)/engine/one_engine.instances.tsv
	awk 'BEGIN { FS = OFS = "\t" } $$1 == "level" { for (i = 1; i <= NF; i++) column[$$i] = i } \
		$$1 ~ /^u_engine/ { $$column["pins_annotated"] = 0; $$column["charged_vcd"] = 0; $$column["clock_pins_annotated"] = 0 } 1' \
		$(POWER_DIR)/workload.instances.tsv > $(POWER_REPORT_BROKEN)/activity/workload.instances.tsv
	read annotated pins < <(awk -F'\t' '$$1 == "level" { for (i = 1; i <= NF; i++) column[$$i] = i; next } \
		/^[^#]/ { annotated += $$column["pins_annotated"]; pins += $$column["pins"] } END { print annotated, pins }' \
		$(POWER_REPORT_BROKEN)/activity/workload.instances.tsv); \
	sed -e "s/^vcd .*/vcd         $$annotated/" -e "s/^unannotated .*/unannotated $$((pins - annotated))/" \
		$(POWER_DIR)/workload.sta.log > $(POWER_REPORT_BROKEN)/activity/workload.sta.log
	@if $(call power_report,$(POWER_REPORT_BROKEN)/engine,$(POWER_REPORT_BROKEN)/engine/power.rst) \
		> $(POWER_REPORT_BROKEN)/engine/report.log; then \
		echo "power-report-broken: the report took a listing without u_engine3"; exit 1; fi; cat $(POWER_REPORT_BROKEN)/engine/report.log
	@grep -q "report_power" $(POWER_REPORT_BROKEN)/engine/report.log \
		|| { echo "power-report-broken: the listing without u_engine3 failed for another reason"; exit 1; }
	@if $(call power_report,$(POWER_REPORT_BROKEN)/activity,$(POWER_REPORT_BROKEN)/activity/power.rst) \
		> $(POWER_REPORT_BROKEN)/activity/report.log; then \
		echo "power-report-broken: the report took a listing with the engines unannotated"; exit 1; fi; cat $(POWER_REPORT_BROKEN)/activity/report.log
	@grep -q "under 95%" $(POWER_REPORT_BROKEN)/activity/report.log \
		|| { echo "power-report-broken: the unannotated listing failed for another reason"; exit 1; }
	@if $(call power_report,$(POWER_DIR),$(POWER_REPORT_BROKEN)/before/power.rst,$(POWER_REPORT_BROKEN)/before/summary.json) \
		> $(POWER_REPORT_BROKEN)/before/report.log; then \
		echo "power-report-broken: the report took a summary before without u_engine3"; exit 1; fi; cat $(POWER_REPORT_BROKEN)/before/report.log
	@grep -q "no 'u_engine3' in the levels of the workload run" $(POWER_REPORT_BROKEN)/before/report.log \
		|| { echo "power-report-broken: the summary before without u_engine3 failed for another reason"; exit 1; }
	@echo "power-report-broken: the report refused both listings and the summary, as it must"
