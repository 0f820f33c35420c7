# CLOCK TREE AGAINST THE BASE LAYOUT
# The ECO top must keep every clock net's pins and wires as they were, and every clock
# pin's arrival within 1 ps at both corners, since the chip's clock tree is balanced to the
# base layout's clock table. Both top folders are only read, and never rebuilt from here.
# The partition's timing views are those beside the base.
BASE ?= $(TOP)
ECO_TOP ?= $(BUILD)/eco/errors_clear/aoa_top
CLOCK_PART ?= $(patsubst %/,%,$(dir $(BASE)))/aoa_part
CLOCK_WORK ?= $(ERRORS_ECO)/clock_equal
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
