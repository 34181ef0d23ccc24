# Continuous integration, called by .ci/run

SIGNOFF ?= signoff
CI_DIR := build/ci
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants

# Each step logs its run time, and a failed step stops the run.
define ci_step
	@mkdir -p $(CI_DIR)
	@start=$$(date +%s); \
	$(2); status=$$?; \
	echo "ci $(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(CI_DIR)/steps.log; \
	exit $$status
endef

.PHONY: ci ci-function ci-early ci-floorplan

ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/steps.log
	$(MAKE) ci-function
	$(call ci_step,recovery,$(MAKE) recovery)
	$(call ci_step,head_depths,$(MAKE) -j4 head-depths)
	$(call ci_step,antenna_probe,$(MAKE) antenna-probe)
	$(call ci_step,flow,$(MAKE) ci-flow)
	$(MAKE) ci-early
	$(MAKE) ci-floorplan
	@cat $(CI_DIR)/steps.log

# lock, testbench, coverage and mutants on the RTL
ci-function:
	$(call ci_step,function,$(SIGNOFF) run signoff/baryte_chip.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/function)

# Constraints and taps on the global placement. The best verdict of an early
# run is SIGNOFF PARTIAL, so anything else fails, and so does any failed item.
ci-early: $(FLOW)/global_place.odb
	$(call ci_step,early,$(SIGNOFF) run signoff/baryte_chip.toml --early $< --out $(CI_DIR)/early | tee $(CI_DIR)/early.log)
	@tail -1 $(CI_DIR)/early.log | grep -q '^SIGNOFF PARTIAL ' || { echo "ci: early sign-off is not PARTIAL"; exit 1; }
	@$(PYTHON) -c 'import json, sys; \
	checks = json.load(open(sys.argv[1]))["checks"]; \
	failed = [name + ":" + item["name"] for name, check in checks.items() for item in check["items"] if item["status"] == "fail"]; \
	sys.exit("ci: failed early items: " + " ".join(failed) if failed else 0)' $(CI_DIR)/early/report.json

# Floorplan and scan targets on the global placement. A utilization miss that
# signoff/pending lists under floorplan-global lets the step pass, and any other
# failure, or a crash with no failure line, fails it.
ci-floorplan: $(FLOW)/global_place.odb
	$(call ci_step,floorplan,$(MAKE) check CHECK_STAGE=global CHECK_DB=$< > $(CI_DIR)/floorplan.log 2>&1; \
	    status=$$?; tail -3 $(CI_DIR)/floorplan.log; \
	    if [ $$status -ne 0 ]; then \
	        grep -q "^floorplan-global " signoff/pending \
	        && grep -q "^FAIL utilization " $(CI_DIR)/floorplan.log \
	        && ! grep "^FAIL" $(CI_DIR)/floorplan.log | grep -qv "^FAIL utilization " \
	        && grep -q "^check_floorplan: 1 failures" $(CI_DIR)/floorplan.log \
	        && echo "ci floorplan: utilization miss listed in signoff/pending"; \
	    fi)
