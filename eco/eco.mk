# ECO dry runs on spare cells. Included after the Makefile's own rules, whose TOP_RTL,
# SLOW_LIBS, TOP_CLOCKS, stamp and logged it takes.

# SETTINGS
# The layout defaults to the build's own final top. Set to another build's aoa_top
# folder, it is only read, and its partition views are the ones beside it.
SPARE_LAYOUT ?= $(TOP)
SPARE_PART := $(patsubst %/,%,$(dir $(SPARE_LAYOUT)))/aoa_part
ECO_BUILD ?= $(BUILD)/eco
ERRORS_ECO := $(ECO_BUILD)/errors_clear
ERRORS_RTL := $(patsubst rtl/%,$(ERRORS_ECO)/rtl/%,$(TOP_RTL))
ERRORS_BASE_RTL := $(patsubst rtl/%,$(ERRORS_ECO)/base/rtl/%,$(TOP_RTL))
ERRORS_LIBS := $(SLOW_LIBS) $(SPARE_PART)/aoa_part_slow.lib

eco_synth = $(call logged,$(1)/synth.log,SYNTH_TOP=aoa_top SYNTH_FILES="$(2)" \
  SYNTH_SDC=$(3) SYNTH_LIBS="$(ERRORS_LIBS)" SYNTH_BLACKBOXES=aoa_part \
  SYNTH_OUT=$(1) SYNTH_EFFORT=$(SYNTH_EFFORT) THREADS=$(THREADS) $(SYNTH_RUN))
eco_equiv = EQUIV_TOP=aoa_top EQUIV_LIBS="$(ERRORS_LIBS)" EQUIV_CLOCKS="$(TOP_CLOCKS)" THREADS=$(THREADS)

# PATCHED AND BASE SOURCES
# Each copy takes the constraints as they were when it was made, so that both netlists
# see the same ones.
$(ERRORS_ECO)/rtl.stamp: $(TOP_RTL) constraints/aoa_top_func.sdc eco/errors_clear/rtl.patch \
                         eco/errors_clear/apply.sh FORCE
	$(stamp)

$(ERRORS_RTL) $(ERRORS_ECO)/aoa_top_func.sdc &: $(ERRORS_ECO)/rtl.stamp
	eco/errors_clear/apply.sh $(ERRORS_ECO)
	cp constraints/aoa_top_func.sdc $(ERRORS_ECO)/aoa_top_func.sdc

$(ERRORS_BASE_RTL) &: $(ERRORS_ECO)/rtl.stamp
	rm -rf $(ERRORS_ECO)/base/rtl
	mkdir -p $(ERRORS_ECO)/base
	cp -r rtl $(ERRORS_ECO)/base/rtl

# SYNTHESIS
# The base is the same sources unpatched, for comparing the clear cone of the two.
$(ERRORS_ECO)/aoa_top/synth.v: $(ERRORS_RTL) $(ERRORS_ECO)/aoa_top_func.sdc $(SYNTH_SCRIPT) $(SPARE_PART)/aoa_part_slow.lib
	@mkdir -p $(@D)
	$(call eco_synth,$(@D),$(ERRORS_RTL),$(ERRORS_ECO)/aoa_top_func.sdc)

$(ERRORS_ECO)/base/aoa_top/synth.v: $(ERRORS_BASE_RTL) $(ERRORS_ECO)/aoa_top_func.sdc $(SYNTH_SCRIPT) \
                                    $(SPARE_PART)/aoa_part_slow.lib
	@mkdir -p $(@D)
	$(call eco_synth,$(@D),$(ERRORS_BASE_RTL),$(ERRORS_ECO)/aoa_top_func.sdc)

# CLEAR CONE
# Of the base and patched netlists, and of the candidate layout's netlist.
$(ERRORS_ECO)/cones.txt: $(ERRORS_ECO)/base/aoa_top/synth.v $(ERRORS_ECO)/aoa_top/synth.v $(SPARE_LAYOUT)/final.v \
                         eco/errors_clear/clear_cone.py
	{ $(foreach netlist,$(filter %.v,$^),echo "== $(netlist)"; \
	  python3 eco/errors_clear/clear_cone.py $(netlist) --liberty $(firstword $(SLOW_LIBS));) } > $@.new
	mv $@.new $@

# DRY RUN
# The edit on a copy of the candidate, with the netlist, routes and timing it leaves.
$(ERRORS_ECO)/edited.v: $(SPARE_LAYOUT)/final.odb eco/errors_clear/dry_run.tcl flow/aoa_top/setup.tcl \
                        constraints/aoa_top_func.sdc $(FLOW_LIB)
	@mkdir -p $(@D)
	$(call logged,$(ERRORS_ECO)/dry_run.log,BUILD_DIR=$(SPARE_LAYOUT) SPARE_LAYOUT=$(SPARE_LAYOUT) \
	  ECO_DIR=$(ERRORS_ECO) $(PNR_RUN) eco/errors_clear/dry_run.tcl)

# EQUIVALENCE
# The patched netlist against the patched RTL, guided by its own synthesis stages.
$(ERRORS_ECO)/equiv_synth.pass: $(ERRORS_ECO)/aoa_top/synth.v
	$(call logged,$(ERRORS_ECO)/equiv_synth.log,$(eco_equiv) EQUIV_FILES="$(ERRORS_RTL)" EQUIV_NETLIST=$< \
	  EQUIV_STAGES=$(ERRORS_ECO)/aoa_top/stages EQUIV_OUT=$(ERRORS_ECO)/equiv_synth $(EQUIV_RUN))
	touch $@

# The candidate as it stands against its own synthesized netlist, as CI proves a layout.
$(ERRORS_ECO)/equiv_base.pass: $(SPARE_LAYOUT)/final.v $(ERRORS_ECO)/base/aoa_top/synth.v
	$(call logged,$(ERRORS_ECO)/equiv_base.log,$(eco_equiv) EQUIV_GOLDEN=$(ERRORS_ECO)/base/aoa_top/synth.v \
	  EQUIV_NETLIST=$< EQUIV_OUT=$(ERRORS_ECO)/equiv_base $(EQUIV_RUN))
	touch $@

# The edited layout against the patched netlist, register by register. The equivalence
# script takes the unused spares off its copy of the layout.
$(ERRORS_ECO)/equiv_edited.pass: $(ERRORS_ECO)/edited.v $(ERRORS_ECO)/aoa_top/synth.v
	$(call logged,$(ERRORS_ECO)/equiv_edited.log,$(eco_equiv) EQUIV_GOLDEN=$(ERRORS_ECO)/aoa_top/synth.v \
	  EQUIV_NETLIST=$< EQUIV_OUT=$(ERRORS_ECO)/equiv_edited $(EQUIV_RUN))
	touch $@

# The candidate as it stands must differ from the patched netlist, or the proof above
# shows nothing. Only exit 1, a difference, passes here.
$(ERRORS_ECO)/equiv_unedited.fail: $(SPARE_LAYOUT)/final.v $(ERRORS_ECO)/aoa_top/synth.v
	status=0; $(eco_equiv) EQUIV_GOLDEN=$(ERRORS_ECO)/aoa_top/synth.v EQUIV_NETLIST=$< \
	  EQUIV_OUT=$(ERRORS_ECO)/equiv_unedited $(EQUIV_RUN) > $(ERRORS_ECO)/equiv_unedited.log 2>&1 || status=$$?; \
	  tail -n 3 $(ERRORS_ECO)/equiv_unedited.log; \
	  if [ $$status -ne 1 ]; then echo "spare dry run: the unedited layout gave exit $$status, not 1"; exit 1; fi
	touch $@

.PHONY: spare-dry-run
spare-dry-run: $(ERRORS_ECO)/cones.txt $(ERRORS_ECO)/equiv_synth.pass $(ERRORS_ECO)/equiv_base.pass \
               $(ERRORS_ECO)/equiv_unedited.fail $(ERRORS_ECO)/equiv_edited.pass
	@cat $(ERRORS_ECO)/spares.txt
	@echo "spare dry run: edit in $(ERRORS_ECO)/edit.txt, timing in $(ERRORS_ECO)/timing_extracted.txt"
