# Release 2.2: the metal-only change on release 2.1
# The patch in eco/ changes a copy of the RTL and testbench (scripts/eco_bench.mk), which synthesis turns into the
# reference netlist of the change. The bit table eco/bits.tsv plans each rewired pin; scripts/eco_table.py writes it
# from release 2.1's final netlist (make eco-table), and every build of the change first checks that the rebuilt
# release still gives the same table. The change runs on release 2.1's final layout in build/rre; its layout, views
# and checks are built in build/rre_metal by the stages of the release, with the steps of the change in place of
# routing and fill.

RELEASE_BUILD ?= build/$(TOP)
ECO_BUILD ?= build/$(TOP)_metal
ECO_DIR = $(ECO_BUILD)/eco
ECO_TABLE := eco/bits.tsv
# Registers of the register block whose reset value changes, NAME:WIDTH:OLD:NEW, and the revision byte, OLD:NEW
ECO_FIELDS := guard:8:40:49 trp:6:13:16 trfc:10:250:296 act_gap:4:5:6 reopen_wait:6:28:33
ECO_REVISION := 01:02
ECO_ID := 52524502
ECO_TABLE_CMD = python3 scripts/eco_table.py $(RELEASE_BUILD)/final/$(TOP).v $(1) $(addprefix --field ,$(ECO_FIELDS)) \
  --revision $(ECO_REVISION) --source "release 2.1's final netlist (make eco-table)"

# The stages of the release, run on the change's folder
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_JSON) RELEASE_BUILD=$(RELEASE_BUILD) \
  FINAL_PREREQ=eco-layout FINAL_DB=$(ECO_DIR)/routed.odb FINAL_SCRIPT=flow/eco_final.tcl \
  FINAL_EXTRA="flow/eco_common.tcl $(ECO_DIR)/rewired.txt" REVISION_ID=$(ECO_ID) \
  SPARES_ECO_ENV="ECO_TABLE=$(ECO_TABLE) REVISION=0x$(lastword $(subst :, ,$(ECO_REVISION)))"

.PHONY: eco eco-table eco-table-check eco-layout eco-synth eco-signoff eco-own-checks eco-handoff

eco-table:
	$(call ECO_TABLE_CMD,$(ECO_TABLE))

eco-table-check:
	@mkdir -p $(ECO_DIR)
	@$(call ECO_TABLE_CMD,$(ECO_DIR)/bits.tsv)
	@cmp -s $(ECO_TABLE) $(ECO_DIR)/bits.tsv || { diff $(ECO_TABLE) $(ECO_DIR)/bits.tsv | head -20; \
	  echo "eco-table-check: release 2.1's netlist no longer gives $(ECO_TABLE)"; exit 1; }
	@echo "eco-table-check: $(ECO_TABLE) is what release 2.1's final netlist gives"

# Steps of the change: rewire the base, route the touched nets in a scratch session, splice them and read the layout
ECO_COMMON := flow/eco_common.tcl flow/settings.tcl flow/checks.tcl flow/spares.tcl
ECO_ENV = $(FLOW_ENV) STAGE_DIR=$(ECO_DIR)
ECO_PATCH_CMD = $(ECO_ENV) LOAD_DB=$(RELEASE_BUILD)/final/$(TOP).odb ECO_TABLE=$(ECO_TABLE) $(PNR_RUN) flow/eco_patch.tcl
ECO_ROUTE_CMD = $(ECO_ENV) $(PNR_RUN) flow/eco_route.tcl
ECO_LOAD_CMD = python3 flow/splice_def.py $(ECO_DIR)/patched.def $(ECO_DIR)/scratch.def $(ECO_DIR)/touched.txt \
  $(ECO_DIR)/spliced.def && $(ECO_ENV) $(PNR_RUN) flow/eco_load.tcl
eco-layout: eco-table-check
	@test -f $(RELEASE_BUILD)/final/$(TOP).odb || { echo "eco-layout: no final layout in $(RELEASE_BUILD)"; exit 1; }
	$(call stage,eco_patch,$(RELEASE_BUILD)/final/$(TOP).odb $(ECO_TABLE) flow/eco_patch.tcl $(ECO_COMMON),\
	  $(ECO_DIR)/patched.def $(ECO_DIR)/touched.txt,$(ECO_PATCH_CMD))
	$(call stage,eco_route,$(ECO_DIR)/patched.def $(ECO_DIR)/touched.txt flow/eco_route.tcl $(ECO_COMMON),\
	  $(ECO_DIR)/scratch.def,$(ECO_ROUTE_CMD))
	$(call stage,eco_load,$(ECO_DIR)/patched.def $(ECO_DIR)/scratch.def $(ECO_DIR)/marks.tsv \
	  $(ECO_DIR)/spares_used.tsv flow/splice_def.py flow/eco_load.tcl $(ECO_COMMON),$(ECO_DIR)/routed.odb,$(ECO_LOAD_CMD))

eco-synth: eco-src
	$(ECO_MAKE) synth

# Release 2.1's layout, then the change's reference netlist, layout and views
eco: final
	@$(MAKE) --no-print-directory eco-src
	$(ECO_MAKE) synth final views

# Own checks of the changed layout: those of the release with the change's revision and bit table, at both grades,
# the comparison of its masks with release 2.1's, and the bad inputs of the checks that the change added
MASK_VARS = MASK_BASE_GDS=$(RELEASE_BUILD)/final/$(TOP).gds MASK_ECO_GDS=$(ECO_BUILD)/final/$(TOP).gds \
  MASK_DIR=$(ECO_BUILD)/checks/masks
eco-own-checks:
	@status=0; \
	$(ECO_MAKE) own-checks || status=1; \
	$(ECO_MAKE) own-checks-6800 || status=1; \
	$(MAKE) --no-print-directory check-masks $(MASK_VARS) || status=1; \
	$(MAKE) --no-print-directory check-masks-selftest $(MASK_VARS) || status=1; \
	$(ECO_MAKE) check-spares-eco-selftest || status=1; \
	exit $$status

eco-signoff: eco
	@status=0; \
	signoff run signoff/$(TOP)_metal.toml -D build=$(ECO_BUILD) -D release=$(RELEASE_BUILD) -j $(THREADS) \
	  $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/$(TOP)_metal_8000.toml -D build=$(ECO_BUILD) -D release=$(RELEASE_BUILD) -j $(THREADS) \
	  $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

# Hand-off folder of the changed layout, as the release's, with the report of the change for the mask shop and the
# next change
ECO_HANDOFF := $(ECO_BUILD)/handoff
eco-handoff:
	$(ECO_MAKE) views
	@test -f $(RELEASE_BUILD)/handoff/$(TOP).lef || { echo "eco-handoff: no abstract of release 2.1 (make views)"; exit 1; }
	$(MAKE) --no-print-directory check-masks $(MASK_VARS)
	python3 scripts/eco_report.py --table $(ECO_TABLE) --touched $(ECO_DIR)/touched.txt \
	  --used $(ECO_DIR)/spares_used.tsv --masks $(ECO_BUILD)/checks/masks/masks.rpt --def $(ECO_BUILD)/final/$(TOP).def \
	  --base-lef $(RELEASE_BUILD)/handoff/$(TOP).lef --lef $(ECO_HANDOFF)/$(TOP).lef \
	  --title "Metal-only change of release 2.2 on release 2.1, ID 0x$(ECO_ID)" --output $(ECO_HANDOFF)/eco.rpt
	cp -p $(ECO_BUILD)/checks/masks/masks.rpt $(ECO_HANDOFF)/masks.rpt
	cp -p $(ECO_BUILD)/final/eco_hold.rpt $(ECO_HANDOFF)/eco_hold.rpt
	$(ECO_MAKE) handoff

# Picture of the change: the 26 rerouted nets by layer around the register block, with the macros, from the
# changed layout's DEF (the box in um holds every touched net but the top of hwdata bit 8's trunk)
ECO_PICTURE_AREA ?= 50 85 100 145
.PHONY: eco-picture
eco-picture:
	python3 scripts/eco_def.py $(ECO_BUILD)/final/$(TOP).def $(ECO_DIR)/touched.txt $(ECO_BUILD)/eco_picture.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(ECO_BUILD)/eco_picture.def AREA="$(ECO_PICTURE_AREA)" \
	  IMAGE=$(ECO_BUILD)/eco.png openroad -no_splash -exit scripts/eco_image.tcl > $(ECO_BUILD)/eco_image.log 2>&1
	convert $(ECO_BUILD)/eco.png -resize '800x800>' -colors 32 -strip doc/images/eco.png
