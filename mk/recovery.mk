# merge recovery runs
# Each run of tb/own/recovery_tb.sv on the RTL in RECOVERY_RTL (rtl by default),
# at the built head depth of 3 and at depth 1 with WIDE_POP_ENABLES 1 and 0. Any
# other folder with the same file names can stand in, such as an older release's RTL.

RECOVERY := build/recovery
VERILATOR ?= verilator
RECOVERY_RTL ?= rtl
RECOVERY_EPISODES := case_a case_b case_hold case_order case_crowd case_crowd_few case_full case_aged
RECOVERY_CASES := $(RECOVERY)/cases
RECOVERY_FILES := $(patsubst rtl/%,$(RECOVERY_RTL)/%,$(SRC_RTL_FILES))

# head builds: HEAD_DEPTH and WIDE_POP_ENABLES
RECOVERY_BUILDS := depth_3 depth_1_wide depth_1
RECOVERY_JOBS := 4
recovery_depth = $(word 2,$(subst _, ,$(1)))
recovery_wide = $(if $(filter %_wide,$(1)),1,0)
recovery_edits = $(words $(filter-out 3,$(call recovery_depth,$(1))) $(filter-out 0,$(call recovery_wide,$(1))))

# The list is spelled out here because the include order of mk/*.mk is not fixed.
RECOVERY_SRAM := $(KIT)/sg13g2_sram/verilog
RECOVERY_MODELS := tb/own/pad_models.sv $(RECOVERY_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $(RECOVERY_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(RECOVERY_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

$(RECOVERY_CASES)/written: model/recovery_cases.py model/baryte_model.py model/baryte_cases.py
	@rm -rf $(RECOVERY_CASES)
	@mkdir -p $(RECOVERY_CASES)
	$(PYTHON) model/recovery_cases.py $(RECOVERY_CASES)
	@touch $@

# The RTL is stamped by path and content, because an exported tree keeps the
# commit's file times and would not look newer than an earlier build.
$(RECOVERY)/rtl.settings: FORCE
	@mkdir -p $(RECOVERY)
	@{ echo "RECOVERY_RTL=$(abspath $(RECOVERY_RTL))"; md5sum $(RECOVERY_FILES); } > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

# The copy of baryte_core.sv differs from the RTL in the two parameter lines
# at most, which the recipe checks.
$(RECOVERY)/%/baryte_core.sv: $(RECOVERY)/rtl.settings mk/recovery.mk
	@mkdir -p $(dir $@)
	sed -e 's/^\(    parameter int HEAD_DEPTH = \)3$$/\1$(call recovery_depth,$*)/' \
	    -e 's/^\(    parameter bit WIDE_POP_ENABLES = \)0\(,\?\)$$/\1$(call recovery_wide,$*)\2/' \
	    $(RECOVERY_RTL)/baryte_core.sv > $@
	@grep -q "^    parameter int HEAD_DEPTH = $(call recovery_depth,$*)$$" $@
	@grep -q "^    parameter bit WIDE_POP_ENABLES = $(call recovery_wide,$*),\?$$" $@
	@test "$$(diff $(RECOVERY_RTL)/baryte_core.sv $@ | grep -c '^[<>]')" = $$(( 2 * $(call recovery_edits,$*) ))

# Verilator's own make starts without MAKEFLAGS, because it would otherwise share
# the few job slots of this make among the three builds.
$(RECOVERY)/%/obj/recovery: $(RECOVERY)/%/baryte_core.sv tb/own/recovery_tb.sv $(RECOVERY_MODELS)
	MAKEFLAGS= $(VERILATOR) --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(RECOVERY)/$*/obj --binary \
	    --top-module recovery_tb -o recovery --x-initial unique --x-assign unique -j 4 \
	    $(RECOVERY_MODELS) $(filter-out %/baryte_core.sv,$(RECOVERY_FILES)) $< tb/own/recovery_tb.sv \
	    > $(RECOVERY)/$*/build.log 2>&1 || { tail -20 $(RECOVERY)/$*/build.log; exit 1; }

# Kept between runs, since they are built only as steps to the verdicts
.SECONDARY: $(foreach build,$(RECOVERY_BUILDS),$(RECOVERY)/$(build)/baryte_core.sv $(RECOVERY)/$(build)/obj/recovery)

# The runs of one build go side by side, with one verdict line each. A run
# without its verdict fails.
$(RECOVERY)/%/verdicts: $(RECOVERY)/%/obj/recovery $(RECOVERY_CASES)/written
	@for episode in $(RECOVERY_EPISODES); do \
	    $< +verilator+seed+1 +episode=$$episode +cases=$(RECOVERY_CASES) > $(RECOVERY)/$*/$$episode.log 2>&1 & \
	done; \
	wait
	@for episode in $(RECOVERY_EPISODES); do \
	    grep -m1 "^RECOVERY $$episode PASS$$\|^RECOVERY $$episode FAIL" $(RECOVERY)/$*/$$episode.log \
	        || echo "RECOVERY $$episode FAIL: no verdict"; \
	done > $@.new
	@mv $@.new $@

# The builds run side by side, and a make started with its own -j keeps it.
# Every call runs every episode again, so no verdict outlives a failed build.
.PHONY: recovery recovery-runs
recovery-runs: $(foreach build,$(RECOVERY_BUILDS),$(RECOVERY)/$(build)/verdicts)

recovery:
	@rm -f $(foreach build,$(RECOVERY_BUILDS),$(RECOVERY)/$(build)/verdicts)
	@$(MAKE) --no-print-directory $(if $(filter -j%,$(MAKEFLAGS)),,-j$(RECOVERY_JOBS)) recovery-runs; \
	failed=""; \
	for build in $(RECOVERY_BUILDS); do \
	    for episode in $(RECOVERY_EPISODES); do \
	        verdict=$$(grep -m1 "^RECOVERY $$episode " $(RECOVERY)/$$build/verdicts 2>/dev/null \
	            || echo "RECOVERY $$episode FAIL: not run"); \
	        echo "$$build $$verdict"; \
	        case "$$verdict" in \
	            *" PASS") ;; \
	            *) grep "^$$episode \|^ERROR\|^note" $(RECOVERY)/$$build/$$episode.log 2>/dev/null | head -24; \
	                failed="$${failed:+$$failed,} $$episode at $$build";; \
	        esac; \
	    done; \
	done; \
	if [ -n "$$failed" ]; then echo "RECOVERY FAIL:$$failed"; exit 1; fi; \
	echo "RECOVERY PASS"
