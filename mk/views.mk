# hand-off views of the final layout, and their read-back

VIEW_STAMPS := $(VIEWS)/stamps
VIEW_LOGS := $(VIEWS)/logs
VIEW_CHECKS := $(VIEWS)/checks
DESIGN := baryte_chip
VIEW_CORNERS := slow typ fast
VIEW_RCS := max nom min

# each timing corner on one of the kit's RC corners
RC_slow := max
RC_typ := nom
RC_fast := min
CORNER_max := slow
CORNER_nom := typ
CORNER_min := fast

# The final files are read as they stand and never built from here, so that
# these targets start no flow stage. Their checksums stand in the stamps,
# with paths relative to the checkout, so that a copy of it builds nothing new.
$(VIEW_STAMPS)/%.built: FORCE
	@mkdir -p $(VIEW_STAMPS)
	@test -f $(LAYOUT)/$* || { echo "no $(LAYOUT)/$*: build the layout first"; exit 1; }
	@echo "$(LAYOUT)/$* $$(md5sum < $(LAYOUT)/$*)" > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

$(VIEW_STAMPS)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $< > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

view_stamp = $(patsubst %,$(VIEW_STAMPS)/%.md5,$(1))
VIEW_SCRIPTS := $(call view_stamp,scripts/views.tcl scripts/view_corners.tcl flow/config.tcl)

define view_stage
	@mkdir -p $(VIEW_LOGS)
	@start=$$(date +%s); \
	$(2) > $(VIEW_LOGS)/$(1).log 2>&1; status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status, log $(VIEW_LOGS)/$(1).log"; \
	if [ $$status -ne 0 ]; then tail -20 $(VIEW_LOGS)/$(1).log; fi; \
	exit $$status
endef

VIEW_TCL = VIEW_DIR=$(VIEWS) VIEW_DB=$(LAYOUT)/final.odb $(OPENROAD) scripts/views.tcl

# GDS with seal ring and fill, the one that sign-off judges
$(VIEWS)/$(DESIGN).gds: $(VIEW_STAMPS)/final.gds.built
	@mkdir -p $(VIEWS)
	cp $(LAYOUT)/final.gds $@

# abstract, netlists and pinout
$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_power.v $(VIEWS)/$(DESIGN)_pinout.csv &: \
    $(VIEW_STAMPS)/final.odb.built $(VIEW_SCRIPTS)
	$(call view_stage,abstract,VIEW_STEP=abstract $(VIEW_TCL))

$(VIEWS)/$(DESIGN)_synth.v: $(VIEW_STAMPS)/synth.v.built
	@mkdir -p $(VIEWS)
	cp $(LAYOUT)/synth.v $@

# SPEF of each of the kit's RC corners
$(VIEWS)/$(DESIGN)_%.spef: $(VIEW_STAMPS)/final.odb.built $(VIEW_SCRIPTS)
	$(call view_stage,spef_$*,VIEW_STEP=spef VIEW_RC=$* $(VIEW_TCL))

# timing model of the func mode, one corner a session on its own RC
VIEW_CONSTRAINTS := $(call view_stamp,constraints/func.sdc $(wildcard constraints/*.tcl))

.SECONDEXPANSION:
$(VIEWS)/$(DESIGN)_func_%.lib: $(VIEWS)/$(DESIGN)_$$(RC_$$*).spef $(VIEW_STAMPS)/final.odb.built $(VIEW_SCRIPTS) $(VIEW_CONSTRAINTS)
	$(call view_stage,liberty_$*,VIEW_STEP=liberty VIEW_CORNER=$* $(VIEW_TCL))

# SDC of each mode as sign-off reads it
VIEW_SDCS := $(foreach mode,$(MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)

$(VIEW_SDCS) &: $(call view_stamp,$(wildcard constraints/*.sdc constraints/*.tcl)) $(VIEW_SCRIPTS)
	$(call view_stage,sdc,VIEW_STEP=sdc $(VIEW_TCL))

VIEW_FILES := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_func_$(corner).lib) \
    $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_power.v $(VIEWS)/$(DESIGN)_synth.v \
    $(foreach rc,$(VIEW_RCS),$(VIEWS)/$(DESIGN)_$(rc).spef) $(VIEW_SDCS) $(VIEWS)/$(DESIGN)_pinout.csv

# read-back
# Each view is read once by a tool that uses it. A check's verdict line
# starts with VIEW PASS or VIEW FAIL.
CHECK_VIEW_TCL = $(OPENROAD) scripts/check_views.tcl
VIEW_LEFS := $(filter-out %_tech.lef,$(IMAGE_LEFS))

define view_check
	@rm -f $@
	@mkdir -p $(VIEW_CHECKS)
	@$(2) > $(VIEW_LOGS)/check_$(1).log 2>&1; status=$$?; \
	grep -h "^VIEW " $(VIEW_LOGS)/check_$(1).log || { echo "VIEW FAIL $(1): no verdict"; tail -5 $(VIEW_LOGS)/check_$(1).log; }; \
	test $$status -eq 0 && grep -q "^VIEW PASS" $(VIEW_LOGS)/check_$(1).log
	@touch $@
endef

$(VIEW_CHECKS)/gds.passed: $(VIEWS)/$(DESIGN).gds scripts/check_gds.py
	$(call view_check,gds,$(PYTHON_EXE) scripts/check_gds.py $< $(DESIGN) 2381.2)

$(VIEW_CHECKS)/lef.passed: $(VIEWS)/$(DESIGN).lef scripts/check_views.tcl
	$(call view_check,lef,CHECK_VIEW=lef CHECK_FILE=$< $(CHECK_VIEW_TCL))

$(VIEW_CHECKS)/liberty_%.passed: $(VIEWS)/$(DESIGN)_func_%.lib scripts/check_views.tcl scripts/view_corners.tcl
	$(call view_check,liberty_$*,CHECK_VIEW=liberty CHECK_FILE=$< $(CHECK_VIEW_TCL))

$(VIEW_CHECKS)/netlist_%.passed: $(VIEWS)/$(DESIGN)_%.v scripts/check_netlist.tcl
	$(call view_check,netlist_$*,CHECK_FILE=$< CHECK_TOP=$(DESIGN) CHECK_DIR=$(VIEW_CHECKS) CHECK_LEFS="$(VIEW_LEFS)" $(YOSYS) -c scripts/check_netlist.tcl)

$(VIEW_CHECKS)/netlist.passed: $(VIEWS)/$(DESIGN).v scripts/check_netlist.tcl
	$(call view_check,netlist,CHECK_FILE=$< CHECK_TOP=$(DESIGN) CHECK_DIR=$(VIEW_CHECKS) CHECK_LEFS="$(VIEW_LEFS)" $(YOSYS) -c scripts/check_netlist.tcl)

$(VIEW_CHECKS)/spef_%.passed: $(VIEWS)/$(DESIGN)_%.spef $(VIEWS)/$(DESIGN).v scripts/check_views.tcl scripts/view_corners.tcl
	$(call view_check,spef_$*,CHECK_VIEW=spef CHECK_FILE=$< CHECK_NETLIST=$(VIEWS)/$(DESIGN).v CHECK_CORNER=$(CORNER_$*) $(CHECK_VIEW_TCL))

$(VIEW_CHECKS)/sdc_%.passed: $(VIEWS)/$(DESIGN)_%.sdc scripts/check_views.tcl scripts/view_corners.tcl $(VIEW_STAMPS)/final.odb.built
	$(call view_check,sdc_$*,CHECK_VIEW=sdc CHECK_FILE=$< CHECK_DB=$(LAYOUT)/final.odb $(CHECK_VIEW_TCL))

# The parasitics are read back ahead of the timing models built on them.
VIEW_READS := gds lef netlist netlist_power netlist_synth $(foreach rc,$(VIEW_RCS),spef_$(rc)) \
    $(foreach corner,$(VIEW_CORNERS),liberty_$(corner)) $(foreach mode,$(MODES),sdc_$(mode))

.PHONY: views views-check
views: $(VIEW_FILES)
views-check: $(foreach read,$(VIEW_READS),$(VIEW_CHECKS)/$(read).passed)
