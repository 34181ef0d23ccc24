# whole sign-off: the layout from a clean checkout, the project's own scripts and
# the hand-off views, then the command

# signal wiring on Metal1 to Metal5, which stands in for sign-off's top-layer
# item while that item counts the bond pads
$(FLOW)/reports/signal_layers.txt: $(FLOW)/final.odb scripts/check_signal_layers.py
	$(PYTHON) scripts/check_signal_layers.py $(FLOW)/final.def | tee $@.new
	@mv $@.new $@

# floorplan, lane pin flops and scan on the final database
$(FLOW)/reports/floorplan_final.txt: $(FLOW)/final.odb scripts/check_floorplan.tcl flow/config.tcl
	CHECK_DB=$< CHECK_STAGE=final $(OPENROAD) scripts/check_floorplan.tcl > $@.new
	@mv $@.new $@
	@tail -1 $@

.PHONY: signal-layers floorplan-final own-checks signoff
signal-layers: $(FLOW)/reports/signal_layers.txt
floorplan-final: $(FLOW)/reports/floorplan_final.txt

# Each script stops make on its own failure; -k runs the rest before the verdict.
# The netlist, scan and view targets read the final database as it stands and
# never start a flow stage, so signoff builds the layout first.
own-checks: gds finish density density-report signal-layers floorplan-final four-state bist-sim ir-loads \
    head-depths views views-check
	$(MAKE) scan-sim SCAN_DB=$(FLOW)/final.odb

signoff:
	$(MAKE) gds finish; layout=$$?; \
	$(MAKE) -k own-checks; status=$$?; \
	signoff run signoff/baryte_chip.toml; verdict=$$?; \
	exit $$(( layout || status || verdict ))
