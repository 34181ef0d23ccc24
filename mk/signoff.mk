# whole sign-off: the layout from a clean checkout, the project's own scripts and
# the hand-off views, then the command

# signal wiring on Metal1 to Metal5, which stands in for sign-off's top-layer
# item while that item counts the bond pads
$(LAYOUT)/reports/signal_layers.txt: $(LAYOUT)/final.odb scripts/check_signal_layers.py
	$(PYTHON) scripts/check_signal_layers.py $(LAYOUT)/final.def | tee $@.new
	@mv $@.new $@

# floorplan, lane pin flops and scan on the final database
$(LAYOUT)/reports/floorplan_final.txt: $(LAYOUT)/final.odb scripts/check_floorplan.tcl flow/config.tcl
	CHECK_DB=$< CHECK_STAGE=final $(OPENROAD) scripts/check_floorplan.tcl > $@.new
	@mv $@.new $@
	@tail -1 $@

.PHONY: signal-layers floorplan-final own-checks signoff
signal-layers: $(LAYOUT)/reports/signal_layers.txt
floorplan-final: $(LAYOUT)/reports/floorplan_final.txt

# Each script stops make on its own failure; -k runs the rest before the verdict.
# The netlist, scan and view targets read the final database as it stands and
# never start a flow stage, so signoff builds the layout first.
own-checks: $(LAYOUT_TARGETS) density density-report signal-layers floorplan-final four-state bist-sim ir-loads \
    head-depths recovery gating-faults views views-check check-loads clock-report antenna
	$(MAKE) scan-sim SCAN_DB=$(LAYOUT)/final.odb

# The two configurations differ only in their power workload, and run side
# by side.
signoff:
	$(MAKE) $(LAYOUT_TARGETS); layout=$$?; \
	$(MAKE) -k own-checks; status=$$?; \
	pids=""; for config in $(SIGNOFF_CONFIGS); do signoff run $$config & pids="$$pids $$!"; done; \
	verdict=0; for pid in $$pids; do wait $$pid || verdict=1; done; \
	exit $$(( layout || status || verdict ))
