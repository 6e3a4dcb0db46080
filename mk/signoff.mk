# Sign-off runs of both levels

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= $(THREADS)

# checks that CI runs on the RTL, coverage from the RTL freeze on
BENCH_CHECKS := lock,design,bench,mutants,coverage

.PHONY: bench bench-engine bench-top
bench: bench-engine bench-top ## RTL checks of both levels (lock, design, bench, mutants, coverage)

bench-engine: ## RTL checks of dq_engine
	$(SIGNOFF) run signoff/dq_engine.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff/dq_engine.bench -j $(SIGNOFF_JOBS)

bench-top: ## RTL checks of dq_quant
	$(SIGNOFF) run signoff/dq_quant.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff/dq_quant.bench -j $(SIGNOFF_JOBS)

# The engine is judged on its placed database, the top on its synthesized netlist.
.PHONY: early early-engine early-top
early: early-engine early-top ## constraints and taps of both levels before routing

early-engine: ## constraints and taps of the placed dq_engine
	$(SIGNOFF) run signoff/dq_engine.toml --early $(BUILD)/dq_engine/placed.odb -j $(SIGNOFF_JOBS)

early-top: $(VIEWS_PLACED)/dq_engine.lef ## constraints of the synthesized dq_quant, on the placed engine's views
	$(SIGNOFF) run signoff/dq_quant.toml --early $(BUILD)/dq_quant/synth.v -j $(SIGNOFF_JOBS) \
		-D engine_views=$(VIEWS_PLACED)

.PHONY: signoff signoff-engine signoff-top signoff-project signoff-validate
# The engine's sign-off run and the top's build from its clock tree on both wait
# only for the engine's GDS and views, so they run side by side.
signoff: ## both levels to GDS, the whole sign-off of each, then the project's own checks
	@failed=""; \
	$(MAKE) --no-print-directory -j2 -k signoff-engine final-top || failed="$$failed signoff-engine/final-top"; \
	for step in signoff-top signoff-project; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

PROJECT_CHECKS := check-final flat-timing scan-sim power-ratios xcheck-final

signoff-project: ## the project's own checks on both final databases
	@failed=""; \
	for step in $(PROJECT_CHECKS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-project: failed:$$failed"; exit 1; fi

signoff-engine: $(ENGINE_DIR)/final.gds ## whole sign-off run of dq_engine, built to GDS first
	$(SIGNOFF) run signoff/dq_engine.toml -j $(SIGNOFF_JOBS)

signoff-top: $(TOP_DIR)/final.gds ## whole sign-off run of dq_quant, built to GDS first
	$(SIGNOFF) run signoff/dq_quant.toml -j $(SIGNOFF_JOBS)

signoff-validate: ## read both sign-off configurations
	$(SIGNOFF) validate signoff/dq_engine.toml
	$(SIGNOFF) validate signoff/dq_quant.toml
