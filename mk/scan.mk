# scan chains and their shift simulation

SCAN_CONSTRAINTS := constraints/shift.sdc constraints/crossings.tcl constraints/electrical.tcl

$(FLOW)/scan.odb: $(FLOW)/global_place.odb $(call stamp,flow/scan.tcl flow/config.tcl $(SCAN_CONSTRAINTS))
	$(call run_stage,scan,$(OPENROAD) flow/scan.tcl)

# shift simulation
# SCAN_DB selects another database of the same design, such as the routed one.
SCAN_DB ?= $(FLOW)/scan.odb
SCAN_SHIFT := $(FLOW)/scan_shift
IVERILOG ?= iverilog
VVP ?= vvp
SCAN_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v

$(SCAN_SHIFT)/passed: $(SCAN_DB) $(call stamp,scripts/scan_shift.tcl scripts/scan_shift.v flow/config.tcl)
	@rm -f $@
	$(call run_stage,scan_netlist,SCAN_DB=$(SCAN_DB) $(OPENROAD) scripts/scan_shift.tcl)
	$(call run_stage,scan_compile,$(IVERILOG) -g2012 -gspecify -DFUNCTIONAL -s scan_shift_tb \
	    -o $(SCAN_SHIFT)/scan_shift.vvp scripts/scan_shift.v $(SCAN_SHIFT)/netlist.v $(SCAN_MODELS))
	$(call run_stage,scan_shift,(cd $(SCAN_SHIFT) && $(VVP) -n scan_shift.vvp $$(cat plusargs)))
	@grep "^chain\|^SCAN SHIFT\|^SDF" $(LOGS)/scan_shift.log
	@! grep -q "^SDF" $(LOGS)/scan_shift.log
	@grep -q "^SCAN SHIFT PASS" $(LOGS)/scan_shift.log
	@touch $@

.PHONY: scan scan-sim
scan: $(FLOW)/scan.odb
scan-sim: $(SCAN_SHIFT)/passed
