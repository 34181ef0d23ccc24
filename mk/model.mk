# reference model and the testbench cases it writes

MODEL_SOURCES := model/baryte_model.py model/baryte_cases.py
MODEL_CASES := build/model/cases
LOCKED_CASES := bist burst errors horizons latency masked phase resets ring workload

.PHONY: model model-test

# The model writes every case into its own folder. The project's own cases
# are copied into tests/cases, and the locked ten must come out as committed.
model: $(MODEL_CASES)/written
	cp $(MODEL_CASES)/reload_high.* $(MODEL_CASES)/reload_low.* tests/cases/
	@differ=""; for name in $(LOCKED_CASES); do for kind in stim expect script; do \
	    cmp -s $(MODEL_CASES)/$$name.$$kind tests/cases/$$name.$$kind || differ="$$differ $$name.$$kind"; \
	done; done; \
	if [ -n "$$differ" ]; then echo "MODEL FAIL: the model's cases differ from tests/cases in$$differ"; exit 1; fi; \
	echo "MODEL PASS: the thirty locked case files are the model's"

$(MODEL_CASES)/written: $(call stamp,$(MODEL_SOURCES) model/test_baryte_model.py)
	python3 model/test_baryte_model.py
	@rm -rf $(MODEL_CASES)
	@mkdir -p $(MODEL_CASES)
	python3 model/baryte_cases.py $(MODEL_CASES)
	@touch $@

model-test:
	python3 model/test_baryte_model.py
