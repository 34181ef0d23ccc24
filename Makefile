# Baryte-Concentrator build
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

PYTHON ?= python3
PYTHON_EXE ?= $(PYTHON)
YOSYS ?= yosys
OPENROAD ?= openroad -threads 4 -no_init -exit

# FLOW is the build folder, relative to the checkout
FLOW ?= build/flow
LOGS := $(FLOW)/logs
STAMPS := $(FLOW)/stamps

# HEAD_DEPTH sizes the lane head buffers, SDC overrides the flow's constraints
# (SDC=clocks for clocks alone), RTL_FILES the source list of design.json.
HEAD_DEPTH ?= 3
WIDE_POP_ENABLES ?= 0
SDC ?=
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MODES := $(basename $(notdir $(wildcard constraints/func.sdc constraints/bist.sdc constraints/shift.sdc)))
# The flow reads constraints/flow.sdc and what it sources; the mode files are
# read only by the reports.
CONSTRAINTS := $(if $(SDC),$(filter-out clocks,$(SDC)),constraints/flow.sdc $(wildcard constraints/*.tcl))
FLOW_DIR := $(FLOW)
export HEAD_DEPTH WIDE_POP_ENABLES SDC RTL_FILES FLOW_DIR

# The layout, the checks and sign-off all judge the flow's own layout of rtl/.
# Earlier releases are built from their release commits (mk/release.mk).
LAYOUT := $(FLOW)
SRC := .
SRC_DESIGN := design.json
OWN := build/own
VIEWS := build/views
SIGNOFF_CONFIGS := signoff/baryte_chip.toml signoff/baryte_chip_workload.toml
LAYOUT_TARGETS := gds finish
SRC_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(SRC_DESIGN)"))["files"]))')
SRC_READY := $(if $(filter .,$(SRC)),,$(SRC)/applied)

# Content stamps: each stamp is rewritten only when its file's checksum
# changes, so a touched but unchanged file rebuilds nothing.
stamp = $(patsubst %,$(STAMPS)/%.md5,$(1))

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $< > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/synth.settings: FORCE
	@mkdir -p $(STAMPS)
	@echo "HEAD_DEPTH=$(HEAD_DEPTH) WIDE_POP_ENABLES=$(WIDE_POP_ENABLES) RTL_FILES=$(RTL_FILES)" > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/sdc.settings: FORCE
	@mkdir -p $(STAMPS)
	@echo "SDC=$(SDC) MODES=$(MODES)" > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

FORCE:

# stages
# Each stage logs its run time in seconds beside its log.
define run_stage
	@mkdir -p $(LOGS)
	@start=$$(date +%s); \
	$(2) > $(LOGS)/$(1).log 2>&1; status=$$?; \
	echo "$$(( $$(date +%s) - start ))" > $(LOGS)/$(1).seconds; \
	echo "$(1): $$(cat $(LOGS)/$(1).seconds) s, exit $$status, log $(LOGS)/$(1).log"; \
	if [ $$status -ne 0 ]; then tail -20 $(LOGS)/$(1).log; fi; \
	exit $$status
endef

$(FLOW)/synth.v: $(call stamp,flow/synth.tcl flow/config.tcl $(RTL_FILES)) $(STAMPS)/synth.settings
	$(call run_stage,synth,$(YOSYS) -c flow/synth.tcl)

$(FLOW)/floorplan.odb: $(call stamp,$(FLOW)/synth.v flow/floorplan.tcl flow/config.tcl)
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(FLOW)/pdn.odb: $(FLOW)/floorplan.odb $(call stamp,flow/pdn.tcl flow/config.tcl)
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

$(FLOW)/global_place.odb: $(FLOW)/pdn.odb $(call stamp,flow/place.tcl flow/pin_flops.tcl flow/config.tcl $(CONSTRAINTS)) $(STAMPS)/sdc.settings
	$(call run_stage,global_place,PLACE_STEP=global $(OPENROAD) flow/place.tcl)

$(FLOW)/place.odb: $(FLOW)/scan.odb $(call stamp,flow/diodes.tcl)
	$(call run_stage,place,PLACE_STEP=detail $(OPENROAD) flow/place.tcl)

$(FLOW)/reports/place_%.done: $(FLOW)/place.odb
	$(call run_stage,report_$*,PLACE_STEP=report MODE=$* $(OPENROAD) flow/place.tcl)
	@touch $@

PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
IMAGE_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $(KIT)/sg13g2_io/lef/sg13g2_io.lef $(PLATFORM_LEF)/bondpad_70x70.lef \
    $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
    $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# The picture comes from the main build only.
runs/place.png: build/flow/place.odb scripts/place_image.py
	@mkdir -p runs
	$(PYTHON_EXE) scripts/place_image.py build/flow/place.def $@ $(IMAGE_LEFS)

.PHONY: synth floorplan pdn global_place place check outline ci-flow clean
synth: $(FLOW)/synth.v
floorplan: $(FLOW)/floorplan.odb
pdn: $(FLOW)/pdn.odb
global_place: $(FLOW)/global_place.odb
place: $(FLOW)/place.odb $(patsubst %,$(FLOW)/reports/place_%.done,$(MODES)) $(if $(filter build/flow,$(FLOW)),runs/place.png)

# floorplan and scan targets on a placed database
CHECK_DB ?= $(FLOW)/place.odb
CHECK_STAGE ?=
check: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) CHECK_STAGE=$(CHECK_STAGE) $(OPENROAD) scripts/check_floorplan.tcl

# square core side for the planned utilization of the placed design, set as
# core_side in flow/config.tcl at RTL freeze
outline: $(FLOW)/place.odb
	@CHECK_DB=$< CHECK_OUTLINE=1 $(OPENROAD) -no_splash scripts/check_floorplan.tcl

# CI stops at global placement, with each stage's own checks
ci-flow: $(FLOW)/global_place.odb

clean:
	rm -rf $(FLOW)

-include $(wildcard mk/*.mk)
