# Hand-off views of both levels, each read back. Included after the Makefile's own rules,
# whose BUILD, CORNERS, stamp and logged it takes.

# SETTINGS
# The database and GDS that the views come from: the ECO stage's final layout.
VIEW_DB ?= final
VIEWS := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
VIEW_MODES := func shift
VIEW_COMMIT := $(shell git rev-parse --short HEAD)
VIEW_SCRIPTS := $(wildcard flow/views/*.tcl) flow/lib/kit.tcl
VIEW_CHECKS := $(wildcard checks/views_*)
OPENSTA ?= sta

# The numbers of a hand-off SDC lose the timer's credit for the clock path that the
# reference register shares with each port's register.
VIEW_SDC_MARGIN ?= 0.010

SIGNOFF_REPORTS ?= $(BUILD)/signoff
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C

# Each level: its hardened blocks and its highest signal layer.
VIEW_BLOCKS_aoa_part :=
VIEW_BLOCKS_aoa_top := aoa_part
VIEW_TOP_LAYER_aoa_part := Metal5
VIEW_TOP_LAYER_aoa_top := TopMetal1

# A level's views come from its layout folder, $(BUILD)/LEVEL unless another is named, and
# go to a views folder where its blocks' views stand beside its own. level_views takes the
# level, the layout, views and work folders, and a note for the manifest.
view_env = VIEW_BLOCK=$(1) VIEW_DB=$(VIEW_DB) VIEW_COMMIT=$(VIEW_COMMIT) \
  VIEW_ODB=$(or $(2),$(BUILD)/$(1))/$(VIEW_DB).odb VIEW_WORK=$(or $(4),$(VIEWS_WORK))/$(1) \
  VIEW_DIR=$(or $(3),$(VIEWS))/$(1) VIEW_MACROS="$(foreach block,$(VIEW_BLOCKS_$(1)),$(or $(3),$(VIEWS))/$(block))" \
  VIEW_TOP_LAYER=$(VIEW_TOP_LAYER_$(1))
block_views = $(foreach block,$(VIEW_BLOCKS_$(1)),$(or $(2),$(VIEWS))/$(block)/$(block).lef \
  $(foreach corner,$(CORNERS),$(or $(2),$(VIEWS))/$(block)/$(block)_$(corner).lib))

define level_views
# LAYOUT INTO THE VIEWS
# The views take the level's database and GDS as they stand, and never rebuild the layout.
# Their checksums join the stamp, so the views follow a new layout.
$(4)/$(1)/views.stamp: $(VIEW_SCRIPTS) constraints/$(1)_func.sdc constraints/$(1)_shift.sdc \
                       $(call block_views,$(1),$(3)) FORCE
	@for file in $(2)/$(VIEW_DB).odb $(2)/$(1).gds; do \
	  [ -f $$$$file ] || { echo "views: no $$$$file, build the layout first"; exit 1; }; done
	@mkdir -p $$(@D) $(3)/$(1)
	@sha256sum $(2)/$(VIEW_DB).odb $(2)/$(1).gds $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(4)/$(1)/final.def $(3)/$(1)/$(1).lef &: $(4)/$(1)/views.stamp
	$$(call logged,$(4)/$(1)/export.log,$(call view_env,$(1),$(2),$(3),$(4)) $$(PNR_RUN) flow/views/export.tcl)

$(foreach corner,$(CORNERS),$(3)/$(1)/$(1)_$(corner).spef) $(3)/$(1)/$(1).v $(3)/$(1)/$(1).pg.v \
$(4)/$(1)/final.odb &: $(4)/$(1)/final.def
	$$(call logged,$(4)/$(1)/extract.log,$(call view_env,$(1),$(2),$(3),$(4)) $$(OPENROAD) -threads $$(THREADS) -no_splash \
	  -exit flow/views/extract.tcl)

$(3)/$(1)/$(1).gds: $(4)/$(1)/views.stamp
	cp $(2)/$(1).gds $$@

# One session for each mode and corner, so that each corner's clock arrivals stand alone.
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),
$(3)/$(1)/$(1)_$(mode)_$(corner).sdc: $(4)/$(1)/final.odb $(3)/$(1)/$(1)_$(corner).spef
	$$(call logged,$(4)/$(1)/sdc_$(mode)_$(corner).log,$(call view_env,$(1),$(2),$(3),$(4)) VIEW_MODE=$(mode) \
	  VIEW_CORNER=$(corner) $$(OPENROAD) -threads $$(THREADS) -no_splash -exit flow/views/sdc.tcl)
))

$(foreach corner,$(CORNERS),
$(3)/$(1)/$(1)_$(corner).lib: $(3)/$(1)/$(1)_func_$(corner).sdc $(3)/$(1)/$(1)_$(corner).spef
	$$(call logged,$(4)/$(1)/liberty_$(corner).log,$(call view_env,$(1),$(2),$(3),$(4)) VIEW_CORNER=$(corner) \
	  $$(PNR_RUN) flow/views/liberty.tcl)
)

# READ-BACK
$(foreach corner,$(CORNERS),
$(4)/$(1)/abstract_$(corner).pass: $(3)/$(1)/$(1).lef $(3)/$(1)/$(1)_$(corner).lib \
                                   $(3)/$(1)/$(1)_func_$(corner).sdc $(VIEW_CHECKS)
	$$(call logged,$(4)/$(1)/abstract_$(corner).log,$(call view_env,$(1),$(2),$(3),$(4)) VIEW_CORNER=$(corner) \
	  $$(OPENROAD) -no_splash -exit checks/views_abstract.tcl)
	touch $$@
)

# The netlist with each corner's SPEF and each hand-off SDC, whose port slacks must match
# those of the source SDC with its reference registers.
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),
$(4)/$(1)/netlist_$(mode)_$(corner).pass: $(3)/$(1)/$(1).v $(3)/$(1)/$(1)_$(corner).spef \
                                          $(3)/$(1)/$(1)_$(mode)_$(corner).sdc $(call block_views,$(1),$(3)) $(VIEW_CHECKS)
	$$(call logged,$(4)/$(1)/netlist_$(mode)_$(corner).log,$(call view_env,$(1),$(2),$(3),$(4)) VIEW_CORNER=$(corner) \
	  VIEW_SDC=$(3)/$(1)/$(1)_$(mode)_$(corner).sdc VIEW_SLACKS=$(4)/$(1)/handoff_ports_$(mode)_$(corner).tsv \
	  $(OPENSTA) -no_splash -exit checks/views_netlist.tcl)
	$$(call logged,$(4)/$(1)/source_$(mode)_$(corner).log,$(call view_env,$(1),$(2),$(3),$(4)) VIEW_CORNER=$(corner) \
	  VIEW_SDC=constraints/$(1)_$(mode).sdc VIEW_SLACKS=$(4)/$(1)/source_ports_$(mode)_$(corner).tsv \
	  $(OPENSTA) -no_splash -exit checks/views_netlist.tcl)
	python3 checks/views_ports.py $(4)/$(1)/handoff_ports_$(mode)_$(corner).tsv \
	  $(4)/$(1)/source_ports_$(mode)_$(corner).tsv --margin $(VIEW_SDC_MARGIN) \
	  --label "$(1) $(mode) $(corner) hand-off SDC against its source" | tee $(4)/$(1)/sdc_ports_$(mode)_$(corner).txt
	touch $$@
))

$(4)/$(1)/powered.pass: $(3)/$(1)/$(1).pg.v $(3)/$(1)/$(1).v $(call block_views,$(1),$(3)) $(VIEW_CHECKS)
	$$(call logged,$(4)/$(1)/powered.log,$(call view_env,$(1),$(2),$(3),$(4)) $$(OPENROAD) -no_splash -exit checks/views_powered.tcl)
	touch $$@

$(4)/$(1)/gds.pass: $(3)/$(1)/$(1).gds $(3)/$(1)/$(1).lef $(VIEW_CHECKS)
	$$(call logged,$(4)/$(1)/gds_check.log,$$(KLAYOUT) -zz -r checks/views_gds.py -rd gds=$(3)/$(1)/$(1).gds \
	  -rd lef=$(3)/$(1)/$(1).lef -rd top=$(1))
	touch $$@

$(4)/$(1)/corners.pass: $(foreach corner,$(CORNERS),$(3)/$(1)/$(1)_$(corner).lib) $(VIEW_CHECKS)
	python3 checks/views_corners.py $(foreach corner,slow typ fast,$(3)/$(1)/$(1)_$(corner).lib) \
	  | tee $(4)/$(1)/corners.txt
	touch $$@

# MANIFEST
# The GDS cannot say where it came from, so every view is listed with its checksum.
$(3)/$(1)/MANIFEST: $(4)/$(1)/gds.pass $(4)/$(1)/powered.pass $(4)/$(1)/corners.pass \
                    $(foreach corner,$(CORNERS),$(4)/$(1)/abstract_$(corner).pass \
                      $(foreach mode,$(VIEW_MODES),$(4)/$(1)/netlist_$(mode)_$(corner).pass))
	{ echo "# Generated by flow/views.mk from the $(VIEW_DB) layout of $(1)$(5). Every view below was"; \
	  echo "# read back by checks/views_*."; \
	  cd $(3)/$(1) && sha256sum $$$$(ls | grep -v '^MANIFEST$$$$'); } > $(4)/$(1)/MANIFEST
	cp $(4)/$(1)/MANIFEST $$@
endef

$(foreach level,aoa_part aoa_top,$(eval $(call level_views,$(level),$(BUILD)/$(level),$(VIEWS),$(VIEWS_WORK))))

.PHONY: views views-ports views-broken
views: $(VIEWS)/aoa_part/MANIFEST $(VIEWS)/aoa_top/MANIFEST

# PORT SLACKS AGAINST SIGN-OFF
# Each level's Liberty cell, timed by its own hand-off SDC, against the ports of the
# level's last whole sign-off run, which must have judged the same layout. The top's
# sign-off read the flow's partition views, so the top's Liberty is made once more on
# those alone, and that copy is judged. The reset ports are left out: their bound is a
# set_max_delay -ignore_clock_latency, which a timing model cannot carry. Each of the
# top's inputs may also differ by the delay of its own wire from the pin to its first
# cells, which the view counts twice.
PORT_MARGIN_aoa_part ?= 0.090
PORT_MARGIN_aoa_top ?= 0.035
SIGNOFF_BLOCK_VIEWS ?= $(BUILD)/aoa_part
PORTS := $(VIEWS_WORK)/ports
RESET_PORTS := core_rst_n apb_presetn tbase_rst_n
ports_env = $(call view_env,aoa_top) VIEW_DIR=$(PORTS)/views VIEW_WORK=$(PORTS) VIEW_MACROS=$(PORTS)/blocks/aoa_part

$(PORTS)/ready: $(VIEWS)/aoa_top/MANIFEST
	rm -rf $(PORTS) && mkdir -p $(PORTS)/blocks/aoa_part $(PORTS)/views
	ln -s $(abspath $(SIGNOFF_BLOCK_VIEWS))/aoa_part.lef $(foreach corner,$(CORNERS),$(abspath \
	  $(SIGNOFF_BLOCK_VIEWS))/aoa_part_$(corner).lib) $(PORTS)/blocks/aoa_part/
	ln -s $(abspath $(VIEWS))/aoa_top/aoa_top.lef $(foreach corner,$(CORNERS),$(abspath \
	  $(VIEWS))/aoa_top/aoa_top_$(corner).spef) $(PORTS)/views/
	ln -s $(abspath $(VIEWS_WORK))/aoa_top/final.odb $(PORTS)/final.odb
	touch $@

define port_views
$(PORTS)/liberty_ports_$(1).tsv: $(PORTS)/ready
	$$(call logged,$(PORTS)/sdc_$(1).log,$(ports_env) VIEW_MODE=func VIEW_CORNER=$(1) \
	  $$(OPENROAD) -threads $$(THREADS) -no_splash -exit flow/views/sdc.tcl)
	$$(call logged,$(PORTS)/liberty_$(1).log,$(ports_env) VIEW_CORNER=$(1) $$(PNR_RUN) flow/views/liberty.tcl)
	$$(call logged,$(PORTS)/abstract_$(1).log,$(ports_env) VIEW_CORNER=$(1) \
	  $$(OPENROAD) -no_splash -exit checks/views_abstract.tcl)
	$$(call logged,$(PORTS)/port_wires_$(1).log,$(ports_env) VIEW_CORNER=$(1) \
	  $$(OPENROAD) -no_splash -exit checks/views_port_wires.tcl)
endef

$(foreach corner,$(CORNERS),$(eval $(call port_views,$(corner))))

views-ports: views $(foreach corner,$(CORNERS),$(PORTS)/liberty_ports_$(corner).tsv)
	@failed=0; $(foreach corner,$(CORNERS),python3 checks/views_ports.py \
	  $(VIEWS_WORK)/aoa_part/liberty_ports_$(corner).tsv \
	  $(SIGNOFF_REPORTS)/aoa_part/timing/func/$(SIGNOFF_CORNER_$(corner))/sta.tsv --margin $(PORT_MARGIN_aoa_part) \
	  $(foreach port,$(RESET_PORTS),--skip $(port)) --label "aoa_part func $(corner) Liberty against sign-off" || failed=1; \
	  python3 checks/views_ports.py $(PORTS)/liberty_ports_$(corner).tsv \
	  $(SIGNOFF_REPORTS)/aoa_top/timing/func/$(SIGNOFF_CORNER_$(corner))/sta.tsv --margin $(PORT_MARGIN_aoa_top) \
	  --wires $(PORTS)/port_wires_$(corner).tsv \
	  $(foreach port,$(RESET_PORTS),--skip $(port)) --label "aoa_top func $(corner) Liberty against sign-off" || failed=1;) \
	exit $$failed

# BROKEN VIEWS
# Each read-back must fail on a broken copy of a good partition view: a SPEF cut short,
# one that lacks half its nets, a LEF without one pin, an SDC that still sources the
# helper, a GDS without one pin label and a fast Liberty that holds the slow delays.
views-broken: $(VIEWS)/aoa_part/MANIFEST
	$(call view_env,aoa_part) BROKEN=$(VIEWS_WORK)/broken OPENROAD=$(OPENROAD) OPENSTA=$(OPENSTA) KLAYOUT=$(KLAYOUT) \
	  checks/views_broken.sh
