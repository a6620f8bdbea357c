MODEL_PYTHON ?= python3 -B

.PHONY: model-test cases cases-check

model-test:
	$(MODEL_PYTHON) model/test_model.py

cases:
	$(MODEL_PYTHON) model/generate_cases.py

cases-check:
	$(MODEL_PYTHON) model/generate_cases.py --check
