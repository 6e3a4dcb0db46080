# Reference model, its unit tests and the test vectors

MODEL_BUILD := $(BUILD)/model
MODEL_PYTHON := PYTHONPYCACHEPREFIX=$(MODEL_BUILD)/pycache $(PYTHON)

.PHONY: model test-model check-cases

model: ## regenerate tests/cases from the reference model
	$(MODEL_PYTHON) model/gen_cases.py --out tests/cases

test-model: ## run the reference model unit tests
	$(MODEL_PYTHON) model/test_dq_model.py

check-cases: ## check that tests/cases matches what the model generates
	rm -rf $(MODEL_BUILD)/cases
	$(MODEL_PYTHON) model/gen_cases.py --out $(MODEL_BUILD)/cases
	diff -r $(MODEL_BUILD)/cases tests/cases
