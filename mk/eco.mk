# release 1.1: a metal-only ECO on release 1.0's final database

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(wildcard rtl/*.sv tb/*.sv tb/own/*.sv model/*.py tests/cases/*.*)
ECO_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_BASE ?= $(FLOW)/final.odb
ECO_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_OPENROAD = FLOW_DIR=$(ECO) ECO_BASE=$(ECO_BASE) $(OPENROAD) eco/patch.tcl
ECO_FINAL_REPORTS := $(foreach mode,$(MODES),$(foreach corner,slow fast,$(ECO)/reports/final_$(mode)_$(corner).done))
ECO_PATH_REPORTS := $(foreach layout,base eco,$(foreach corner,slow fast,$(ECO)/reports/paths_$(layout)_$(corner).txt))

# The release's RTL and bench: rtl/, tb/, model/ and tests/ copied, the
# patches in eco/ applied, and the cases written again by the patched model.
$(ECO_SRC)/applied: $(call stamp,$(ECO_PATCHES) $(ECO_SOURCES))
	rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	$(call run_stage,eco_cases,$(PYTHON) $(ECO_SRC)/model/baryte_cases.py $(ECO_SRC)/tests/cases)
	@touch $@

$(ECO_RTL_FILES): $(ECO_SRC)/applied ;

$(STAMPS)/eco_synth.settings: FORCE
	@mkdir -p $(STAMPS)
	@echo "HEAD_DEPTH=$(HEAD_DEPTH) RTL_FILES=$(ECO_RTL_FILES)" > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

# files.synth of the release
$(ECO)/synth.v: $(call stamp,flow/synth.tcl flow/config.tcl $(ECO_RTL_FILES)) $(STAMPS)/eco_synth.settings
	$(call run_stage,eco_synth,FLOW_DIR=$(ECO) RTL_FILES="$(ECO_RTL_FILES)" $(YOSYS) -c flow/synth.tcl)

# The start must be release 1.0's layout, cell for cell and wire for wire.
$(ECO)/base.digest: $(ECO_BASE) scripts/layout_digest.py eco/release_1_0.digest
	@mkdir -p $(ECO)
	$(PYTHON) scripts/layout_digest.py $(ECO_BASE:.odb=.def) --expect eco/release_1_0.digest > $@.new
	@mv $@.new $@
	@cat $@

# spare cells of the released layout
$(ECO)/spares.json: $(ECO)/base.digest $(call stamp,eco/patch.tcl $(BACKEND_TCL))
	$(call run_stage,eco_spares,ECO_STEP=spares ECO_SPARES=$@ $(ECO_OPENROAD))

# the logic that differs
ECO_DIFF = $(PYTHON) eco/diff.py --base design.json --eco eco/design.json --change eco/change.json \
    --synth $(ECO)/synth.v --spares $(ECO)/spares.json --liberty $(ECO_LIBERTY) --out $(ECO)/diff

$(ECO)/diff/eco.json: $(ECO)/synth.v $(ECO)/spares.json $(call stamp,eco/diff.py eco/change.json eco/design.json design.json \
    $(RTL_FILES) $(ECO_RTL_FILES))
	$(call run_stage,eco_diff,$(ECO_DIFF))
	@cat $(ECO)/diff/diff.txt

# the layout's pins that take the changed signals, and the patch mapped on
# the spare cells' masters for them
$(ECO)/diff/points.json: $(ECO)/diff/eco.json $(ECO_BASE) $(call stamp,eco/patch.tcl $(BACKEND_TCL))
	$(call run_stage,eco_points,ECO_STEP=points ECO_CHANGE=$(ECO)/diff/eco.json ECO_POINTS=$@ $(ECO_OPENROAD))

$(ECO)/diff/patch.json: $(ECO)/diff/points.json
	$(call run_stage,eco_map,$(ECO_DIFF) --points $<)
	@tail -1 $(ECO)/diff/diff.txt

# the patch wired into spare cells and routed, then extracted
$(ECO)/final.odb: $(ECO)/diff/patch.json $(ECO_BASE) $(call stamp,eco/patch.tcl $(BACKEND_TCL))
	$(call run_stage,eco_patch,ECO_STEP=patch ECO_CHANGE=$(ECO)/diff/eco.json ECO_PATCH=$(ECO)/diff/patch.json $(ECO_OPENROAD))

$(ECO)/reports/final_%.done: $(ECO)/final.odb
	$(call run_stage,eco_report_final_$*,FLOW_DIR=$(ECO) FINISH_STEP=report MODE=$(word 1,$(subst _, ,$*)) \
	    CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) flow/finish.tcl)
	@touch $@

# every path through a rerouted net, before and after, one corner a session
$(ECO)/reports/paths_%.txt: $(ECO)/final.odb $(call stamp,eco/paths.tcl)
	$(call run_stage,eco_paths_$*,FLOW_DIR=$(ECO) PATHS_LAYOUT=$(word 1,$(subst _, ,$*)) \
	    PATHS_CORNER=$(word 2,$(subst _, ,$*)) PATHS_BASE=$(FLOW) PATHS_OUT=$@ $(OPENROAD) eco/paths.tcl)

$(ECO)/reports/paths.txt: $(ECO_PATH_REPORTS) eco/paths_table.py
	$(PYTHON) eco/paths_table.py --reports $(ECO)/reports --out $@
	@cat $@

$(ECO)/reports/net_changes.txt: $(ECO)/final.odb eco/net_changes.py
	$(PYTHON) eco/net_changes.py --base $(ECO_BASE:.odb=.def) --eco $(ECO)/final.def \
	    --patched $(ECO)/reports/patch_nets.txt --out $@

# GDS of the release: the patched cells streamed again, with the same seal
# ring and the fill drawn again over the new wires
$(ECO)/final_cells.gds: $(ECO)/final.odb $(call stamp,scripts/stream_gds.py)
	$(call run_stage,eco_stream,$(PYTHON_EXE) scripts/stream_gds.py --def $(ECO)/final.def --top baryte_chip \
	    --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map --lef $(GDS_LEFS) --gds $(GDS_CELLS) --out $@)

$(ECO)/final.gds: $(ECO)/final_cells.gds $(FLOW)/sealring.gds $(call stamp,scripts/fill_gds.py)
	$(call run_stage,eco_fill,$(PYTHON_EXE) scripts/fill_gds.py --in $(ECO)/final_cells.gds \
	    --seal $(FLOW)/sealring.gds --top baryte_chip --out $@)

.PHONY: eco-base eco-src eco-synth eco-diff eco-patch eco-gds eco-paths
eco-base: $(ECO)/base.digest
eco-src: $(ECO_SRC)/applied
eco-synth: $(ECO)/synth.v
eco-diff: $(ECO)/diff/eco.json
eco-patch: $(ECO)/final.odb $(ECO_FINAL_REPORTS)
eco-gds: $(ECO)/final.gds
eco-paths: $(ECO)/reports/paths.txt $(ECO)/reports/net_changes.txt
