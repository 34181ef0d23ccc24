# clock gating faults, each caught by the bench runs that its patch names

# Each patch in tests/gating is applied to a copy of rtl/, and the copy's
# bench is built as make head-depths builds it and run on the model's cases.
# The header above the diff names the runs (Runs:), and can name a head depth
# (Head depth:, 3 if absent) and other baryte_core parameters (Parameters:
# NAME=VALUE). Every named run must fail on the patched copy, with BENCH FAIL
# or a failed assertion, and pass on an unpatched copy with the same
# parameters. This file is read before own.mk and model.mk, so prerequisites
# name their files directly.
GATING := $(OWN)/gating
GATING_PATCHES := $(sort $(wildcard tests/gating/*.patch))
GATING_CASES := build/model/cases
GATING_INPUTS := $(patsubst %,$(OWN)/stamps/%.md5,$(SRC_RTL_FILES) $(SRC)/tb/baryte_tb.sv tb/own/pad_models.sv \
    mk/gating.mk) $(OWN)/stamps/models.settings $(GATING_CASES)/written $(SRC_READY)
GATING_RUN_SECONDS ?= 600

# header fields, read above the first diff line
gating_field = $(strip $(shell sed -n '/^--- /q; s/^$(2): *//p' $(1)))
gating_depth = $(or $(call gating_field,$(1),Head depth),3)
gating_key = depth$(call gating_depth,$(1))$(foreach setting,$(call gating_field,$(1),Parameters),.$(subst =,.,$(setting)))
gating_name = $(basename $(notdir $(1)))

# One build of the bench in folder $(1) from the RTL copy in $(1)/rtl.
define gating_build
	$(VERILATOR) --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	    --Mdir $(1)/obj --binary --top-module baryte_tb -o bench --x-initial unique --x-assign unique \
	    -j 4 -I$(SRC)/tb -I$(1)/rtl $(BENCH_MODELS) $(patsubst rtl/%,$(1)/rtl/%,$(SRC_RTL_FILES)) \
	    $(SRC)/tb/baryte_tb.sv > $(1)/build.log 2>&1
endef

# Sets the depth and parameters named by a key (depth3.NAME.VALUE...) in the
# copy's baryte_core.sv, and checks that each default now reads so.
define gating_parameters
	set -- $(subst ., ,$(2)); \
	depth=$${1#depth}; shift; \
	set -- HEAD_DEPTH $$depth "$$@"; \
	while [ $$# -gt 0 ]; do \
	    sed -i "s/^\(    parameter [a-z]* $$1 = \)[0-9]*\(,\?\)$$/\1$$2\2/" $(1)/rtl/baryte_core.sv; \
	    grep -q "^    parameter [a-z]* $$1 = $$2,\?$$" $(1)/rtl/baryte_core.sv || \
	        { echo "no parameter $$1 in baryte_core.sv"; exit 1; }; \
	    shift 2; \
	done
endef

# The verdict of one run log: BENCH PASS, BENCH FAIL, assertion or no verdict.
define gating_verdict
	if grep -q "^BENCH PASS$$" $(1); then echo "BENCH PASS"; \
	elif grep -q "^BENCH FAIL" $(1); then echo "BENCH FAIL"; \
	elif grep -q "Assertion failed" $(1); then echo "assertion"; \
	else echo "no verdict"; fi
endef

# unpatched copies, one for each depth and parameter set
$(GATING)/clean_%/built: $(GATING_INPUTS)
	@rm -rf $(GATING)/clean_$* && mkdir -p $(GATING)/clean_$*
	@cp -r $(SRC)/rtl $(GATING)/clean_$*/rtl
	@$(call gating_parameters,$(GATING)/clean_$*,$*)
	@echo "gating: building the unpatched bench at $*"
	@$(call gating_build,$(GATING)/clean_$*) || { tail -20 $(GATING)/clean_$*/build.log; exit 1; }
	@touch $@

# The result file holds one line per run and a last line CAUGHT or MISSED
# with the reason. A patch that does not apply or a copy that does not build
# is recorded as missed, while an unpatched copy that fails to build stops make.
$(foreach patch,$(GATING_PATCHES),$(eval $(GATING)/$(call gating_name,$(patch))/result: \
    $(GATING)/clean_$(call gating_key,$(patch))/built))

$(GATING)/%/result: tests/gating/%.patch $(GATING_INPUTS)
	@rm -rf $(GATING)/$* && mkdir -p $(GATING)/$*
	@folder=$(GATING)/$*; \
	clean=$(GATING)/clean_$(call gating_key,$<); \
	runs="$(call gating_field,$<,Runs)"; \
	missed() { echo "MISSED $$*" >> $$folder/result.new; mv $$folder/result.new $$folder/result; exit 0; }; \
	: > $$folder/result.new; \
	head -1 $< | grep -qi "deliberate test bug" || missed "no 'deliberate test bug' on the first line"; \
	test -n "$$runs" || missed "no runs named"; \
	for run in $$runs; do \
	    echo " $(BENCH_TESTS) " | grep -q " $$run " || missed "no bench run $$run"; \
	done; \
	cp -r $(SRC)/rtl $$folder/rtl; \
	patch -p1 -d $$folder --forward --fuzz=0 --no-backup-if-mismatch -r - < $< > $$folder/patch.log 2>&1 || \
	    missed "patch does not apply: $$(grep -m1 -i "fail\|malformed\|only garbage\|reversed" $$folder/patch.log)"; \
	$(call gating_parameters,$$folder,$(call gating_key,$<)); \
	echo "gating: building $* at $(call gating_key,$<)"; \
	$(call gating_build,$$folder) || missed "patched copy does not build"; \
	for run in $$runs; do \
	    for copy in clean patched; do \
	        bench=$$folder/obj/bench; \
	        if [ $$copy = clean ]; then bench=$$clean/obj/bench; fi; \
	        timeout $(GATING_RUN_SECONDS) $$bench +verilator+seed+1 +test=$$run +cases=$(GATING_CASES) \
	            +period_ns=8.3167 > $$folder/$${copy}_$$run.log 2>&1; \
	    done; \
	    clean_verdict=$$($(call gating_verdict,$$folder/clean_$$run.log)); \
	    patched_verdict=$$($(call gating_verdict,$$folder/patched_$$run.log)); \
	    echo "$$run: unpatched $$clean_verdict, patched $$patched_verdict" >> $$folder/result.new; \
	    test "$$clean_verdict" = "BENCH PASS" || missed "unpatched $$run gives $$clean_verdict"; \
	    case "$$patched_verdict" in \
	        "BENCH FAIL"|assertion) ;; \
	        *) missed "patched $$run gives $$patched_verdict" ;; \
	    esac; \
	done; \
	echo "CAUGHT at $(call gating_key,$<)" >> $$folder/result.new; \
	mv $$folder/result.new $$folder/result

GATING_RESULTS := $(foreach patch,$(GATING_PATCHES),$(GATING)/$(call gating_name,$(patch))/result)

.PHONY: gating-faults
gating-faults: $(GATING_RESULTS)
	@test -n "$(GATING_PATCHES)" || { echo "GATING FAULTS FAIL: no patch in tests/gating"; exit 1; }
	@for result in $(GATING_RESULTS); do \
	    name=$$(basename $$(dirname $$result)); \
	    sed "s/^/$$name /" $$result; \
	done | tee $(GATING)/results.txt
	@missed=$$(grep -c " MISSED " $(GATING)/results.txt); \
	if [ $$missed -ne 0 ]; then echo "GATING FAULTS FAIL: $$missed of $(words $(GATING_PATCHES)) patches missed"; exit 1; fi; \
	echo "GATING FAULTS PASS: $(words $(GATING_PATCHES)) patches caught"
