MODEL_PYTHON ?= python3 -B

.PHONY: model-test cases cases-check

model-test:
	$(MODEL_PYTHON) model/test_model.py

cases:
	$(MODEL_PYTHON) model/generate_cases.py

cases-check:
	$(MODEL_PYTHON) model/generate_cases.py --check

# closed-loop runs of the model near the pilot aliases and at long delays (runs/leakage.rst)
.PHONY: leakage-study
leakage-study:
	mkdir -p build
	$(MODEL_PYTHON) model/leakage_study.py > build/leakage_study.txt.part
	mv build/leakage_study.txt.part build/leakage_study.txt
	cat build/leakage_study.txt
