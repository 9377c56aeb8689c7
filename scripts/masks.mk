# Mask comparison

# The self-test takes expect_failure and expect_success from scripts/checks.mk, so this file must be read after it.
$(if $(value expect_success),,$(error scripts/masks.mk needs expect_success of scripts/checks.mk))

# GDS of the base and of the changed layout; the self-test plants its changes in the base
MASK_DIR ?= $(BUILD)/masks
MASK_BASE_GDS ?= $(BUILD)/final/$(TOP).gds
MASK_ECO_GDS ?=
MASK_REPORT ?= $(MASK_DIR)/masks.rpt
# Router layers of flow/settings.tcl and the vias that reach them from M1
MASK_ALLOWED ?= V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
MASK_PYTHON ?= $(or $(PYTHON_EXE),python3)
MASK_JOBS ?= 4
MASK_LAYER_MAP = --layer-properties $(PLATFORM_DIR)/KLayout/asap7.lyp --technology $(PLATFORM_DIR)/KLayout/asap7.lyt

# Compare a GDS with the base: $(1) changed GDS, $(2) report
compare_masks = $(MASK_PYTHON) scripts/compare_masks.py $(MASK_LAYER_MAP) --base $(MASK_BASE_GDS) --eco $(1) \
  --allowed $(MASK_ALLOWED) --report $(2) --jobs $(MASK_JOBS)

# Copy the base with one shape or instance moved by 1 um: $(1) case, $(2) plant option
plant_mask = $(MASK_PYTHON) scripts/compare_masks.py $(MASK_LAYER_MAP) --base $(MASK_BASE_GDS) $(2) \
  --output $(SELFTEST_DIR)/$(1).gds

.PHONY: check-masks check-masks-selftest

check-masks:
	@test -n "$(MASK_ECO_GDS)" || { echo "check-masks: no changed GDS to compare (MASK_ECO_GDS=...)"; exit 1; }
	@mkdir -p $(MASK_DIR)
	$(call compare_masks,$(MASK_ECO_GDS),$(MASK_REPORT))

# Bad inputs: a moved M8 shape, a moved macro, whose empty cell leaves the flat shapes alone, and a missing GDS
# Allowed change: a moved M4 shape, which the comparison must name
check-masks-selftest: SELFTEST_DIR = $(MASK_DIR)/selftest
check-masks-selftest:
	@test -f $(MASK_BASE_GDS) || { echo "FAIL check-masks-selftest: no GDS $(MASK_BASE_GDS) to plant changes in"; exit 1; }
	@mkdir -p $(SELFTEST_DIR)
	$(call plant_mask,masks_m8_moved,--plant-shape M8)
	$(call expect_failure,masks_m8_moved,\
	  $(call compare_masks,$(SELFTEST_DIR)/masks_m8_moved.gds,$(SELFTEST_DIR)/masks_m8_moved.rpt))
	$(call plant_mask,masks_m4_moved,--plant-shape M4)
	$(call expect_success,masks_m4_moved,\
	  $(call compare_masks,$(SELFTEST_DIR)/masks_m4_moved.gds,$(SELFTEST_DIR)/masks_m4_moved.rpt))
	$(call plant_mask,masks_macro_moved,--plant-cell $(firstword $(MACROS)))
	$(call expect_failure,masks_macro_moved,\
	  $(call compare_masks,$(SELFTEST_DIR)/masks_macro_moved.gds,$(SELFTEST_DIR)/masks_macro_moved.rpt))
	rm -f $(SELFTEST_DIR)/masks_missing_gds.gds
	$(call expect_failure,masks_missing_gds,\
	  $(call compare_masks,$(SELFTEST_DIR)/masks_missing_gds.gds,$(SELFTEST_DIR)/masks_missing_gds.rpt))
