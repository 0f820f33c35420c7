# OWN CHECKS OF THE ECO TOP
# The checks of make signoff on the edited top with release 1.1's partition, and on the
# patched RTL. The top is only read.
ECO_TOP ?= $(ERRORS_ECO)/aoa_top
ECO_CHECKS_DIR := $(ERRORS_ECO)/checks
ECO_CHECKS := scan-shift xprop check-flat check-layout
# The router's report of the edit's routing, and the spare cells that the edit took.
ECO_DRC ?= $(ECO_TOP)/route_drc.rpt $(wildcard $(ECO_TOP)/eco*_drc.rpt)
ECO_SPARES ?= $(ECO_TOP)/spares.txt
# The patched copy in the order of design.json: partition, then top.
ECO_XPROP_RTL := $(patsubst rtl/%,$(ERRORS_ECO)/rtl/%,$(PART_RTL) $(filter-out $(PART_RTL),$(TOP_RTL)))

# ALL CHECKS
# Every check runs, each into its own log, and the target fails when any of them failed.
# No layout is a prerequisite, so that make never rebuilds one here. A missing file fails
# the check that reads it.
.PHONY: eco-checks $(addprefix eco-,$(ECO_CHECKS))
eco-checks:
	@mkdir -p $(ECO_CHECKS_DIR)
	@failed=""; \
	for check in $(ECO_CHECKS); do \
	  start=$$SECONDS; \
	  $(MAKE) --no-print-directory eco-$$check > $(ECO_CHECKS_DIR)/$$check.log 2>&1 || failed="$$failed $$check"; \
	  tail -n 30 $(ECO_CHECKS_DIR)/$$check.log; \
	  echo "eco-checks: $$check done in $$((SECONDS - start)) s, log $(ECO_CHECKS_DIR)/$$check.log"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-checks: $(ECO_TOP) failed:$$failed"; exit 1; fi; \
	echo "eco-checks: $(ECO_TOP) passed every own check"

# SCAN SHIFT
# The partition as make scan-shift stitches it, the top from its final database and netlist.
eco-scan-shift:
	FLOW_BUILD=$(BUILD) SCAN_TOP_FINAL=$(ECO_TOP) SCAN_BUILD=$(ECO_CHECKS_DIR)/scan tests/scan/run.sh

# FOUR-STATE RESET
# The final netlists of both levels, since the edit exists only in the top's final one.
eco-xprop: $(ERRORS_RTL)
	XPROP_RTL="$(ECO_XPROP_RTL)" XPROP_NETLISTS="$(PART)/final.v $(ECO_TOP)/final.v" \
	  XPROP_BUILD=$(ECO_CHECKS_DIR)/xprop tests/xprop/run.sh

# FLAT TIMING
eco-check-flat:
	@failed=0; $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),MODE=$(mode) CORNER=$(corner) \
	  PART_BUILD=$(PART) TOP_BUILD=$(ECO_TOP) FLAT_OUT=$(ECO_CHECKS_DIR)/flat \
	  $(PNR_RUN) checks/flat_timing.tcl || failed=1;)) exit $$failed

# LAYOUT
# The slack is timed on the final database and parasitics, not read from a stage summary.
eco-check-layout:
	BLOCK=aoa_top BUILD_DIR=$(ECO_TOP) PART_BUILD=$(PART) LAYOUT_SLACK=timer LAYOUT_DRC="$(ECO_DRC)" \
	  LAYOUT_SPARES_USED="$(ECO_SPARES)" $(PNR_RUN) checks/layout_check.tcl
