include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE

THREADS ?= 8
BUILD ?= build
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export OPENROAD ?= openroad
SIGNOFF ?= signoff
SIGNOFF_CHECKS ?= lock,design,bench

# KIT
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
KLAYOUT ?= klayout
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
KIT_LEFS := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
            $(foreach ram,$(SRAMS),$(firstword $(wildcard $(PLATFORM_LEF)/$(ram).lef) $(KIT)/sg13g2_sram/lef/$(ram).lef))
KIT_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach ram,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(ram).gds)
empty :=
space := $(empty) $(empty)
comma := ,
commas = $(subst $(space),$(comma),$(strip $(1)))
export TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
export SC_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
# Liberty as sign-off times it: the cells from the flow platform's copy, the SRAMs from the
# kit (flow/lib/kit.tcl gives the reason).
SLOW_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach ram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(ram)_slow_1p08V_125C.lib)

# Cells that neither synthesis nor the router may pick. Scan flops come only from the
# swap after the floorplan.
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*

# SOURCES
PACKAGE := rtl/aoa_pkg.sv
LIBRARY_RTL := $(sort $(wildcard rtl/lib_*.sv))
PART_RTL := $(PACKAGE) $(LIBRARY_RTL) $(sort $(wildcard rtl/part_*.sv)) rtl/aoa_part.sv
# The top reads the partition as a cell of its own timing view, not as RTL.
TOP_RTL := $(PACKAGE) $(LIBRARY_RTL) $(sort $(wildcard rtl/top_*.sv)) rtl/aoa_top.sv
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))

PART := $(BUILD)/aoa_part
TOP := $(BUILD)/aoa_top
CORNERS := slow typ fast

# A stamp holds the sha256 of a stage's inputs and is rewritten only when they change,
# so a stage reruns when the content of an input changes, never for its date alone.
define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A tool's output goes to its log. On a failure the end of the log is shown.
logged = $(2) > $(1) 2>&1 || { tail -n 40 $(1); echo "failed: see $(1)"; exit 1; }

# PARTITION STAGES
$(PART)/synth.stamp: $(PART_RTL) constraints/aoa_part_func.sdc $(SYNTH_SCRIPT) FORCE
	$(stamp)

$(PART)/synth.v: $(PART)/synth.stamp
	$(call logged,$(PART)/synth.log,SYNTH_TOP=aoa_part SYNTH_FILES="$(PART_RTL)" \
	  SYNTH_SDC=constraints/aoa_part_func.sdc SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_BLACKBOXES= \
	  SYNTH_OUT=$(PART) SYNTH_EFFORT=$(SYNTH_EFFORT) THREADS=$(THREADS) $(SYNTH_RUN))

$(PART)/floorplan.stamp: $(PART)/synth.v flow/aoa_part/setup.tcl flow/aoa_part/floorplan.tcl \
                         constraints/aoa_part_func.sdc $(FLOW_LIB) FORCE
	$(stamp)

$(PART)/floorplan.odb: $(PART)/floorplan.stamp
	$(call logged,$(PART)/floorplan.log,BUILD_DIR=$(PART) $(PNR_RUN) flow/aoa_part/floorplan.tcl)

$(PART)/placed.stamp: $(PART)/floorplan.odb flow/place.tcl flow/aoa_part/setup.tcl \
                      constraints/aoa_part_func.sdc $(FLOW_LIB) FORCE
	$(stamp)

$(PART)/placed.odb: $(PART)/placed.stamp
	$(call logged,$(PART)/place.log,BUILD_DIR=$(PART) BLOCK=aoa_part $(PNR_RUN) flow/place.tcl)

$(PART)/clocked.stamp: $(PART)/placed.odb flow/clock_tree.tcl flow/aoa_part/setup.tcl flow/aoa_part/clock.tcl \
                       constraints/aoa_part_func.sdc $(FLOW_LIB) FORCE
	$(stamp)

$(PART)/clocked.odb: $(PART)/clocked.stamp
	$(call logged,$(PART)/clock.log,BUILD_DIR=$(PART) BLOCK=aoa_part $(PNR_RUN) flow/clock_tree.tcl)

$(PART)/routed.stamp: $(PART)/clocked.odb flow/route.tcl flow/extract.tcl flow/aoa_part/setup.tcl flow/aoa_part/clock.tcl \
                      constraints/aoa_part_func.sdc $(FLOW_LIB) FORCE
	$(stamp)

$(PART)/routed.odb: $(PART)/routed.stamp
	$(call logged,$(PART)/route.log,BUILD_DIR=$(PART) BLOCK=aoa_part $(PNR_RUN) flow/route.tcl)

# The ECO stage takes the routed database to the final one, on extracted wires.
$(PART)/final.stamp: $(PART)/routed.odb flow/eco.tcl flow/extract.tcl flow/aoa_part/eco.tcl flow/aoa_part/setup.tcl \
                     flow/aoa_part/clock.tcl constraints/aoa_part_func.sdc $(FLOW_LIB) FORCE
	$(stamp)

$(PART)/final.odb: $(PART)/final.stamp
	$(call logged,$(PART)/eco.log,BUILD_DIR=$(PART) BLOCK=aoa_part $(PNR_RUN) flow/eco.tcl)

$(PART)/aoa_part.gds: $(PART)/final.odb flow/gds.py
	$(call logged,$(PART)/gds.log,$(KLAYOUT) -zz -r flow/gds.py -rd def=$(PART)/final.def \
	  -rd lefs=$(call commas,$(KIT_LEFS)) -rd gds=$(call commas,$(KIT_GDS)) -rd out=$@)

# The views are written from a copy of the constraints without the driving cell, which
# would count into every arc, and each corner in a session of its own.
$(PART)/abstract.stamp: $(PART)/final.odb flow/abstract.tcl flow/aoa_part/setup.tcl \
                        constraints/aoa_part_func.sdc $(FLOW_LIB) FORCE
	$(stamp)

$(PART)/aoa_part_slow.lib: $(PART)/abstract.stamp
	grep -v set_driving_cell constraints/aoa_part_func.sdc > $(PART)/abstract.sdc
	$(foreach corner,$(CORNERS),$(call logged,$(PART)/abstract_$(corner).log,BUILD_DIR=$(PART) \
	  BLOCK=aoa_part CORNER=$(corner) $(PNR_RUN) flow/abstract.tcl);)

# The view stage also writes the partition's register arrivals from its own clock pin, by
# which the top sets the partitions' clock pins.
PART_ARRIVALS := $(PART)/aoa_part_clock_slow.txt $(PART)/aoa_part_clock_fast.txt
$(PART_ARRIVALS): $(PART)/aoa_part_slow.lib
	@test -f $@

# TOP STAGES
TOP_LIBS := $(SLOW_LIBS) $(PART)/aoa_part_slow.lib

$(TOP)/synth.stamp: $(TOP_RTL) constraints/aoa_top_func.sdc $(SYNTH_SCRIPT) $(PART)/aoa_part_slow.lib FORCE
	$(stamp)

$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call logged,$(TOP)/synth.log,SYNTH_TOP=aoa_top SYNTH_FILES="$(TOP_RTL)" \
	  SYNTH_SDC=constraints/aoa_top_func.sdc SYNTH_LIBS="$(TOP_LIBS)" SYNTH_BLACKBOXES=aoa_part \
	  SYNTH_OUT=$(TOP) SYNTH_EFFORT=$(SYNTH_EFFORT) THREADS=$(THREADS) $(SYNTH_RUN))

$(TOP)/floorplan.stamp: $(TOP)/synth.v flow/aoa_top/setup.tcl flow/aoa_top/floorplan.tcl \
                        constraints/aoa_top_func.sdc $(FLOW_LIB) $(PART)/aoa_part_slow.lib FORCE
	$(stamp)

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(call logged,$(TOP)/floorplan.log,BUILD_DIR=$(TOP) $(PNR_RUN) flow/aoa_top/floorplan.tcl)

$(TOP)/placed.stamp: $(TOP)/floorplan.odb flow/place.tcl flow/aoa_top/setup.tcl flow/aoa_top/loop_registers.tcl \
                     constraints/aoa_top_func.sdc $(FLOW_LIB) FORCE
	$(stamp)

$(TOP)/placed.odb: $(TOP)/placed.stamp
	$(call logged,$(TOP)/place.log,BUILD_DIR=$(TOP) BLOCK=aoa_top $(PNR_RUN) flow/place.tcl)

$(TOP)/clocked.stamp: $(TOP)/placed.odb flow/clock_tree.tcl flow/aoa_top/setup.tcl flow/aoa_top/loop_registers.tcl flow/aoa_top/clock.tcl \
                      constraints/aoa_top_func.sdc $(FLOW_LIB) $(PART_ARRIVALS) FORCE
	$(stamp)

$(TOP)/clocked.odb: $(TOP)/clocked.stamp
	$(call logged,$(TOP)/clock.log,BUILD_DIR=$(TOP) BLOCK=aoa_top $(PNR_RUN) flow/clock_tree.tcl)

$(TOP)/routed.stamp: $(TOP)/clocked.odb flow/route.tcl flow/extract.tcl flow/aoa_top/setup.tcl flow/aoa_top/clock.tcl \
                     flow/aoa_top/loop_registers.tcl constraints/aoa_top_func.sdc $(FLOW_LIB) FORCE
	$(stamp)

$(TOP)/routed.odb: $(TOP)/routed.stamp
	$(call logged,$(TOP)/route.log,BUILD_DIR=$(TOP) BLOCK=aoa_top $(PNR_RUN) flow/route.tcl)

$(TOP)/final.stamp: $(TOP)/routed.odb flow/eco.tcl flow/extract.tcl flow/aoa_top/eco.tcl flow/aoa_top/setup.tcl \
                    flow/aoa_top/clock.tcl flow/aoa_top/loop_registers.tcl constraints/aoa_top_func.sdc $(FLOW_LIB) \
                    $(PART_ARRIVALS) FORCE
	$(stamp)

$(TOP)/final.odb: $(TOP)/final.stamp
	$(call logged,$(TOP)/eco.log,BUILD_DIR=$(TOP) BLOCK=aoa_top $(PNR_RUN) flow/eco.tcl)

$(TOP)/aoa_top.gds: $(TOP)/final.odb $(PART)/aoa_part.gds flow/gds.py
	$(call logged,$(TOP)/gds.log,$(KLAYOUT) -zz -r flow/gds.py -rd def=$(TOP)/final.def \
	  -rd lefs=$(call commas,$(KIT_LEFS) $(PART)/aoa_part.lef) \
	  -rd gds=$(call commas,$(KIT_GDS) $(PART)/aoa_part.gds) -rd out=$@)

# The loop offset group is chosen from a placed top's timing and committed, so that
# placement can lead the scan chains with it.
.PHONY: loop-registers
loop-registers: $(TOP)/placed.odb
	$(call logged,$(TOP)/loop_registers.log,BUILD_DIR=$(TOP) $(PNR_RUN) flow/loop_registers.tcl)

# STAGE TARGETS
.PHONY: aoa_part-synth aoa_part-floorplan aoa_part-place aoa_part-clock aoa_part-route aoa_part-eco aoa_part-gds aoa_part-abstract
.PHONY: aoa_top-synth aoa_top-floorplan aoa_top-place aoa_top-clock aoa_top-route aoa_top-eco aoa_top-gds flow flow-routed
aoa_part-synth: $(PART)/synth.v
aoa_part-floorplan: $(PART)/floorplan.odb
aoa_part-place: $(PART)/placed.odb
aoa_part-clock: $(PART)/clocked.odb
aoa_part-route: $(PART)/routed.odb
aoa_part-eco: $(PART)/final.odb
aoa_part-gds: $(PART)/aoa_part.gds
aoa_part-abstract: $(PART)/aoa_part_slow.lib
aoa_top-synth: $(TOP)/synth.v
aoa_top-floorplan: $(TOP)/floorplan.odb
aoa_top-place: $(TOP)/placed.odb
aoa_top-clock: $(TOP)/clocked.odb
aoa_top-route: $(TOP)/routed.odb
aoa_top-eco: $(TOP)/final.odb
aoa_top-gds: $(TOP)/aoa_top.gds
flow: aoa_part-place aoa_top-place
flow-routed: aoa_part-gds aoa_part-abstract aoa_top-gds

# CHECKS
.PHONY: bench early check-floorplan scan-broken check-layout check-flat check-crossings check-resets model images ci clean equiv-synth equiv-final equiv-ci xprop

bench:
	$(SIGNOFF) run signoff/aoa_part.toml -j $(THREADS) --only $(SIGNOFF_CHECKS)
	$(SIGNOFF) run signoff/aoa_top.toml -j $(THREADS) --only $(SIGNOFF_CHECKS)

early: $(PART)/placed.odb $(TOP)/placed.odb
	$(SIGNOFF) run signoff/aoa_part.toml --early $(PART)/placed.def
	$(SIGNOFF) run signoff/aoa_top.toml --early $(TOP)/placed.def

# Utilization, macros, keep-outs, pin sides and routing layers of the placed levels, and
# every scan chain traced against the placement's scan settings. Every check runs, and
# the target fails when any of them failed.
check-floorplan: $(PART)/placed.odb $(TOP)/placed.odb
	@failed=0; for level in aoa_part aoa_top; do \
	  BLOCK=$$level BUILD_DIR=$(BUILD)/$$level $(OPENROAD) -no_splash -exit checks/floorplan_check.tcl || failed=1; \
	  BLOCK=$$level BUILD_DIR=$(BUILD)/$$level $(OPENROAD) -no_splash -exit checks/scan_chains.tcl || failed=1; \
	done; exit $$failed

# The chain check must fail on copies of the placed layouts with one chain broken.
scan-broken: $(PART)/placed.odb $(TOP)/placed.odb
	PART=$(PART) TOP=$(TOP) BROKEN=$(BUILD)/scan_broken OPENROAD=$(OPENROAD) checks/scan_broken.sh

# Skew schedule, skew and insertion delay (per level and over both), hold-buffer area,
# utilization, channels and spare cells of the routed levels.
check-layout: $(PART)/final.odb $(TOP)/final.odb $(PART_ARRIVALS)
	BLOCK=aoa_part BUILD_DIR=$(PART) $(PNR_RUN) checks/layout_check.tcl
	BLOCK=aoa_top BUILD_DIR=$(TOP) $(PNR_RUN) checks/layout_check.tcl

# Setup and hold of the routed top with the four routed partitions linked in, each with
# its own parasitics. A session of its own for each mode and corner keeps the corners'
# clock latencies apart. FLAT_SDC replaces the mode's constraints.
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
check-flat: $(PART)/final.odb $(TOP)/final.odb
	@failed=0; $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),MODE=$(mode) CORNER=$(corner) \
	  PART_BUILD=$(PART) TOP_BUILD=$(TOP) $(PNR_RUN) checks/flat_timing.tcl || failed=1;)) exit $$failed

# Slack of each clock-domain crossing of the routed top at the slow and fast corner, with
# the partitions as their timing views. CROSSINGS_SDC replaces the functional constraints.
# Then the reset-domain crossings of the routed netlist: no register that a reset of
# another domain clears may reach a register, clock gate or RAM input outside that reset.
# check-resets runs the second check on the synthesized netlist, which is quicker.
RESET_CHECK_LIBS = $(SLOW_LIBS) $(PART)/aoa_part_slow.lib

check-crossings: $(TOP)/final.odb $(PART)/aoa_part_slow.lib
	BUILD_DIR=$(TOP) $(PNR_RUN) checks/crossings.tcl
	python3 checks/reset_domains.py $(TOP)/final.v $(RESET_CHECK_LIBS)

check-resets: $(TOP)/synth.v
	python3 checks/reset_domains.py $(TOP)/synth.v $(RESET_CHECK_LIBS)

# The reference model's own tests, where they exist.
model:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py tests/test_errors.py

images: $(PART)/final.odb $(TOP)/final.odb
	mkdir -p doc/images
	$(foreach stage,placed final,BLOCK=aoa_part BUILD_DIR=$(PART) STAGE=$(stage) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/image.tcl;)
	$(foreach stage,placed final,BLOCK=aoa_top BUILD_DIR=$(TOP) STAGE=$(stage) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/image.tcl;)

# FINGERPRINT
# Placed cells and a digest of the base layers of each level's final layout. Committed at
# a release, they show that a later metal-only change kept every base layer.
FINGERPRINT_DIR ?= signoff/fingerprint
FINGERPRINT_PYTHON ?= python3
.PHONY: fingerprint
fingerprint: $(PART)/aoa_part.gds $(TOP)/aoa_top.gds
	$(foreach level,aoa_part aoa_top,$(FINGERPRINT_PYTHON) scripts/fingerprint.py --def $(BUILD)/$(level)/final.def \
	  --gds $(BUILD)/$(level)/$(level).gds --out $(FINGERPRINT_DIR)/$(level) --threads $(THREADS);)

# EQUIVALENCE
# Each netlist against its level's RTL, guided by the stages of its synthesis.
equiv_check = $(call logged,$(BUILD)/$(1)/equiv_$(2).log,EQUIV_TOP=$(1) EQUIV_FILES="$(3)" EQUIV_LIBS="$(4)" \
  EQUIV_CLOCKS="$(5)" EQUIV_NETLIST=$(BUILD)/$(1)/$(2).v EQUIV_STAGES=$(BUILD)/$(1)/stages \
  EQUIV_OUT=$(BUILD)/$(1)/equiv_$(2) THREADS=$(THREADS) $(EQUIV_RUN))
TOP_CLOCKS := core_clk apb_pclk tbase_clk

# A final netlist against its level's synthesized one, register by register.
equiv_netlists = $(call logged,$(BUILD)/$(1)/equiv_$(3)_$(2).log,EQUIV_TOP=$(1) EQUIV_LIBS="$(4)" \
  EQUIV_CLOCKS="$(5)" EQUIV_GOLDEN=$(BUILD)/$(1)/$(2).v EQUIV_NETLIST=$(BUILD)/$(1)/$(3).v \
  EQUIV_OUT=$(BUILD)/$(1)/equiv_$(3)_$(2) THREADS=$(THREADS) $(EQUIV_RUN))

equiv-synth: $(PART)/synth.v $(TOP)/synth.v
	$(call equiv_check,aoa_part,synth,$(PART_RTL),$(SLOW_LIBS),core_clk)
	$(call equiv_check,aoa_top,synth,$(TOP_RTL),$(TOP_LIBS),$(TOP_CLOCKS))

equiv-final: $(PART)/final.odb $(TOP)/final.odb
	$(call equiv_check,aoa_part,final,$(PART_RTL),$(SLOW_LIBS),core_clk)
	$(call equiv_check,aoa_top,final,$(TOP_RTL),$(TOP_LIBS),$(TOP_CLOCKS))

# CI proves the partition's final netlist against its RTL, and the top's final netlist in
# two steps: synthesized against the RTL, then final against synthesized. The direct proof
# of the routed top against its RTL had not finished after 34 minutes on 4 threads.
equiv-ci: $(PART)/final.odb $(TOP)/final.odb
	$(call equiv_check,aoa_part,final,$(PART_RTL),$(SLOW_LIBS),core_clk)
	$(call equiv_check,aoa_top,synth,$(TOP_RTL),$(TOP_LIBS),$(TOP_CLOCKS))
	$(call equiv_netlists,aoa_top,synth,final,$(TOP_LIBS),$(TOP_CLOCKS))

# No control output unknown after reset, in four states, on the RTL and the netlists.
xprop: $(PART)/synth.v $(TOP)/synth.v
	NETLIST_BUILD=$(BUILD) XPROP_BUILD=$(BUILD)/xprop tests/xprop/run.sh

# Shift through every chain of the stitched netlists.
scan-shift: $(PART)/placed.odb $(TOP)/placed.odb
	FLOW_BUILD=$(BUILD) SCAN_BUILD=$(BUILD)/scan tests/scan/run.sh

ci: model bench flow flow-routed early check-floorplan scan-broken scan-shift check-layout check-flat check-crossings equiv-ci xprop

# LANES SWEEP, HAND-OFF VIEWS
include tests/lanes/lanes.mk
include flow/views.mk
include eco/eco.mk
include scripts/shift_power.mk
include scripts/power.mk

# SIGN-OFF
# Every level from an empty build folder to GDS, ECO stages included. Then the whole
# sign-off of the partition and of the top, each in both modes, and the project's own
# checks. Every step runs; the target fails when any of them failed.
# SIGNOFF_ARGS takes --record or --release.
SIGNOFF_JOBS ?= 12
SIGNOFF_ARGS ?=
OWN_CHECKS := model scan-shift xprop check-flat check-crossings check-layout check-floorplan equiv-ci
.PHONY: signoff scan-shift
signoff:
	rm -rf $(PART) $(TOP) $(BUILD)/signoff $(BUILD)/scan $(BUILD)/xprop
	$(MAKE) flow-routed
	@mkdir -p $(BUILD)/signoff; failed=""; \
	$(SIGNOFF) run signoff/aoa_part.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) --out $(BUILD)/signoff/aoa_part \
	  $(SIGNOFF_ARGS) || failed="$$failed aoa_part"; \
	$(SIGNOFF) run signoff/aoa_top.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) -D reports=$(BUILD)/signoff \
	  --out $(BUILD)/signoff/aoa_top $(SIGNOFF_ARGS) || failed="$$failed aoa_top"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(BUILD)/signoff/$$check.log 2>&1 || failed="$$failed $$check"; \
	  tail -n 30 $(BUILD)/signoff/$$check.log; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: the partition, the top and every own check passed"

clean:
	rm -rf $(PART) $(TOP)

# LAYOUT TABLES OF THE DOCUMENTS
include scripts/doc.mk
