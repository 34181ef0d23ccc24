# four-state RTL run, BIST on the routed netlist, static IR at both loads

OWN_STAMPS := $(OWN)/stamps
OWN_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
# SRAM_CORE_MODEL can name another copy of the kit's behavioral SRAM core.
SRAM_CORE_MODEL ?= $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

own_stamp = $(patsubst %,$(OWN_STAMPS)/%.md5,$(1))

$(OWN_STAMPS)/models.settings: FORCE
	@mkdir -p $(OWN_STAMPS)
	@echo "SRAM_CORE_MODEL=$(abspath $(SRAM_CORE_MODEL))" > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

$(OWN_STAMPS)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $< > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

# Each step logs its run time in seconds beside its log.
define own_stage
	@mkdir -p $(OWN)/logs
	@start=$$(date +%s); \
	$(2) > $(OWN)/logs/$(1).log 2>&1; status=$$?; \
	echo "$$(( $$(date +%s) - start ))" > $(OWN)/logs/$(1).seconds; \
	echo "$(1): $$(cat $(OWN)/logs/$(1).seconds) s, exit $$status, log $(OWN)/logs/$(1).log"; \
	if [ $$status -ne 0 ]; then tail -20 $(OWN)/logs/$(1).log; fi; \
	exit $$status
endef

# four-state RTL run
FOUR_STATE := $(OWN)/four_state

# The testbench checks every clock gate's output, listed from a compile of
# the chip alone.
$(FOUR_STATE)/four_state_gates.svh: $(call own_stamp,tb/own/four_state_gates.py $(SRC_RTL_FILES) $(SRAM_CORE_MODEL)) \
    $(OWN_STAMPS)/models.settings $(SRC_READY)
	@mkdir -p $(FOUR_STATE)
	$(call own_stage,four_state_gates,($(IVERILOG) -g2012 -gsupported-assertions -DFUNCTIONAL -s baryte_chip \
	    -o $(FOUR_STATE)/chip.vvp $(SRC_RTL_FILES) $(OWN_MODELS) $(SRAM_CORE_MODEL) && \
	    $(PYTHON) tb/own/four_state_gates.py $(FOUR_STATE)/chip.vvp $@))

$(FOUR_STATE)/passed: $(call own_stamp,tb/own/four_state_tb.sv $(SRC_RTL_FILES) $(SRAM_CORE_MODEL)) $(OWN_STAMPS)/models.settings \
    $(FOUR_STATE)/four_state_gates.svh $(SRC_READY)
	@rm -f $@
	@mkdir -p $(FOUR_STATE)
	$(call own_stage,four_state_compile,$(IVERILOG) -g2012 -gsupported-assertions -DFUNCTIONAL -s four_state_tb \
	    -I$(FOUR_STATE) -o $(FOUR_STATE)/four_state.vvp tb/own/four_state_tb.sv $(SRC_RTL_FILES) $(OWN_MODELS) \
	    $(SRAM_CORE_MODEL))
	$(call own_stage,four_state,(cd $(FOUR_STATE) && $(VVP) -n four_state.vvp))
	@grep "^four_state_gates" $(OWN)/logs/four_state_gates.log
	@grep "^FAIL\|^ERROR\|^ring\|^BIST\|^FOUR STATE" $(OWN)/logs/four_state.log
	@! grep -q "^FAIL\|^ERROR\|Assertion\|assert" $(OWN)/logs/four_state.log
	@grep -q "^FOUR STATE PASS" $(OWN)/logs/four_state.log
	@touch $@

# netlist of a routed database
# SIM_DB selects the database, such as an older routed one. It is read as it
# stands and never built from here, so these targets start no flow stage, and
# its path and checksum stand in the settings stamp.
SIM_DB ?= $(LAYOUT)/final.odb
SIM_NETLIST := $(OWN)/netlist

$(OWN_STAMPS)/sim_db.settings: FORCE
	@mkdir -p $(OWN_STAMPS)
	@test -f $(SIM_DB) || { echo "no database $(SIM_DB): run make gds first"; exit 1; }
	@echo "SIM_DB=$(abspath $(SIM_DB)) $$(md5sum < $(SIM_DB))" > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

$(SIM_NETLIST)/netlist.v: $(OWN_STAMPS)/sim_db.settings $(call own_stamp,scripts/sim_netlist.tcl flow/config.tcl)
	@mkdir -p $(SIM_NETLIST)
	$(call own_stage,sim_netlist,SIM_DB=$(SIM_DB) SIM_DIR=$(SIM_NETLIST) FLOW_DIR=$(OWN) $(OPENROAD) scripts/sim_netlist.tcl)

$(SIM_NETLIST)/bist.vvp: $(SIM_NETLIST)/netlist.v $(call own_stamp,tb/own/bist_netlist_tb.sv $(SRAM_CORE_MODEL)) \
    $(OWN_STAMPS)/models.settings
	$(call own_stage,bist_compile,$(IVERILOG) -g2012 -gspecify -DFUNCTIONAL -s bist_netlist_tb -o $@ \
	    tb/own/bist_netlist_tb.sv $(SIM_NETLIST)/netlist.v $(OWN_MODELS) $(SRAM_CORE_MODEL))

# BIST on the netlist
$(OWN)/bist_sim/passed: $(SIM_NETLIST)/bist.vvp
	@rm -f $@
	@mkdir -p $(dir $@)
	$(call own_stage,bist_sim,(cd $(SIM_NETLIST) && $(VVP) -n bist.vvp))
	@grep "^BIST\|^SDF\|^unknown\|^configuration\|^bist_done\|^fail flags" $(OWN)/logs/bist_sim.log
	@! grep -q "^SDF" $(OWN)/logs/bist_sim.log
	@grep -q "^BIST NETLIST PASS" $(OWN)/logs/bist_sim.log
	@touch $@

# Static IR at both loads. The workload's activity comes from the testbench's
# workload run on the netlist, over word periods 60 to 100, when every lane is
# locked and sends a hit each period and the case's first soft reset is still
# far off. The BIST activity comes from 3,000 cycles of the March run.
IR_DIR := $(OWN)/ir
IR_WORKLOAD_FROM_NS ?= 12000
IR_WORKLOAD_TO_NS ?= 20000

$(SIM_NETLIST)/workload.vvp: $(SIM_NETLIST)/netlist.v $(call own_stamp,$(SRC)/tb/baryte_tb.sv tb/own/activity_window.sv \
    $(SRAM_CORE_MODEL)) $(OWN_STAMPS)/models.settings $(SRC_READY)
	$(call own_stage,workload_compile,$(IVERILOG) -g2012 -gspecify -DFUNCTIONAL -s baryte_tb -s activity_window -o $@ \
	    $(SRC)/tb/baryte_tb.sv tb/own/activity_window.sv $(SIM_NETLIST)/netlist.v $(OWN_MODELS) $(SRAM_CORE_MODEL))

$(IR_DIR)/workload.vcd: $(SIM_NETLIST)/workload.vvp $(wildcard $(SRC)/tests/cases/workload.*)
	@mkdir -p $(IR_DIR)
	$(call own_stage,workload_activity,(cd $(SIM_NETLIST) && $(VVP) -n workload.vvp +test=workload \
	    +cases=$(abspath $(SRC)/tests/cases) +vcd=$(abspath $@) +from_ns=$(IR_WORKLOAD_FROM_NS) +to_ns=$(IR_WORKLOAD_TO_NS)))
	@grep "^ACTIVITY" $(OWN)/logs/workload_activity.log
	@! grep -q "^SDF\|^ACTIVITY FAIL" $(OWN)/logs/workload_activity.log
	@grep -q "^ACTIVITY WINDOW" $(OWN)/logs/workload_activity.log

$(IR_DIR)/bist.vcd: $(SIM_NETLIST)/bist.vvp
	@mkdir -p $(IR_DIR)
	$(call own_stage,bist_activity,(cd $(SIM_NETLIST) && $(VVP) -n bist.vvp +vcd=$(abspath $@)))
	@! grep -q "^SDF\|FAIL" $(OWN)/logs/bist_activity.log
	@grep -q "^BIST ACTIVITY" $(OWN)/logs/bist_activity.log

# The wire loads are the hand-off extraction, the nominal SPEF of the views,
# read with the database it was extracted from.
$(IR_DIR)/passed: $(IR_DIR)/workload.vcd $(IR_DIR)/bist.vcd $(VIEWS)/baryte_chip_nom.spef \
    $(call own_stamp,scripts/ir_loads.tcl flow/config.tcl constraints/clocks.tcl)
	@rm -f $@
	$(call own_stage,ir_loads,IR_DB=$(SIM_NETLIST)/renamed.odb IR_DIR=$(IR_DIR) FLOW_DIR=$(OWN) \
	    IR_SPEF=$(VIEWS)/baryte_chip_nom.spef IR_SPEF_DB=$(LAYOUT)/final.odb \
	    IR_LOADS="workload $(IR_DIR)/workload.vcd baryte_tb/dut bist $(IR_DIR)/bist.vcd bist_netlist_tb/dut" \
	    $(OPENROAD) scripts/ir_loads.tcl)
	@cat $(IR_DIR)/ir_loads.txt
	@! grep -q "PSM-007[123]" $(OWN)/logs/ir_loads.log
	@grep -q "^IR LOADS PASS" $(IR_DIR)/ir_loads.txt
	@touch $@

.PHONY: four-state bist-sim ir-loads
four-state: $(FOUR_STATE)/passed
bist-sim: $(OWN)/bist_sim/passed
ir-loads: $(IR_DIR)/passed

# lane head depths (review DR5)
# Sign-off's bench runs at the built HEAD_DEPTH of 3 and has no way to set
# the parameter. This target builds the bench with a copy of baryte_core.sv
# whose default depth is 1, 2, 3 or 4 (the copy differs from the RTL in that
# one line, or not at all at 3, which the recipe checks) and runs every
# run of the bench at each depth with Verilator, on the cases as the model
# writes them, which differ from the locked ones in burst, errors and horizons.
VERILATOR ?= verilator
HEAD_DEPTHS := 1 2 3 4
BENCH_TESTS := $(shell $(PYTHON) -c 'import json, re; print(" ".join(re.search(r"test=(\w+)", run).group(1) \
    for run in json.load(open("$(SRC_DESIGN)"))["bench"]["plusargs"]))')
BENCH_MODELS := tb/own/pad_models.sv $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAM_CORE_MODEL)
DEPTH_RTL = $(filter-out %/baryte_core.sv,$(SRC_RTL_FILES)) $(OWN)/head_depth_$(1)/baryte_core.sv

$(OWN)/head_depth_%/passed: $(call own_stamp,$(SRC)/tb/baryte_tb.sv tb/own/pad_models.sv mk/own.mk $(SRC_RTL_FILES) \
    $(SRAM_CORE_MODEL)) $(MODEL_CASES)/written $(OWN_STAMPS)/models.settings $(SRC_READY)
	@rm -f $@
	@mkdir -p $(OWN)/head_depth_$*
	sed 's/^\(    parameter int HEAD_DEPTH = \)3$$/\1$*/' $(SRC)/rtl/baryte_core.sv > $(OWN)/head_depth_$*/baryte_core.sv
	@test "$$(diff $(SRC)/rtl/baryte_core.sv $(OWN)/head_depth_$*/baryte_core.sv | grep -c '^[<>]')" = $(if $(filter 3,$*),0,2)
	@grep -q "^    parameter int HEAD_DEPTH = $*$$" $(OWN)/head_depth_$*/baryte_core.sv
	$(call own_stage,head_depth_$*_build,$(VERILATOR) --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	    --Mdir $(OWN)/head_depth_$*/obj --binary --top-module baryte_tb -o bench --x-initial unique --x-assign unique \
	    -j 4 -I$(SRC)/tb -I$(SRC)/rtl $(BENCH_MODELS) $(call DEPTH_RTL,$*) $(SRC)/tb/baryte_tb.sv)
	@for test in $(BENCH_TESTS); do \
	    $(OWN)/head_depth_$*/obj/bench +verilator+seed+1 +test=$$test +cases=$(MODEL_CASES) +period_ns=8.3167 \
	        > $(OWN)/logs/head_depth_$*_$$test.log 2>&1; \
	    echo "HEAD_DEPTH $* $$test: $$(grep -m1 '^BENCH ' $(OWN)/logs/head_depth_$*_$$test.log || echo 'no verdict')"; \
	done | tee $(OWN)/head_depth_$*/verdicts.txt
	@! grep -qv "BENCH PASS$$" $(OWN)/head_depth_$*/verdicts.txt
	@touch $@

.PHONY: head-depths
head-depths: $(foreach depth,$(HEAD_DEPTHS),$(OWN)/head_depth_$(depth)/passed)

# Merge throughput by 100 word periods (pops, stalls, stalls held by a lane
# with a busy queue and no head) in the burst and errors runs at one depth.
# A diagnostic for the record Lane head depth, with no verdict of its own.
PROBE_DEPTH ?= 1
PROBE_DIR := $(OWN)/merge_probe_$(PROBE_DEPTH)

.PHONY: merge-probe
merge-probe:
	@mkdir -p $(PROBE_DIR) $(OWN)/logs
	sed 's/^\(    parameter int HEAD_DEPTH = \)3$$/\1$(PROBE_DEPTH)/' $(SRC)/rtl/baryte_core.sv > $(PROBE_DIR)/baryte_core.sv
	$(call own_stage,merge_probe_build,$(VERILATOR) --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	    --Mdir $(PROBE_DIR)/obj --binary --top-module baryte_tb -o bench --x-initial unique --x-assign unique \
	    -j 4 -I$(SRC)/tb -I$(SRC)/rtl $(BENCH_MODELS) $(filter-out %/baryte_core.sv,$(SRC_RTL_FILES)) \
	    $(PROBE_DIR)/baryte_core.sv $(SRC)/tb/baryte_tb.sv tb/own/merge_probe.sv)
	@for test in burst errors; do \
	    $(PROBE_DIR)/obj/bench +verilator+seed+1 +test=$$test +cases=$(SRC)/tests/cases +period_ns=8.3167 \
	        > $(PROBE_DIR)/$$test.log 2>&1; \
	    echo "$$test: $$(tail -1 $(PROBE_DIR)/$$test.log)"; \
	    grep '^PROBE' $(PROBE_DIR)/$$test.log; \
	done

