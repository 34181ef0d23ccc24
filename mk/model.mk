# reference model and the testbench cases it writes

MODEL_SOURCES := model/baryte_model.py model/baryte_cases.py

.PHONY: model model-test

model: model-test
	python3 model/baryte_cases.py tests/cases

model-test:
	python3 model/test_baryte_model.py
