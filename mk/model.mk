# Reference model self-test and vector cases

MODEL_PYTHON ?= python3

.PHONY: model model-cases

model:
	$(MODEL_PYTHON) model/sdm_model.py --self-test
	$(MODEL_PYTHON) model/gen_cases.py --check

# rewrite tests/cases after a deliberate change to the model or the case set
model-cases:
	$(MODEL_PYTHON) model/gen_cases.py
