# reference model and the testbench cases it writes

MODEL_SOURCES := model/baryte_model.py model/baryte_cases.py
MODEL_CASES := build/model/cases
LOCKED_CASES := bist burst errors horizons latency masked phase resets ring workload

.PHONY: model model-test

# The model writes every case into its own folder. The release's own cases
# are copied into tests/cases, and the locked ten must come out as committed.
# The locked burst, errors and horizons files are release 1.0's, from before
# the reload bound, so this target fails on four of them (README, open items).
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

# Sign-off's function checks on the model's cases
# Coverage and mutants need every bench run to pass, and the locked burst
# case fails (signoff/pending), so they run here on a copy of the committed
# files whose tests/cases holds the cases as the model writes them. The lock
# is left out, and the copy's pending list is signoff/model_cases.pending.
MODEL_PROJECT := build/model_project
MODEL_FUNCTION_CHECKS ?= design,bench,coverage,mutants

.PHONY: function-model-cases
function-model-cases: $(MODEL_CASES)/written
	rm -rf $(MODEL_PROJECT)
	@mkdir -p $(MODEL_PROJECT)
	git ls-files -z | xargs -0 cp --parents -t $(MODEL_PROJECT)
	cp $(MODEL_CASES)/*.stim $(MODEL_CASES)/*.expect $(MODEL_CASES)/*.script $(MODEL_PROJECT)/tests/cases/
	cp signoff/model_cases.pending $(MODEL_PROJECT)/signoff/pending
	cd $(MODEL_PROJECT) && signoff run signoff/baryte_chip.toml --only $(MODEL_FUNCTION_CHECKS) --out ../function_model_cases
