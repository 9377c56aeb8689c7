# Metal-only change

# Settings of a change, which no default can give
ECO_BASE ?=
ECO_PATCH ?=
ECO_TABLE ?=
ECO_FIELDS ?=
ECO_REVISION ?=
ECO_SETTINGS := ECO_BASE ECO_PATCH ECO_TABLE ECO_FIELDS ECO_REVISION
ECO_DIR = $(ECO_BUILD)/eco

# Meaning of each setting, for the message on a missing one
ECO_BASE_NEED := build folder of the base layout, built from its own commit
ECO_PATCH_NEED := patch of the base's RTL, model and testbench
ECO_TABLE_NEED := bit table, which make eco-table writes
ECO_FIELDS_NEED := registers whose reset value changes, each NAME:WIDTH:OLD:NEW
ECO_REVISION_NEED := revision byte as OLD:NEW in hex
ECO_JOIN_NEED := bench run that ECO_TEST joins, as its plusargs
ECO_SIGNOFF_NEED := sign-off configurations of the change
ECO_PICTURE_AREA_NEED := box of the picture in um as x0 y0 x1 y1

# Stop when a setting is missing: $(1) target, $(2) settings it needs
define eco_need
	@$(if $(strip $(foreach name,$(2),$(if $($(name)),,$(name)))),\
	  echo "$(1): settings missing"; \
	  $(foreach name,$(2),$(if $($(name)),,echo "  $(name): $($(name)_NEED)";)) exit 1,true)
endef

# ID of the change: the block identifier with the new revision byte
ECO_ID = $(if $(ECO_REVISION),$(shell printf '%08x' \
  $$(( (0x$(REVISION_ID) & ~0xff) | 0x$(lastword $(subst :, ,$(ECO_REVISION))) ))))

ECO_TABLE_CMD = python3 scripts/eco_table.py $(ECO_BASE)/final/$(TOP).v $(1) $(addprefix --field ,$(ECO_FIELDS)) \
  --revision $(ECO_REVISION) --source "the base's final netlist (make eco-table)"

# Run the stages of the flow on the change's folder, with its steps in place of routing and fill
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_JSON) ECO_BASE=$(ECO_BASE) \
  FINAL_PREREQ=eco-layout FINAL_DB=$(ECO_DIR)/routed.odb FINAL_SCRIPT=flow/eco_final.tcl \
  FINAL_EXTRA="flow/eco_common.tcl $(ECO_DIR)/rewired.txt" REVISION_ID=$(ECO_ID) SPARES_TABLE=$(ECO_TABLE)

.PHONY: eco eco-table eco-table-check eco-layout eco-synth eco-signoff eco-own-checks eco-handoff eco-picture

# Write the bit table from the base's final netlist
eco-table:
	$(call eco_need,$@,ECO_BASE ECO_TABLE ECO_FIELDS ECO_REVISION)
	$(call ECO_TABLE_CMD,$(ECO_TABLE))

# Check that the base still gives the table
eco-table-check:
	$(call eco_need,$@,ECO_BASE ECO_TABLE ECO_FIELDS ECO_REVISION)
	@test -f $(ECO_TABLE) || { echo "eco-table-check: no bit table $(ECO_TABLE) (make eco-table)"; exit 1; }
	@mkdir -p $(ECO_DIR)
	@$(call ECO_TABLE_CMD,$(ECO_DIR)/bits.tsv)
	@cmp -s $(ECO_TABLE) $(ECO_DIR)/bits.tsv || { diff $(ECO_TABLE) $(ECO_DIR)/bits.tsv | head -20; \
	  echo "eco-table-check: the final netlist of $(ECO_BASE) no longer gives $(ECO_TABLE)"; exit 1; }
	@echo "eco-table-check: $(ECO_TABLE) is what the final netlist of $(ECO_BASE) gives"

# Steps of the change
ECO_COMMON := flow/eco_common.tcl flow/settings.tcl flow/checks.tcl flow/spares.tcl
ECO_ENV = $(FLOW_ENV) STAGE_DIR=$(ECO_DIR)
ECO_PATCH_CMD = $(ECO_ENV) LOAD_DB=$(ECO_BASE)/final/$(TOP).odb ECO_TABLE=$(ECO_TABLE) $(PNR_RUN) flow/eco_patch.tcl
ECO_ROUTE_CMD = $(ECO_ENV) $(PNR_RUN) flow/eco_route.tcl
ECO_LOAD_CMD = python3 flow/splice_def.py $(ECO_DIR)/patched.def $(ECO_DIR)/scratch.def $(ECO_DIR)/touched.txt \
  $(ECO_DIR)/spliced.def && $(ECO_ENV) $(PNR_RUN) flow/eco_load.tcl
eco-layout: eco-table-check
	@test -f $(ECO_BASE)/final/$(TOP).odb || { echo "eco-layout: no final layout in $(ECO_BASE)"; exit 1; }
	$(call stage,eco_patch,$(ECO_BASE)/final/$(TOP).odb $(ECO_TABLE) flow/eco_patch.tcl $(ECO_COMMON),\
	  $(ECO_DIR)/patched.def $(ECO_DIR)/touched.txt,$(ECO_PATCH_CMD))
	$(call stage,eco_route,$(ECO_DIR)/patched.def $(ECO_DIR)/touched.txt flow/eco_route.tcl $(ECO_COMMON),\
	  $(ECO_DIR)/scratch.def,$(ECO_ROUTE_CMD))
	$(call stage,eco_load,$(ECO_DIR)/patched.def $(ECO_DIR)/scratch.def $(ECO_DIR)/marks.tsv \
	  $(ECO_DIR)/spares_used.tsv flow/splice_def.py flow/eco_load.tcl $(ECO_COMMON),$(ECO_DIR)/routed.odb,$(ECO_LOAD_CMD))

eco-synth: eco-src
	$(ECO_MAKE) synth

# Build the reference netlist, the changed layout and its views on the base, which is built from its own commit
eco:
	$(call eco_need,$@,$(ECO_SETTINGS))
	@test -f $(ECO_BASE)/final/$(TOP).odb || { echo "eco: no final layout in $(ECO_BASE)"; exit 1; }
	@$(MAKE) --no-print-directory eco-src
	$(ECO_MAKE) synth final views

# Run the own checks of the changed layout at both grades, with its revision and bit table, and compare its masks
MASK_VARS = MASK_BASE_GDS=$(ECO_BASE)/final/$(TOP).gds MASK_ECO_GDS=$(ECO_BUILD)/final/$(TOP).gds \
  MASK_DIR=$(ECO_BUILD)/checks/masks
eco-own-checks:
	$(call eco_need,$@,$(ECO_SETTINGS))
	@status=0; \
	$(ECO_MAKE) own-checks || status=1; \
	$(ECO_MAKE) own-checks-6800 || status=1; \
	$(MAKE) --no-print-directory check-masks $(MASK_VARS) || status=1; \
	exit $$status

# Sign off the change with its own configurations, which name the base as the variable base
ECO_SIGNOFF ?=
eco-signoff: eco
	$(call eco_need,$@,ECO_SIGNOFF)
	@status=0; \
	for config in $(ECO_SIGNOFF); do \
	  signoff run $$config -D build=$(ECO_BUILD) -D base=$(ECO_BASE) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

# Fill the hand-off folder of the changed layout as the release's, with the change's report, masks and hold
ECO_HANDOFF = $(ECO_BUILD)/handoff
eco-handoff:
	$(call eco_need,$@,$(ECO_SETTINGS))
	$(ECO_MAKE) views
	@test -f $(ECO_BASE)/handoff/$(TOP).lef || { echo "eco-handoff: no abstract in $(ECO_BASE)/handoff (make views)"; exit 1; }
	$(MAKE) --no-print-directory check-masks $(MASK_VARS)
	python3 scripts/eco_report.py --table $(ECO_TABLE) --touched $(ECO_DIR)/touched.txt \
	  --used $(ECO_DIR)/spares_used.tsv --masks $(ECO_BUILD)/checks/masks/masks.rpt --def $(ECO_BUILD)/final/$(TOP).def \
	  --base-lef $(ECO_BASE)/handoff/$(TOP).lef --lef $(ECO_HANDOFF)/$(TOP).lef \
	  --title "Metal-only change on the layout of $(ECO_BASE), ID 0x$(ECO_ID)" --output $(ECO_HANDOFF)/eco.rpt
	cp -p $(ECO_BUILD)/checks/masks/masks.rpt $(ECO_HANDOFF)/masks.rpt
	cp -p $(ECO_BUILD)/final/eco_hold.rpt $(ECO_HANDOFF)/eco_hold.rpt
	$(ECO_MAKE) handoff

# Draw the touched nets by layer with the macros, in a box in um (ECO_PICTURE_AREA='x0 y0 x1 y1')
ECO_PICTURE_AREA ?=
eco-picture:
	$(call eco_need,$@,ECO_PICTURE_AREA)
	python3 scripts/eco_def.py $(ECO_BUILD)/final/$(TOP).def $(ECO_DIR)/touched.txt $(ECO_BUILD)/eco_picture.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(ECO_BUILD)/eco_picture.def AREA="$(ECO_PICTURE_AREA)" \
	  IMAGE=$(ECO_BUILD)/eco.png openroad -no_splash -exit scripts/eco_image.tcl > $(ECO_BUILD)/eco_image.log 2>&1
	convert $(ECO_BUILD)/eco.png -resize '800x800>' -colors 32 -strip $(ECO_BUILD)/eco_small.png
