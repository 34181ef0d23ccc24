# strict antenna check of the final GDS
# The kit's antenna deck lets a diode or a driver's diffusion protect a gate
# at every metal level once it is on the net anywhere. The strict copy counts
# it only from the level whose metal joins it to the gate, as the process
# builds the wire, and sees the gates and wire inside the SRAMs, which the
# LEF model of check_antennas leaves out. The copy is made at run time from
# the kit's deck, in the build folder. It takes over half an hour on the die.
# scripts/antenna_report.py lists every gate above the kit's ratio of 200,
# and the check fails on a gate above 220 or on any other marker.

ANTENNA := $(OWN)/antenna
ANTENNA_GDS ?= $(LAYOUT)/final.gds
KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS ?= 4

$(OWN)/antenna_deck/strict.drc: $(KIT_DECKS)/antenna.drc mk/antenna.mk
	@mkdir -p $(dir $@)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $< > $@.new
	@# each of the three edits must have taken, or the copy is the kit's deck
	@test $$(diff $< $@.new | grep -c '^>') -eq 4 || { echo "strict deck: the kit's antenna deck changed"; exit 1; }
	@mv $@.new $@

# the probe: bare and guarded wires on an inverter and an SRAM input
$(OWN)/antenna_probe/probe.gds: scripts/antenna_probe_gds.py
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) $< --cells $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    --sram $(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds --out $@

$(OWN)/antenna_probe/passed: $(OWN)/antenna_probe/probe.gds $(OWN)/antenna_deck/strict.drc scripts/antenna_report.py
	@rm -f $@
	$(call own_stage,antenna_probe,$(KLAYOUT) -b -r $(OWN)/antenna_deck/strict.drc -rd input=$(abspath $<) \
	    -rd topcell=antenna_probe -rd report=$(abspath $(OWN)/antenna_probe/probe.lyrdb) -rd threads=1)
	$(PYTHON) scripts/antenna_report.py --lyrdb $(OWN)/antenna_probe/probe.lyrdb \
	    --out $(OWN)/antenna_probe/report.txt --expect-probe
	@touch $@

# the die
$(ANTENNA)/antenna.lyrdb: $(ANTENNA_GDS) $(OWN)/antenna_deck/strict.drc $(OWN)/antenna_probe/passed
	@mkdir -p $(ANTENNA)
	$(call own_stage,antenna_strict,$(KLAYOUT) -b -r $(OWN)/antenna_deck/strict.drc -rd input=$(abspath $<) \
	    -rd topcell=baryte_chip -rd report=$(abspath $@) -rd threads=$(ANTENNA_THREADS))

$(ANTENNA)/report.txt: $(ANTENNA)/antenna.lyrdb scripts/antenna_report.py
	@rm -f $@
	@# the listing stays in report_last.txt whatever the verdict
	$(PYTHON) scripts/antenna_report.py --lyrdb $< --out $(ANTENNA)/report_last.txt --def $(LAYOUT)/final.def \
	    --lef $(GDS_LEFS)
	@cp $(ANTENNA)/report_last.txt $@

# The die without any diode must fail.
$(OWN)/antenna_stripped/passed: $(ANTENNA_GDS) $(OWN)/antenna_deck/strict.drc scripts/antenna_strip_gds.py \
    scripts/antenna_report.py
	@rm -f $@ $(OWN)/antenna_stripped/report.txt
	@mkdir -p $(OWN)/antenna_stripped
	$(PYTHON_EXE) scripts/antenna_strip_gds.py --in $< --top baryte_chip --out $(OWN)/antenna_stripped/stripped.gds
	$(call own_stage,antenna_stripped,$(KLAYOUT) -b -r $(OWN)/antenna_deck/strict.drc \
	    -rd input=$(abspath $(OWN)/antenna_stripped/stripped.gds) -rd topcell=baryte_chip \
	    -rd report=$(abspath $(OWN)/antenna_stripped/antenna.lyrdb) -rd threads=$(ANTENNA_THREADS))
	! $(PYTHON) scripts/antenna_report.py --lyrdb $(OWN)/antenna_stripped/antenna.lyrdb \
	    --out $(OWN)/antenna_stripped/report.txt --def $(LAYOUT)/final.def --lef $(GDS_LEFS) > /dev/null
	@grep -q "^FAIL " $(OWN)/antenna_stripped/report.txt || \
	    { echo "antenna-stripped: no fault without the diodes"; exit 1; }
	@echo "$$(grep -c '^FAIL .*RM_IHPSG13' $(OWN)/antenna_stripped/report.txt) of the faults inside SRAMs"
	@tail -2 $(OWN)/antenna_stripped/report.txt | head -1
	@echo "ANTENNA STRIPPED PASS: the check fails the die without its diodes"
	@touch $@

.PHONY: antenna antenna-probe antenna-stripped
antenna-probe: $(OWN)/antenna_probe/passed
antenna: $(ANTENNA)/report.txt
antenna-stripped: $(OWN)/antenna_stripped/passed
