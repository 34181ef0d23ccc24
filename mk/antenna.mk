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

# the probe: a bare wire on one inverter, a guarded one on another
$(OWN)/antenna_probe/probe.gds: scripts/antenna_probe_gds.py
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) $< --cells $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds --out $@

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

.PHONY: antenna antenna-probe
antenna-probe: $(OWN)/antenna_probe/passed
antenna: $(ANTENNA)/report.txt
