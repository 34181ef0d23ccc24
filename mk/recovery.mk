# merge recovery runs
# Three runs of tb/own/recovery_tb.sv on the RTL in RECOVERY_RTL (rtl by default),
# one for each fault of the merge that leaves heads a tag turn behind. Any other
# folder with the same file names can stand in, such as an older release's RTL.

RECOVERY := build/recovery
VERILATOR ?= verilator
RECOVERY_RTL ?= rtl
RECOVERY_EPISODES := case_a case_b case_hold
RECOVERY_CASES := $(RECOVERY)/cases
RECOVERY_BUILD := $(RECOVERY)/run_$(notdir $(patsubst %/,%,$(RECOVERY_RTL)))
RECOVERY_FILES := $(patsubst rtl/%,$(RECOVERY_RTL)/%,$(SRC_RTL_FILES))

# The list is spelled out here because the include order of mk/*.mk is not fixed.
RECOVERY_SRAM := $(KIT)/sg13g2_sram/verilog
RECOVERY_MODELS := tb/own/pad_models.sv $(RECOVERY_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $(RECOVERY_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(RECOVERY_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

$(RECOVERY_CASES)/written: model/recovery_cases.py model/baryte_model.py model/baryte_cases.py
	@rm -rf $(RECOVERY_CASES)
	@mkdir -p $(RECOVERY_CASES)
	$(PYTHON) model/recovery_cases.py $(RECOVERY_CASES)
	@touch $@

$(RECOVERY_BUILD)/obj/recovery: tb/own/recovery_tb.sv $(RECOVERY_FILES) $(RECOVERY_MODELS) mk/recovery.mk
	@mkdir -p $(RECOVERY_BUILD)
	$(VERILATOR) --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(RECOVERY_BUILD)/obj --binary \
	    --top-module recovery_tb -o recovery --x-initial unique --x-assign unique -j 4 \
	    $(RECOVERY_MODELS) $(RECOVERY_FILES) tb/own/recovery_tb.sv > $(RECOVERY_BUILD)/build.log 2>&1 \
	    || { tail -20 $(RECOVERY_BUILD)/build.log; exit 1; }

# Each run prints its figures and a verdict line. A run without its verdict fails.
.PHONY: recovery
recovery: $(RECOVERY_BUILD)/obj/recovery $(RECOVERY_CASES)/written
	@failed=""; \
	for episode in $(RECOVERY_EPISODES); do \
	    $(RECOVERY_BUILD)/obj/recovery +verilator+seed+1 +episode=$$episode +cases=$(RECOVERY_CASES) \
	        > $(RECOVERY_BUILD)/$$episode.log 2>&1; \
	    grep "^$$episode \|^ERROR\|^note" $(RECOVERY_BUILD)/$$episode.log | head -12; \
	    grep -m1 "^RECOVERY $$episode PASS$$" $(RECOVERY_BUILD)/$$episode.log \
	        || { grep -m1 "^RECOVERY $$episode FAIL" $(RECOVERY_BUILD)/$$episode.log \
	            || echo "RECOVERY $$episode FAIL: no verdict"; failed="$$failed $$episode"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "RECOVERY FAIL:$$failed"; exit 1; fi; \
	echo "RECOVERY PASS"
