# POWER ESTIMATE
# make power-estimate LEVEL=aoa_part STAGE=placed|clocked|routed|final
LEVEL ?= aoa_part
STAGE ?= final
POWER_STAGES := placed clocked routed final
POWER_MIN_ANNOTATED := 90
POWER_KEEP_DUMP ?= 0

power_dir = $(BUILD)/power/$(1)_$(2)
POWER_OUT := $(call power_dir,$(LEVEL),$(STAGE))
POWER_PART_OUT := $(call power_dir,aoa_part,final)

# Routed stages have the flow's typical extraction beside their database.
power_spef = $(if $(filter routed final,$(STAGE)),$(BUILD)/$(LEVEL)/$(STAGE)_typ.spef)

# The top runs on the partition's final netlist and takes the partition's power from its
# own estimate, which is made first if it is missing.
ifeq ($(LEVEL),aoa_top)
power_part_netlist := $(POWER_PART_OUT)/netlist.v
power_part_estimate := $(POWER_PART_OUT)/summary.txt
endif

.PHONY: power-estimate
power-estimate:
	@$(if $(filter $(LEVEL),aoa_part aoa_top),,echo "LEVEL must be aoa_part or aoa_top"; exit 2)
	@$(if $(filter $(STAGE),$(POWER_STAGES)),,echo "STAGE must be one of $(POWER_STAGES)"; exit 2)
	@for file in $(BUILD)/$(LEVEL)/$(STAGE).odb $(power_spef); do \
	  [ -s $$file ] || { echo "power: $$file is missing"; exit 1; }; done
	@if [ -n "$(power_part_estimate)" ] && [ ! -s "$(power_part_estimate)" ]; then \
	  $(MAKE) --no-print-directory power-estimate LEVEL=aoa_part STAGE=final; fi
	@mkdir -p $(POWER_OUT)
	@rm -f $(POWER_OUT)/summary.txt
	@start=$$SECONDS; \
	$(call logged,$(POWER_OUT)/netlist.log,POWER_DB=$(BUILD)/$(LEVEL)/$(STAGE).odb \
	  POWER_NETLIST=$(POWER_OUT)/netlist.v $(PNR_RUN) flow/power_netlist.tcl); \
	scripts/power_activity.sh $(LEVEL) $(POWER_OUT) $(power_part_netlist); \
	$(call logged,$(POWER_OUT)/power.log,BLOCK=$(LEVEL) BUILD_DIR=$(BUILD)/$(LEVEL) POWER_STAGE=$(STAGE) \
	  POWER_DB=$(BUILD)/$(LEVEL)/$(STAGE).odb POWER_SPEF=$(power_spef) POWER_OUT=$(POWER_OUT) \
	  POWER_VCD=$(POWER_OUT)/activity.vcd POWER_SCOPE=$(if $(filter aoa_part,$(LEVEL)),part_bench,aoa_tb)/dut \
	  POWER_PARTS=$(power_part_estimate) POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) $(PNR_RUN) flow/power.tcl); \
	if grep -n "^\[ERROR\|^Error" $(POWER_OUT)/power.log; then echo "power: errors in $(POWER_OUT)/power.log"; exit 1; fi; \
	[ "$(POWER_KEEP_DUMP)" = 1 ] || rm -f $(POWER_OUT)/activity.vcd; \
	grep "register clock pins" $(POWER_OUT)/power.log; \
	echo "power: $(LEVEL) $(STAGE), typical corner, workload activity ($$((SECONDS - start)) s)"; \
	awk '{ printf ($$1 == "pins" ? "  %-18s %10d\n" : "  %-18s %10.2f\n"), $$1, $$2 }' $(POWER_OUT)/summary.txt
