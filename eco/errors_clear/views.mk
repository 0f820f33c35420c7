# HAND-OFF VIEWS OF THE ECO TOP
# The top's views come from the ECO's own top folder. The partition is unchanged, so its
# views are release 1.1's, copied beside the top's and checked against their manifest.
ECO_TOP ?= $(BUILD)/eco/errors_clear/aoa_top
ERRORS_VIEWS := $(ERRORS_ECO)/views
ERRORS_VIEWS_WORK := $(ERRORS_ECO)/views_work

$(call block_views,aoa_top,$(ERRORS_VIEWS)) $(ERRORS_VIEWS)/aoa_part/MANIFEST &: $(VIEWS)/aoa_part/MANIFEST
	rm -rf $(ERRORS_VIEWS)/aoa_part
	mkdir -p $(ERRORS_VIEWS)
	cp -r $(VIEWS)/aoa_part $(ERRORS_VIEWS)/aoa_part
	cd $(ERRORS_VIEWS)/aoa_part && grep -v '^#' MANIFEST | sha256sum --check --quiet

$(eval $(call level_views,aoa_top,$(ECO_TOP),$(ERRORS_VIEWS),$(ERRORS_VIEWS_WORK), in the errors_clear ECO))

.PHONY: errors-clear-views
errors-clear-views: $(ERRORS_VIEWS)/aoa_part/MANIFEST $(ERRORS_VIEWS)/aoa_top/MANIFEST
