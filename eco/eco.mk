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
ERRORS_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py)) design.json
$(ERRORS_ECO)/rtl.stamp: $(ERRORS_SOURCES) constraints/aoa_top_func.sdc $(wildcard eco/errors_clear/*.patch) \
                         eco/errors_clear/apply.sh FORCE
	$(stamp)

$(ERRORS_RTL) $(ERRORS_ECO)/design.json $(ERRORS_ECO)/aoa_top_func.sdc &: $(ERRORS_ECO)/rtl.stamp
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

include eco/errors_clear/checks.mk

include eco/errors_clear/clock.mk
include eco/errors_clear/views.mk

# RELEASE 1.2: THE ECO ON 1.1'S FINAL TOP
# The ECO starts from this build's 1.1 top, once it is proved to hold the committed 1.1
# fingerprint, and writes its own top folder. The partition stays 1.1's.
ERRORS_TOP := $(ERRORS_ECO)/aoa_top
ERRORS_LAYOUT := eco/errors_clear/edit.tcl eco/errors_clear/layout.tcl eco/errors_clear/route.tcl \
                 eco/errors_clear/finish.tcl eco/errors_clear/splice.py
FINGERPRINTS := $(wildcard signoff/fingerprint/*.cells signoff/fingerprint/*.base.sha256)
eco_env = BUILD_DIR=$(TOP) ECO_BASE=$(TOP) ECO_DIR=$(ERRORS_TOP)

# FINGERPRINT OF THE REBUILT 1.1
$(ERRORS_ECO)/fingerprint.stamp: $(PART)/final.def $(PART)/aoa_part.gds $(TOP)/final.def $(TOP)/aoa_top.gds \
                                 scripts/fingerprint.py $(FINGERPRINTS) FORCE
	$(stamp)

$(ERRORS_ECO)/fingerprint.pass: $(ERRORS_ECO)/fingerprint.stamp
	rm -rf $(ERRORS_ECO)/fingerprint $@
	$(foreach level,aoa_part aoa_top,$(FINGERPRINT_PYTHON) scripts/fingerprint.py --def $(BUILD)/$(level)/final.def \
	  --gds $(BUILD)/$(level)/$(level).gds --out $(ERRORS_ECO)/fingerprint/$(level) --threads $(THREADS);)
	@$(foreach level,aoa_part aoa_top,$(foreach kind,cells base.sha256,\
	  cmp $(ERRORS_ECO)/fingerprint/$(level).$(kind) signoff/fingerprint/$(level).$(kind) || \
	  { echo "fingerprint: the rebuilt $(level) is not release 1.1's ($(level).$(kind) differs)"; exit 1; };))
	@echo "fingerprint: both levels hold release 1.1's cells and base layers"
	touch $@

# EDIT, ROUTING AND SPLICE
$(ERRORS_TOP)/eco.stamp: $(ERRORS_ECO)/fingerprint.pass $(TOP)/final.odb $(TOP)/final.def \
                         $(TOP)/final_slow.spef $(TOP)/final_fast.spef $(PART)/aoa_part.lef \
                         $(foreach corner,$(CORNERS),$(PART)/aoa_part_$(corner).lib) $(ERRORS_LAYOUT) \
                         flow/aoa_top/setup.tcl constraints/aoa_top_func.sdc $(FLOW_LIB) FORCE
	$(stamp)

$(ERRORS_TOP)/edited.def: $(ERRORS_TOP)/eco.stamp
	$(call logged,$(ERRORS_TOP)/layout.log,$(eco_env) $(PNR_RUN) eco/errors_clear/layout.tcl)

$(ERRORS_TOP)/routed.def: $(ERRORS_TOP)/edited.def
	$(call logged,$(ERRORS_TOP)/route.log,$(eco_env) $(PNR_RUN) eco/errors_clear/route.tcl)

$(ERRORS_TOP)/final.def: $(ERRORS_TOP)/routed.def
	python3 eco/errors_clear/splice.py --base $(TOP)/final.def --edited $(ERRORS_TOP)/edited.def --routed $< \
	  --nets $(ERRORS_TOP)/nets.txt --out $@ --report $(ERRORS_TOP)/splice.txt

$(ERRORS_TOP)/final.odb: $(ERRORS_TOP)/final.def
	$(call logged,$(ERRORS_TOP)/finish.log,$(eco_env) $(PNR_RUN) eco/errors_clear/finish.tcl)

$(ERRORS_TOP)/aoa_top.gds: $(ERRORS_TOP)/final.odb $(PART)/aoa_part.gds flow/gds.py
	$(call logged,$(ERRORS_TOP)/gds.log,$(KLAYOUT) -zz -r flow/gds.py -rd def=$(ERRORS_TOP)/final.def \
	  -rd lefs=$(call commas,$(KIT_LEFS) $(PART)/aoa_part.lef) \
	  -rd gds=$(call commas,$(KIT_GDS) $(PART)/aoa_part.gds) -rd out=$@)

# EQUIVALENCE OF THE ECO
# The ECO netlist against the patched synthesis, register by register; the patched
# synthesis against the patched RTL is equiv_synth.pass above.
$(ERRORS_ECO)/equiv_eco.pass: $(ERRORS_TOP)/final.odb $(ERRORS_TOP)/synth.v
	$(call logged,$(ERRORS_ECO)/equiv_eco.log,$(eco_equiv) EQUIV_GOLDEN=$(ERRORS_TOP)/synth.v \
	  EQUIV_NETLIST=$(ERRORS_TOP)/final.v EQUIV_OUT=$(ERRORS_ECO)/equiv_eco $(EQUIV_RUN))
	touch $@

.PHONY: eco eco-equiv
eco: $(ERRORS_TOP)/aoa_top.gds $(ERRORS_TOP)/synth.v $(ERRORS_RTL)
eco-equiv: $(ERRORS_ECO)/equiv_synth.pass $(ERRORS_ECO)/equiv_eco.pass $(ERRORS_ECO)/equiv_unedited.fail

# The patched reference model's tests of the new rule.
.PHONY: eco-model
eco-model: $(ERRORS_RTL)
	cd $(ERRORS_ECO) && python3 -m pytest -q -p no:cacheprovider tests/test_errors.py

# Layers whose drawn area differs from 1.1's top, partitions merged in. Fails if a base
# layer is among them.
$(ERRORS_ECO)/layer_changes.txt: $(TOP)/aoa_top.gds $(ERRORS_TOP)/aoa_top.gds scripts/layer_changes.py scripts/fingerprint.py
	$(FINGERPRINT_PYTHON) scripts/layer_changes.py --before $(TOP)/aoa_top.gds --after $(ERRORS_TOP)/aoa_top.gds \
	  --out $@.new --threads $(THREADS)
	mv $@.new $@

.PHONY: eco-layers eco-ci
eco-layers: $(ERRORS_ECO)/layer_changes.txt
	@cat $<

# The checks of the 1.2 top and sources that make signoff runs after sign-off, and CI.
# CI runs the bench of the patched sources under sign-off; their coverage and mutants
# take 30 minutes and run in make signoff.
ECO_OWN_CHECKS := eco-checks check-clock-equal eco-equiv eco-model eco-layers
ECO_SIGNOFF_CHECKS ?= lock,design,bench
eco-ci: eco
	@failed=""; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(SIGNOFF) run signoff/aoa_top_eco.toml -j $(THREADS) -D build=$(BUILD) --out $(ERRORS_ECO)/signoff \
	  --only $(ECO_SIGNOFF_CHECKS) || failed="$$failed aoa_top_eco"; \
	if [ -n "$$failed" ]; then echo "eco-ci: failed:$$failed"; exit 1; fi

# The rerouted nets and the spare cells on them, for the documents. The picture needs the
# viewer's selection, so it runs with the GUI on an offscreen display.
.PHONY: eco-image
eco-image: $(ERRORS_TOP)/final.def
	mkdir -p doc/images
	BUILD_DIR=$(TOP) ECO_DIR=$(ERRORS_TOP) QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash eco/errors_clear/image.tcl
