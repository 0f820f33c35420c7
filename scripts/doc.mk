# DOCUMENT TABLES
# The documents' pin, supply, clock, offset and scan tables, generated from the layouts
# of one stage. DOC_STAGE=routed takes the route stage's layouts.
DOC_STAGE ?= final
DOC_WORK := $(BUILD)/doc/$(DOC_STAGE)
DOC_TABLES := doc/generated

.PHONY: doc-tables

$(DOC_WORK)/aoa_part_figures.txt: $(PART)/$(DOC_STAGE).odb scripts/layout_figures.tcl $(FLOW_LIB)
	@mkdir -p $(@D)
	$(call logged,$(DOC_WORK)/aoa_part_figures.log,BLOCK=aoa_part BUILD_DIR=$(PART) STAGE=$(DOC_STAGE) \
	  FIGURES=$@ $(PNR_RUN) scripts/layout_figures.tcl)

$(DOC_WORK)/aoa_top_figures.txt: $(TOP)/$(DOC_STAGE).odb scripts/layout_figures.tcl $(FLOW_LIB) $(PART_ARRIVALS)
	@mkdir -p $(@D)
	$(call logged,$(DOC_WORK)/aoa_top_figures.log,BLOCK=aoa_top BUILD_DIR=$(TOP) STAGE=$(DOC_STAGE) \
	  FIGURES=$@ $(PNR_RUN) scripts/layout_figures.tcl)

# The chain check traces every chain of the stage's DEF. Its exit code is not taken here:
# the tables list every violation that it prints, and fail where it stopped short of its
# summary line.
$(DOC_WORK)/aoa_part_scan.txt: $(PART)/$(DOC_STAGE).odb checks/scan_chains.tcl
	@mkdir -p $(@D)
	BLOCK=aoa_part BUILD_DIR=$(PART) DEF=$(PART)/$(DOC_STAGE).def $(PNR_RUN) checks/scan_chains.tcl > $@.new 2>&1 || true
	mv $@.new $@

$(DOC_WORK)/aoa_top_scan.txt: $(TOP)/$(DOC_STAGE).odb checks/scan_chains.tcl
	@mkdir -p $(@D)
	BLOCK=aoa_top BUILD_DIR=$(TOP) DEF=$(TOP)/$(DOC_STAGE).def $(PNR_RUN) checks/scan_chains.tcl > $@.new 2>&1 || true
	mv $@.new $@

doc-tables: $(foreach level,aoa_part aoa_top,$(DOC_WORK)/$(level)_figures.txt $(DOC_WORK)/$(level)_scan.txt)
	python3 scripts/layout_tables.py --build $(BUILD) --stage $(DOC_STAGE) --work $(DOC_WORK) --out $(DOC_TABLES)
