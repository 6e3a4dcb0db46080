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

.PHONY: signoff signoff-engine signoff-top signoff-project signoff-validate release release-engine release-top
# The top is built on the committed engine views, so the two levels build side by
# side, and the top waits for the engine only at its last stage, for the GDS.
# Once the engine's views as built are found equal to the committed ones, the
# engine's sign-off runs go first: the top's check of its levels needs a passing
# run of the engine on the same GDS, and each run empties its folder as it
# starts, so a top run beside the engine's found none (the clean build of R33).
# The top's runs and the power runs then go side by side, with the release runs
# when RELEASE=1, and then the rest of the project's checks.
RELEASE ?=
signoff: ## both levels to GDS, the whole sign-off of each, then the project's own checks (RELEASE=1: the release runs too)
	@failed=""; \
	$(MAKE) --no-print-directory -j2 -k views-engine final-top || failed="$$failed views-engine/final-top"; \
	$(MAKE) --no-print-directory check-engine-views || failed="$$failed check-engine-views"; \
	$(MAKE) --no-print-directory -j2 -k signoff-engine $(if $(RELEASE),release-engine) \
	  || failed="$$failed signoff-engine$(if $(RELEASE),/release-engine)"; \
	$(MAKE) --no-print-directory -j3 -k signoff-top power-ratios $(if $(RELEASE),release-top) \
	  || failed="$$failed signoff-top/power-ratios$(if $(RELEASE),/release-top)"; \
	$(MAKE) --no-print-directory signoff-project || failed="$$failed signoff-project"; \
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

# The release runs keep folders of their own, so that they stand beside the
# plain runs, whose folders flat timing reads.
release: ## the release runs of both levels, the engine's first (see signoff)
	@failed=""; \
	$(MAKE) --no-print-directory release-engine || failed="$$failed release-engine"; \
	$(MAKE) --no-print-directory release-top || failed="$$failed release-top"; \
	if [ -n "$$failed" ]; then echo "release: failed:$$failed"; exit 1; fi

release-engine: $(ENGINE_DIR)/final.gds ## release run of dq_engine, in build/signoff/dq_engine.release
	$(SIGNOFF) run signoff/dq_engine.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/dq_engine.release

release-top: $(TOP_DIR)/final.gds ## release run of dq_quant, in build/signoff/dq_quant.release
	$(SIGNOFF) run signoff/dq_quant.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/dq_quant.release

signoff-validate: ## read both sign-off configurations
	$(SIGNOFF) validate signoff/dq_engine.toml
	$(SIGNOFF) validate signoff/dq_quant.toml
