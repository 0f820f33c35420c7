# SHIFT POWER
# Power and static IR drop of each level in scan shift, at the typical corner, on the
# activity of a shift run through the final netlists. FLOW_BUILD holds the layouts that
# are read, SHIFT_BUILD takes the dumps and reports.
FLOW_BUILD ?= $(BUILD)
SHIFT_BUILD ?= $(BUILD)/shift_power

shift_power = $(call logged,$(SHIFT_BUILD)/$(1)/power.log,BLOCK=$(1) BUILD_DIR=$(FLOW_BUILD)/$(1) \
  VCD=$(SHIFT_BUILD)/$(1)/shift.vcd REPORT=$(SHIFT_BUILD)/$(1)/shift_power.txt $(2) $(PNR_RUN) checks/shift_power.tcl)

.PHONY: shift-power
shift-power: $(FLOW_BUILD)/aoa_part/final.odb $(FLOW_BUILD)/aoa_top/final.odb
	rm -f $(SHIFT_BUILD)/*/shift.vcd $(SHIFT_BUILD)/*/shift_power.txt
	mkdir -p $(SHIFT_BUILD)
	$(call logged,$(SHIFT_BUILD)/scan.log,FLOW_BUILD=$(FLOW_BUILD) SCAN_BUILD=$(SHIFT_BUILD) SCAN_DUMP=1 \
	  SCAN_PART_FINAL=$(FLOW_BUILD)/aoa_part SCAN_TOP_FINAL=$(FLOW_BUILD)/aoa_top tests/scan/run.sh)
	$(call shift_power,aoa_part,)
	$(call shift_power,aoa_top,PART_REPORT=$(SHIFT_BUILD)/aoa_part/shift_power.txt)
	@! grep -H '^\[ERROR' $(SHIFT_BUILD)/aoa_part/power.log $(SHIFT_BUILD)/aoa_top/power.log
	@cat $(SHIFT_BUILD)/aoa_part/shift_power.txt $(SHIFT_BUILD)/aoa_top/shift_power.txt
