# clock tree, routing, fill and GDS from the placed database

BACKEND_TCL := flow/backend.tcl flow/config.tcl flow/diodes.tcl
KLAYOUT ?= klayout
KIT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
GDS_LEFS := $(IMAGE_LEFS)
GDS_CELLS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
    $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds \
    $(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
    $(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
FINAL_REPORTS := $(foreach mode,$(MODES),$(foreach corner,slow fast,$(FLOW)/reports/final_$(mode)_$(corner).done))

$(FLOW)/cts.odb: $(FLOW)/place.odb $(call stamp,flow/cts.tcl $(BACKEND_TCL) $(CONSTRAINTS)) $(STAMPS)/sdc.settings
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl)

# Detailed routing sets its own thread count of 8 inside the stage.
$(FLOW)/route.odb: $(FLOW)/cts.odb $(call stamp,flow/route.tcl $(BACKEND_TCL))
	$(call run_stage,route,$(OPENROAD) flow/route.tcl)

# ECO on the extracted parasitics of the routed database: repair under the
# flow constraints, then scan-in hold under the shift constraints, then the
# limit misses that the two rounds of routing made, each session with its own
# extraction.
ECO_REPORTS := $(foreach mode,$(MODES),$(foreach corner,slow fast,$(FLOW)/reports/eco_$(mode)_$(corner).done))

$(FLOW)/eco.odb: $(FLOW)/route.odb $(call stamp,flow/eco.tcl flow/extraction.tcl $(BACKEND_TCL) $(CONSTRAINTS)) $(STAMPS)/sdc.settings
	$(call run_stage,eco_extract_route,ECO_STEP=extract ECO_DB=route $(OPENROAD) flow/eco.tcl)
	$(call run_stage,eco_flow,ECO_STEP=flow $(OPENROAD) flow/eco.tcl)
	$(call run_stage,eco_extract_flow,ECO_STEP=extract ECO_DB=eco_flow $(OPENROAD) flow/eco.tcl)
	$(call run_stage,eco_shift,ECO_STEP=shift $(OPENROAD) flow/eco.tcl)
	$(call run_stage,eco_extract_shift,ECO_STEP=extract ECO_DB=eco_shift $(OPENROAD) flow/eco.tcl)
	$(call run_stage,eco_limits,ECO_STEP=limits $(OPENROAD) flow/eco.tcl)
	$(call run_stage,eco_extract_limits,ECO_STEP=extract ECO_DB=eco_limits $(OPENROAD) flow/eco.tcl)
	$(call run_stage,eco_hold,ECO_STEP=hold $(OPENROAD) flow/eco.tcl)
	$(call run_stage,eco_extract,ECO_STEP=extract ECO_DB=eco $(OPENROAD) flow/eco.tcl)

$(FLOW)/reports/eco_%.done: $(FLOW)/eco.odb
	$(call run_stage,report_eco_$*,ECO_STEP=report MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) flow/eco.tcl)
	@touch $@

# register clock pins that routing left on long clock wires
$(FLOW)/eco_clocks.odb: $(FLOW)/eco.odb $(call stamp,flow/eco_clocks.tcl $(BACKEND_TCL) $(CONSTRAINTS)) \
    $(STAMPS)/sdc.settings
	$(call run_stage,eco_clocks,$(OPENROAD) flow/eco_clocks.tcl)

# setup on the extraction of the last routed database, in two rounds, each
# on the extraction of the round before it
$(FLOW)/eco_setup.odb: $(FLOW)/eco_clocks.odb $(call stamp,flow/eco.tcl flow/extraction.tcl $(BACKEND_TCL) $(CONSTRAINTS)) \
    $(STAMPS)/sdc.settings
	$(call run_stage,eco_extract_clocks,ECO_STEP=extract ECO_DB=eco_clocks $(OPENROAD) flow/eco.tcl)
	$(call run_stage,eco_setup_1,ECO_STEP=setup ECO_IN=eco_clocks ECO_OUT=eco_setup_1 $(OPENROAD) flow/eco.tcl)
	$(call run_stage,eco_extract_setup_1,ECO_STEP=extract ECO_DB=eco_setup_1 $(OPENROAD) flow/eco.tcl)
	$(call run_stage,eco_setup_2,ECO_STEP=setup ECO_IN=eco_setup_1 ECO_OUT=eco_setup $(OPENROAD) flow/eco.tcl)

$(FLOW)/final.odb: $(FLOW)/eco_setup.odb $(call stamp,flow/finish.tcl flow/extraction.tcl $(BACKEND_TCL))
	$(call run_stage,finish,FINISH_STEP=fill $(OPENROAD) flow/finish.tcl)

$(FLOW)/reports/final_%.done: $(FLOW)/final.odb
	$(call run_stage,report_final_$*,FINISH_STEP=report MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) flow/finish.tcl)
	@touch $@

# GDS: cells streamed from the DEF, then the kit's seal ring and the fill
# drawn into the top cell.
$(FLOW)/final_cells.gds: $(FLOW)/final.odb $(call stamp,scripts/stream_gds.py)
	$(call run_stage,stream,$(PYTHON_EXE) scripts/stream_gds.py --def $(FLOW)/final.def --top baryte_chip \
	    --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map --lef $(GDS_LEFS) --gds $(GDS_CELLS) --out $@)

$(FLOW)/sealring.gds: $(FLOW)/final.odb
	$(call run_stage,sealring,side=$$(awk '/^DIEAREA/ {print $$7 / 1000}' $(FLOW)/final.def); \
	    PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_TECH) $(KLAYOUT) -n sg13g2 -zz \
	    -r $(KIT_TECH)/tech/scripts/sealring.py -rd width=$$side -rd height=$$side -rd output=$(abspath $@))

$(FLOW)/final.gds: $(FLOW)/final_cells.gds $(FLOW)/sealring.gds $(call stamp,scripts/fill_gds.py)
	$(call run_stage,fill,$(PYTHON_EXE) scripts/fill_gds.py --in $(FLOW)/final_cells.gds \
	    --seal $(FLOW)/sealring.gds --top baryte_chip --out $@)

# the kit's density deck on the filled GDS of either release
# The deck exits 0 whatever it finds, so its markers are counted here.
%/reports/density.lyrdb: %/final.gds
	$(call run_stage,density_$(notdir $*),$(KLAYOUT) -b -r $(KIT_TECH)/tech/drc/rule_decks/density.drc \
	    -rd input=$(abspath $*/final.gds) -rd topcell=baryte_chip -rd report=$(abspath $@) -rd threads=4)
	@markers=$$(grep -c "<item>" $@); \
	if [ $$markers -ne 0 ]; then cp $@ $*/reports/density_failed.lyrdb; \
	    echo "DENSITY FAIL: $$markers markers, see $*/reports/density_failed.lyrdb"; exit 1; fi; \
	echo "DENSITY PASS: no marker"

# global and window densities beside the deck's limits, for the record
%/reports/density_windows.txt: %/final.gds scripts/density_report.py
	$(call run_stage,density_report_$(notdir $*),$(PYTHON_EXE) scripts/density_report.py --gds $*/final.gds \
	    --top baryte_chip --out $@)
	@cat $@

runs/route.png: $(FLOW)/final.odb scripts/route_image.py
	$(PYTHON_EXE) scripts/route_image.py $(FLOW)/final.def $@ $(IMAGE_LEFS)

.PHONY: cts route eco finish gds density density-report
cts: $(FLOW)/cts.odb
route: $(FLOW)/route.odb
eco: $(FLOW)/eco.odb $(ECO_REPORTS)
finish: $(FLOW)/final.odb $(FINAL_REPORTS) runs/route.png
gds: $(FLOW)/final.gds
density: $(LAYOUT)/reports/density.lyrdb
density-report: $(LAYOUT)/reports/density_windows.txt

# No cell may drive nothing, spares aside. The database is read as it stands.
CHECK_LOADS_DB ?= $(FLOW)/final.odb

.PHONY: check-loads
check-loads:
	@mkdir -p $(LOGS)
	@CHECK_LOADS_DB=$(CHECK_LOADS_DB) $(OPENROAD) -no_splash scripts/check_loads.tcl > $(LOGS)/check_loads.log 2>&1; \
	status=$$?; grep "^unloaded\|^LOADS" $(LOGS)/check_loads.log | tail -25; \
	test $$status -eq 0 && grep -q "^LOADS PASS" $(LOGS)/check_loads.log

# Insertion delay of gated and ungated flops per clock and corner, and the
# largest skew between a gated and an ungated flop on one path. The database
# is read as it stands.
CLOCK_DB ?= $(FLOW)/final.odb
CLOCK_REPORT := $(FLOW)/reports/clock_report.txt

.PHONY: clock-report
clock-report:
	@rm -f $(CLOCK_REPORT) $(CLOCK_REPORT).slow $(CLOCK_REPORT).fast
	@test -f $(CLOCK_DB) || { echo "CLOCK REPORT FAIL: no database $(CLOCK_DB)"; exit 1; }
	@mkdir -p $(FLOW)/reports
	$(call run_stage,clock_report_slow,CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=slow CLOCK_OUT=$(CLOCK_REPORT).slow \
	    $(OPENROAD) scripts/clock_report.tcl)
	$(call run_stage,clock_report_fast,CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=fast CLOCK_OUT=$(CLOCK_REPORT).fast \
	    $(OPENROAD) scripts/clock_report.tcl)
	@{ cat $(CLOCK_REPORT).slow; tail -n +2 $(CLOCK_REPORT).fast; } > $(CLOCK_REPORT)
	@cat $(CLOCK_REPORT)
