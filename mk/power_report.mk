# Power report: doc/power.rst from the power runs of make power-ratios

POWER_REPORT := doc/power.rst
POWER_REPORT_BROKEN := $(POWER_DIR)/broken
POWER_RUNS_DONE := $(foreach test,$(POWER_TESTS),$(POWER_DIR)/$(test).power.json)

.PHONY: power-report power-report-broken

# $(call power_report,DIRECTORY OF LOGS AND LISTINGS,OUTPUT)
power_report = $(PYTHON) $(GATE_TB)/power_report.py \
	$(foreach test,$(POWER_TESTS),--$(subst _,-,$(test)) $(POWER_DIR)/$(test).power.json $(1)/$(test).sta.log \
		$(1)/$(test).instances.tsv $(POWER_DIR)/$(test).window) \
	--idle-limit $(IDLE_LIMIT) --one-engine-limit $(ONE_ENGINE_LIMIT) \
	--parasitics $(POWER_DIR)/dq_quant.spef.source $(POWER_DIR)/dq_engine.spef.source \
	--design design.json --signoff signoff/dq_quant.toml signoff/dq_engine.toml \
	--run "$(POWER_RUN)" --commit "$(POWER_COMMIT)" --output $(2)

# The run and commit of the simulated databases are named on the command line,
# since nothing in the build folder records them.
power-report: $(POWER_RUNS_DONE) $(GATE_TB)/power_report.py ## write doc/power.rst from the power runs; give POWER_RUN and POWER_COMMIT
	$(call power_report,$(POWER_DIR),$(POWER_REPORT))

# One listing loses an engine, and another loses the engines' activity (its log
# is made to agree), so the share of pins from the dump falls under the bar.
power-report-broken: $(POWER_RUNS_DONE) $(GATE_TB)/power_report.py ## the power report must refuse a listing without an engine or without activity
	rm -rf $(POWER_REPORT_BROKEN)
	mkdir -p $(POWER_REPORT_BROKEN)/engine $(POWER_REPORT_BROKEN)/activity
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
	@echo "power-report-broken: the report refused both listings, as it must"
