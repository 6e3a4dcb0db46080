# Continuous integration

CI_STEPS := test-model bench-engine bench-top gate-rules-broken xcheck xcheck-broken place-engine early-engine synth-top early-top check-floorplan check-floorplan-broken check-gating check-gating-bypassed

# Every step runs even after a failure, so one landing shows all that is broken.
.PHONY: ci
ci: ## every CI step in order, then the count passed and failed
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    failures="$$failures $$step"; \
	  fi; \
	done; \
	if [ -n "$$failures" ]; then echo "failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
