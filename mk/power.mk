# power by unit and register group at the two IR loads, typical corner

POWER_DIR = $(OWN)/power
POWER_DB = $(LAYOUT)/final.odb
POWER_SPEF = $(VIEWS)/baryte_chip_nom.spef
POWER_LIBERTY = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_LOADS = workload $(IR_DIR)/workload.vcd baryte_tb/dut bist $(IR_DIR)/bist.vcd bist_netlist_tb/dut
POWER_LOAD_ARGUMENTS = --load workload $(IR_DIR)/workload.vcd baryte_tb/dut --load bist $(IR_DIR)/bist.vcd bist_netlist_tb/dut
POWER_INPUTS = $(POWER_DB) $(POWER_SPEF) $(IR_DIR)/workload.vcd $(IR_DIR)/bist.vcd $(SIM_NETLIST)/netlist.v

# The database, parasitics and activity files are read as they stand and
# never built from here, so the target starts no flow stage or simulation.
.PHONY: power-breakdown
power-breakdown:
	@for file in $(POWER_INPUTS); do \
	    test -s $$file || { echo "POWER BREAKDOWN FAIL: no $$file"; exit 1; }; \
	done
	@rm -f $(POWER_DIR)/passed
	@mkdir -p $(POWER_DIR)
	$(call own_stage,power_breakdown,POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_DIR=$(POWER_DIR) \
	    POWER_LOADS="$(POWER_LOADS)" FLOW_DIR=$(OWN) $(OPENROAD) scripts/power_breakdown.tcl)
	$(call own_stage,power_groups,$(PYTHON) scripts/power_groups.py --dir $(POWER_DIR) --liberty $(POWER_LIBERTY) \
	    --netlist $(SIM_NETLIST)/netlist.v $(POWER_LOAD_ARGUMENTS))
	@grep "^POWER BREAKDOWN" $(OWN)/logs/power_groups.log
	@grep -q "^POWER BREAKDOWN PASS" $(OWN)/logs/power_groups.log
	@touch $(POWER_DIR)/passed
