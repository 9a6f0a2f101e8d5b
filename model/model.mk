CASES_DIR = tests/cases

.PHONY: cases model-test

cases: model/make_cases.py model/kf_model.py
	$(PYTHON) model/make_cases.py --output $(CASES_DIR)

model-test:
	$(PYTHON) model/kf_model.py --self-test
