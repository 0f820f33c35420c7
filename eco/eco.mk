# The general parts of a metal-only change of a released layout. Included after the
# Makefile's own rules, whose PART, TOP, THREADS and logged it takes.
#
# - fingerprint-check: the rebuilt layouts of this build hold the committed fingerprint
#   (signoff/fingerprint), so that an ECO starts from the released cells and base layers.
# - eco/route_held.tcl and eco/splice.py: routing of the changed nets only, with every other
#   net held as special wires, and the splice of the new wires into the edited DEF.
# - check-clock-equal: every clock net's pins and wires, and every clock pin's arrival within
#   1 ps at both corners, against the base layout.

# FINGERPRINT OF THE REBUILT LAYOUTS
ECO_BUILD ?= $(BUILD)/eco
FINGERPRINTS := $(wildcard signoff/fingerprint/*.cells signoff/fingerprint/*.base.sha256)

$(ECO_BUILD)/fingerprint.stamp: $(PART)/final.def $(PART)/aoa_part.gds $(TOP)/final.def $(TOP)/aoa_top.gds \
                                scripts/fingerprint.py $(FINGERPRINTS) FORCE
	$(stamp)

$(ECO_BUILD)/fingerprint.pass: $(ECO_BUILD)/fingerprint.stamp
	rm -rf $(ECO_BUILD)/fingerprint $@
	$(foreach level,aoa_part aoa_top,$(FINGERPRINT_PYTHON) scripts/fingerprint.py --def $(BUILD)/$(level)/final.def \
	  --gds $(BUILD)/$(level)/$(level).gds --out $(ECO_BUILD)/fingerprint/$(level) --threads $(THREADS);)
	@$(foreach level,aoa_part aoa_top,$(foreach kind,cells base.sha256,\
	  cmp $(ECO_BUILD)/fingerprint/$(level).$(kind) signoff/fingerprint/$(level).$(kind) || \
	  { echo "fingerprint: the rebuilt $(level) is not the released one ($(level).$(kind) differs)"; exit 1; };))
	@echo "fingerprint: both levels hold the released cells and base layers"
	touch $@

.PHONY: fingerprint-check
fingerprint-check: $(ECO_BUILD)/fingerprint.pass

# CLOCK TREE AGAINST THE BASE LAYOUT
# ECO_TOP names the changed top's folder; BASE the released one. Both are only read, and
# never rebuilt from here. The partition's timing views are those beside the base.
BASE ?= $(TOP)
ECO_TOP ?= $(ECO_BUILD)/aoa_top
CLOCK_PART ?= $(patsubst %/,%,$(dir $(BASE)))/aoa_part
CLOCK_WORK ?= $(ECO_BUILD)/clock_equal
CLOCK_CORNERS ?= slow fast
clock_env = BASE_BUILD=$(BASE) ECO_BUILD=$(ECO_TOP) PART_BUILD=$(CLOCK_PART) CLOCK_WORK=$(CLOCK_WORK) \
  CLOCK_CORNERS="$(CLOCK_CORNERS)"

# Each layout at each corner in a session of its own, then the comparison.
.PHONY: check-clock-equal
check-clock-equal:
	rm -rf $(CLOCK_WORK)
	mkdir -p $(CLOCK_WORK)
	$(foreach layout,base eco,$(foreach corner,$(CLOCK_CORNERS),$(call logged,$(CLOCK_WORK)/$(layout)_$(corner).log,\
	  $(clock_env) LAYOUT=$(layout) CORNER=$(corner) $(PNR_RUN) checks/clock_equal.tcl);))
	$(clock_env) $(PNR_RUN) checks/clock_equal.tcl | tee $(CLOCK_WORK)/report.txt
