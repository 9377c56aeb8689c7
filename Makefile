# rre build

THREADS ?= 8
TOP := rre
MODE ?= func
BUILD := build/$(TOP)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
MACROS := fakeram7_128x64 fakeram7_64x28
SDC := constraints/$(TOP)_$(MODE).sdc
MODES := func shift
MODE_SDCS := $(foreach mode,$(MODES),constraints/$(TOP)_$(mode).sdc)
GRADE_FILE := constraints/rre_grades.tcl
DESIGN_JSON ?= design.json
# Speed grade whose constraints the flow closes: DDR5-8000, whose budgets are the stricter ones
# (constraints/rre_grades.tcl)
RRE_GRADE ?= 8000

include tools/tools.mk

.DEFAULT_GOAL := place

# Design files from design.json
design_key = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("$(1)") or []))' 2>/dev/null)
RTL_FILES := $(call design_key,files)
RTL_INCLUDES := $(call design_key,inc)

# Liberty at SS for the equivalence check, macros last
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SS_LIBS := $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*)) \
  $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)) \
  $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

FLOW_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/checks.tcl flow/scan.tcl flow/spares.tcl flow/clock_drivers.tcl
FLOW_ENV := PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) TOP=$(TOP) MACROS="$(MACROS)" SDC_FILE=$(SDC) \
  RRE_GRADE=$(RRE_GRADE)
# Stages from the clock tree on time every mode at the slow and fast corners
TIMING_ENV := $(FLOW_ENV) CORNERS="SS FF" MODES="$(MODES)" SDC_FILES="$(MODE_SDCS)"

# Run a stage only when the content of its inputs changed: $(1) stage, $(2) inputs, $(3) outputs, $(4) command
define stage
	@mkdir -p $(BUILD)/$(1)
	@hash=$$({ cat $(2); echo '$(4)'; } | sha256sum | cut -d' ' -f1); \
	stamp=$(BUILD)/$(1)/inputs.sha256; \
	if [ -f $$stamp ] && [ "$$hash" = "$$(cat $$stamp)" ] && ls $(3) >/dev/null 2>&1; then \
	  echo "$(1): inputs unchanged, keeping $(3)"; \
	else \
	  rm -f $$stamp; \
	  echo "$(1): running, log in $(BUILD)/$(1)/$(1).log"; \
	  if $(4) > $(BUILD)/$(1)/$(1).log 2>&1; then \
	    echo $$hash > $$stamp; echo "$(1): done"; \
	  else \
	    tail -30 $(BUILD)/$(1)/$(1).log; echo "$(1): FAILED"; exit 1; \
	  fi; \
	fi
endef

.PHONY: synth floorplan place cts route final views handoff power-sources equiv equiv-final early check-floorplan check-floorplan-selftest flow-ci model bench design-files ci picture signoff

design-files:
	@test -n "$(RTL_FILES)" || { echo "$(DESIGN_JSON) lists no RTL files"; exit 1; }
	@for file in $(RTL_FILES); do test -f $$file || { echo "missing RTL file $$file"; exit 1; }; done

SYNTH_CMD = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) TOP=$(TOP) MACROS="$(MACROS)" SDC_FILE=$(SDC) \
  RRE_GRADE=$(RRE_GRADE) \
  RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" SYNTH_DIR=$(BUILD)/synth $(SYNTH_RUN)
synth: design-files
	$(call stage,synth,$(RTL_FILES) $(SDC) $(GRADE_FILE) $(SYNTH_FILES) $(DESIGN_JSON),$(BUILD)/synth/$(TOP).v,$(SYNTH_CMD))

# Release 1.0's footprint
# The floorplan of release 1.0, built from its commit, holds the outline and the pins that later layouts keep. Its DEF
# starts the sign-off's frozen check, and its pins give the pin table of the floorplan (make pin-table).
FOOTPRINT_COMMIT := c2abd1a
FOOTPRINT_SRC := $(BUILD)/footprint/src
FOOTPRINT_CMD = rm -rf $(FOOTPRINT_SRC) && mkdir -p $(FOOTPRINT_SRC) && \
  git archive $(FOOTPRINT_COMMIT) | tar -x -C $(FOOTPRINT_SRC) && \
  env -u MAKEFLAGS -u MAKELEVEL $(MAKE) -C $(FOOTPRINT_SRC) floorplan THREADS=$(THREADS) && \
  cp $(FOOTPRINT_SRC)/build/rre/floorplan/rre.def $(BUILD)/footprint/rre.def
.PHONY: footprint pin-table
footprint:
	$(call stage,footprint,/dev/null,$(BUILD)/footprint/rre.def,$(FOOTPRINT_CMD))

pin-table: footprint
	python3 scripts/pin_table.py $(BUILD)/footprint/rre.def flow/rre_pins.tsv \
	  --source "the floorplan of release 1.0, commit $(FOOTPRINT_COMMIT) (make pin-table)"

FLOORPLAN_CMD = $(FLOW_ENV) NETLIST=$(BUILD)/synth/$(TOP).v STAGE_DIR=$(BUILD)/floorplan $(PNR_RUN) flow/floorplan.tcl
FLOORPLAN_INPUTS = $(BUILD)/synth/$(TOP).v $(SDC) $(GRADE_FILE) $(FLOW_SCRIPTS) flow/floorplan.tcl flow/pdn.tcl flow/rre_pins.tsv
floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(BUILD)/floorplan/$(TOP).odb,$(FLOORPLAN_CMD))

PLACE_CMD = $(FLOW_ENV) LOAD_DB=$(BUILD)/floorplan/$(TOP).odb STAGE_DIR=$(BUILD)/place $(PNR_RUN) flow/place.tcl
PLACE_INPUTS = $(BUILD)/floorplan/$(TOP).odb $(SDC) $(GRADE_FILE) $(FLOW_SCRIPTS) flow/place.tcl flow/report.tcl
place: floorplan
	$(call stage,place,$(PLACE_INPUTS),$(BUILD)/place/$(TOP).odb,$(PLACE_CMD))

CTS_CMD = $(TIMING_ENV) LOAD_DB=$(BUILD)/place/$(TOP).odb STAGE_DIR=$(BUILD)/cts $(PNR_RUN) flow/cts.tcl
CTS_INPUTS = $(BUILD)/place/$(TOP).odb $(MODE_SDCS) $(GRADE_FILE) $(FLOW_SCRIPTS) flow/cts.tcl flow/report.tcl flow/clock_report.tcl
cts: place
	$(call stage,cts,$(CTS_INPUTS),$(BUILD)/cts/$(TOP).odb,$(CTS_CMD))

ROUTE_CMD = $(TIMING_ENV) LOAD_DB=$(BUILD)/cts/$(TOP).odb STAGE_DIR=$(BUILD)/route $(PNR_RUN) flow/route.tcl
ROUTE_INPUTS = $(BUILD)/cts/$(TOP).odb $(MODE_SDCS) $(GRADE_FILE) $(FLOW_SCRIPTS) flow/route.tcl flow/report.tcl
route: cts
	$(call stage,route,$(ROUTE_INPUTS),$(BUILD)/route/$(TOP).odb,$(ROUTE_CMD))

# The metal-only change takes its final stage from its own steps (scripts/eco.mk)
FINAL_DB ?= $(BUILD)/route/$(TOP).odb
FINAL_SCRIPT ?= flow/final.tcl
FINAL_EXTRA ?=
FINAL_CMD = $(TIMING_ENV) LOAD_DB=$(FINAL_DB) STAGE_DIR=$(BUILD)/final $(PNR_RUN) $(FINAL_SCRIPT)
FINAL_INPUTS = $(FINAL_DB) $(MODE_SDCS) $(GRADE_FILE) $(FLOW_SCRIPTS) $(FINAL_SCRIPT) flow/report.tcl flow/clock_report.tcl \
  $(FINAL_EXTRA)
STREAM_CMD = $(KLAYOUT) -zz -r flow/stream_gds.py -rd layout_def=$(BUILD)/final/$(TOP).def \
  -rd output=$(BUILD)/final/$(TOP).gds -rd platform=$(PLATFORM_DIR) -rd macros="$(MACROS)"
FINAL_PREREQ ?= route
final: $(FINAL_PREREQ)
	$(call stage,final,$(FINAL_INPUTS),$(BUILD)/final/$(TOP).odb $(BUILD)/final/$(TOP).def,$(FINAL_CMD))
	$(call stage,stream,$(BUILD)/final/$(TOP).def flow/stream_gds.py,$(BUILD)/final/$(TOP).gds,$(STREAM_CMD))

# Hand-off views: a timing model of each mode and corner and a SPEF of each corner, each from a session with that
# corner alone, beside the abstract, the netlist, the constraints and the GDS
# The models are timed from copies of the mode constraints at the flow's grade without set_driving_cell, which would
# add the port driver to every arc. A model holds no port budget or period, so one model serves both grades; the
# read-back times it at each (scripts/handoff.mk).
GRADES := 6800 8000
HANDOFF := $(BUILD)/handoff
VIEW_CORNERS := SS TT FF
VIEW_SDC_DIR := $(BUILD)/views
# The models' hold checks are raised by a guard that covers what the read-back found them kinder than the flat
# layout: up to 5.5 ps in shift at a scan input, whose port drives a long net (scan_in[6] at TT in release 2.1,
# scan_in[5] by 3.0 ps in release 2.0), and 1.0 ps in func at TT at a DFI input.
HOLD_GUARD_func := 2
HOLD_GUARD_shift := 6
VIEW_CMD = $(FLOW_ENV) SDC_FILE=$(VIEW_SDC_DIR)/$(TOP)_$(1)_model.sdc MODE=$(1) CORNERS=$(2) \
  LOAD_DB=$(BUILD)/final/$(TOP).odb STAGE_DIR=$(HANDOFF) $(PNR_RUN) flow/views.tcl && \
  python3 scripts/guard_model_hold.py $(HANDOFF)/$(TOP)_$(1)_$(2).lib --hold-ps $(HOLD_GUARD_$(1))
VIEWS_INPUTS = $(BUILD)/final/$(TOP).odb $(FLOW_SCRIPTS) flow/views.tcl scripts/guard_model_hold.py
view_stage = $(call stage,views_$(1)_$(2),$(VIEWS_INPUTS) $(VIEW_SDC_DIR)/$(TOP)_$(1)_model.sdc,\
  $(HANDOFF)/$(TOP)_$(1)_$(2).lib $(HANDOFF)/$(TOP)_$(2).spef,$(call VIEW_CMD,$(1),$(2)))
ABSTRACT_CMD = $(TIMING_ENV) LOAD_DB=$(BUILD)/final/$(TOP).odb STAGE_DIR=$(HANDOFF) $(PNR_RUN) flow/abstract.tcl
ABSTRACT_INPUTS = $(BUILD)/final/$(TOP).odb $(FLOW_SCRIPTS) flow/abstract.tcl
# Constraints of each mode at each grade, as timed on the extracted layout
SDC_CMD = $(TIMING_ENV) RRE_GRADE=$(1) LOAD_DB=$(BUILD)/final/$(TOP).odb STAGE_DIR=$(HANDOFF) $(PNR_RUN) flow/write_sdc.tcl
SDC_INPUTS = $(BUILD)/final/$(TOP).odb $(MODE_SDCS) $(GRADE_FILE) $(FLOW_SCRIPTS) flow/write_sdc.tcl
sdc_stage = $(call stage,sdc_$(1),$(SDC_INPUTS),$(foreach mode,$(MODES),$(HANDOFF)/$(TOP)_$(mode)_$(1).sdc),$(call SDC_CMD,$(1)))
views: final
	@mkdir -p $(VIEW_SDC_DIR) $(HANDOFF)
	@rm -f $(HANDOFF)/MANIFEST
	@for mode in $(MODES); do \
	  tclsh scripts/grade_sdc.tcl $(RRE_GRADE) constraints/$(TOP)_$$mode.sdc $(VIEW_SDC_DIR)/$(TOP)_$${mode}_grade.sdc && \
	  grep -v '^set_driving_cell' $(VIEW_SDC_DIR)/$(TOP)_$${mode}_grade.sdc > $(VIEW_SDC_DIR)/$(TOP)_$${mode}_model.sdc; \
	done
	$(call view_stage,func,SS)
	$(call view_stage,func,TT)
	$(call view_stage,func,FF)
	$(call view_stage,shift,SS)
	$(call view_stage,shift,TT)
	$(call view_stage,shift,FF)
	$(call stage,abstract,$(ABSTRACT_INPUTS),$(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v,$(ABSTRACT_CMD))
	$(call sdc_stage,6800)
	$(call sdc_stage,8000)
	cp -p $(BUILD)/final/$(TOP).gds $(HANDOFF)/$(TOP).gds

# Power sources at the bump sites over the final layout, an include of the sign-off configuration
power-sources: final
	python3 scripts/bump_sources.py $(BUILD)/final/$(TOP).def signoff/$(TOP).power.toml VDD VSS
	signoff validate signoff/$(TOP).toml

EQUIV_CMD = $(EQUIV_RUN) $(BUILD)/equiv $(BUILD)/place/$(TOP).v $(BUILD)/synth/stages $(TOP) $(THREADS) \
  $(EQUIV_WALL_SECONDS) $(SS_LIBS) -- $(RTL_FILES)
EQUIV_INPUTS = $(BUILD)/place/$(TOP).v $(RTL_FILES) $(EQUIV_FILES)
equiv: place
	$(call stage,equiv,$(EQUIV_INPUTS),$(BUILD)/equiv/proof.json,$(EQUIV_CMD))

# Equivalence of the routed netlist, whose timing repair rebuilds some logic
EQUIV_FINAL_CMD = $(EQUIV_RUN) $(BUILD)/equiv_final $(BUILD)/final/$(TOP).v $(BUILD)/synth/stages $(TOP) $(THREADS) \
  $(EQUIV_WALL_SECONDS) $(SS_LIBS) -- $(RTL_FILES)
equiv-final: final
	$(call stage,equiv_final,$(BUILD)/final/$(TOP).v $(RTL_FILES) $(EQUIV_FILES),$(BUILD)/equiv_final/proof.json,$(EQUIV_FINAL_CMD))

early: place
	signoff run -j $(THREADS) signoff/$(TOP).toml --early $(BUILD)/place/$(TOP).def

check-floorplan: place
	$(FLOW_ENV) DEF=$(BUILD)/place/$(TOP).def $(PNR_RUN) scripts/check_floorplan.tcl

# Bad inputs of the floorplan check: each sed script breaks the placed DEF, and the check must fail with the case's lines
FLOORPLAN_CASES := floorplan_misplaced clock_driver_misplaced
check-floorplan-selftest: place
	@mkdir -p $(BUILD)/selftest
	@for case in $(FLOORPLAN_CASES); do \
	  sed -f tests/cases/$$case.sed $(BUILD)/place/$(TOP).def > $(BUILD)/selftest/$$case.def; \
	  ! cmp -s $(BUILD)/place/$(TOP).def $(BUILD)/selftest/$$case.def || { echo "$$case: the sed script changed nothing"; exit 1; }; \
	  if $(FLOW_ENV) DEF=$(BUILD)/selftest/$$case.def $(PNR_RUN) scripts/check_floorplan.tcl \
	      > $(BUILD)/selftest/$$case.log 2>&1; then \
	    cat $(BUILD)/selftest/$$case.log; echo "check-floorplan-selftest: the check passed the bad input $$case"; exit 1; \
	  fi; \
	  while read -r expected; do \
	    grep -E "$$expected" $(BUILD)/selftest/$$case.log || { echo "check-floorplan-selftest: $$case: no line $$expected"; exit 1; }; \
	  done < tests/cases/$$case.expect; \
	  echo "check-floorplan-selftest: the check failed on the bad input $$case, as it must"; \
	done

flow-ci: synth floorplan place equiv early check-floorplan

# Protocol models and testbench
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model: model/model.mk is missing"; exit 1
endif

include tools/sim.mk

# Bench bad inputs: each sed script breaks one RTL file or header, and the named run must fail with the case's lines
# The case's folder comes first among the include folders, so that a broken header is found before the original.
BENCH_SELFTEST := build/bench_selftest

# $(1) case, $(2) file that the case changes, $(3) plusargs of the run
define bench_bad_input
	@mkdir -p $(BENCH_SELFTEST)/$(1)
	sed -f tests/cases/$(1).sed $(2) > $(BENCH_SELFTEST)/$(1)/$(notdir $(2))
	@! cmp -s $(2) $(BENCH_SELFTEST)/$(1)/$(notdir $(2)) || { echo "$(1): the sed script changed nothing"; exit 1; }
	@python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); \
	  d["files"] = ["$(BENCH_SELFTEST)/$(1)/$(notdir $(2))" if f == "$(2)" else f for f in d["files"]]; \
	  d["inc"] = ["$(BENCH_SELFTEST)/$(1)"] + (d.get("inc") or []); \
	  d["bench"]["plusargs"] = ["$(3)"]; json.dump(d, open("$(BENCH_SELFTEST)/$(1)/design.json", "w"), indent=2)'
	@rm -rf $(BENCH_SELFTEST)/$(1)/tb
	@echo "$(1): running $(3) on the bad input, logs in $(BENCH_SELFTEST)/$(1)"
	@if $(MAKE) --no-print-directory bench BENCH_JSON=$(BENCH_SELFTEST)/$(1)/design.json \
	    BENCH_BUILD=$(BENCH_SELFTEST)/$(1)/tb > $(BENCH_SELFTEST)/$(1)/bench.log 2>&1; then \
	  echo "$(1): the bench passed a bad input"; exit 1; \
	fi
	@while read -r expected; do \
	  grep -h -m 1 -E -- "$$expected" $(BENCH_SELFTEST)/$(1)/tb/*.log || { echo "$(1): no line $$expected"; exit 1; }; \
	done < tests/cases/$(1).expect
	@echo "$(1): the bench failed on the bad input, as it must"
endef

# $(1) case, whose patch tests/cases/$(1).patch changes the RTL, $(2) plusargs of the run
define bench_bad_patch
	@rm -rf $(BENCH_SELFTEST)/$(1) && mkdir -p $(BENCH_SELFTEST)/$(1)
	cp -r rtl $(BENCH_SELFTEST)/$(1)/
	patch -s -d $(BENCH_SELFTEST)/$(1) -p1 --no-backup-if-mismatch < tests/cases/$(1).patch
	@python3 -c 'import json, os; d = json.load(open("$(DESIGN_JSON)")); \
	  d["files"] = [os.path.join("$(BENCH_SELFTEST)/$(1)", f) if f.startswith("rtl/") else f for f in d["files"]]; \
	  d["inc"] = [os.path.join("$(BENCH_SELFTEST)/$(1)", f) if f.startswith("rtl") else f for f in d.get("inc") or []]; \
	  d["bench"]["plusargs"] = ["$(2)"]; json.dump(d, open("$(BENCH_SELFTEST)/$(1)/design.json", "w"), indent=2)'
	@echo "$(1): running $(2) on the patched RTL, logs in $(BENCH_SELFTEST)/$(1)"
	@if $(MAKE) --no-print-directory bench BENCH_JSON=$(BENCH_SELFTEST)/$(1)/design.json \
	    BENCH_BUILD=$(BENCH_SELFTEST)/$(1)/tb > $(BENCH_SELFTEST)/$(1)/bench.log 2>&1; then \
	  echo "$(1): the bench passed a bad input"; exit 1; \
	fi
	@while read -r expected; do \
	  grep -h -m 1 -E -- "$$expected" $(BENCH_SELFTEST)/$(1)/tb/*.log || { echo "$(1): no line $$expected"; exit 1; }; \
	done < tests/cases/$(1).expect
	@echo "$(1): the bench failed on the bad input, as it must"
endef

comma := ,
.PHONY: bench-selftest
bench-selftest:
	$(call bench_bad_input,first_access_ignored,rtl/rre_csr.v,+test=resets)
	$(call bench_bad_input,reset_hreadyout_low,rtl/rre_csr.v,+test=resets)
	$(call bench_bad_input,status_settle_skipped,rtl/rre_cdc.v,+test=resets)
	$(call bench_bad_input,status_parity_lost,rtl/rre_cdc.v,+test=drain +period_ns=2.0)
	$(call bench_bad_input,bench_gate_high,rtl/rre_cmd_path.v,+test=limits)
	$(call bench_bad_input,bench_no_txs,rtl/rre_cmd_path.v,+test=limits)
	$(call bench_bad_input,bench_no_power_fatal,rtl/rre_alert_locator.v,+test=limits)
	$(call bench_bad_input,bench_old_pd_exit_fatal,rtl/rre_alert_locator.v,+test=limits)
	$(call bench_bad_input,bench_pd_rank0_unsent,rtl/rre_cmd_path.v,+test=limits)
	$(call bench_bad_input,bench_orphan_sent,rtl/rre_recovery.v,+test=straddle)
	$(call bench_bad_input,bench_parity_reach_late,rtl/rre_scoreboard.v,+test=parity)
	$(call bench_bad_input,bench_no_write_reach,rtl/rre_scoreboard.v,+test=crc)
	$(call bench_bad_input,bench_discard_all,rtl/rre_scoreboard.v,+test=crc)
	$(call bench_bad_input,bench_tracker_only,rtl/rre_scoreboard.v,+test=limits)
	$(call bench_bad_input,bench_mux_mode_stuck,rtl/rre_clock_mux.v,+test=resets)
	$(call bench_bad_input,status_take_stale,rtl/rre_cdc.v,+test=resets)
	$(call bench_bad_input,window_start_late,rtl/rre_cdc.v,+test=resets)
	$(call bench_bad_input,window_start_early,rtl/rre_cdc.v,+test=resets$(comma)short_reset)
	$(call bench_bad_patch,release_1_0,+test=resets$(comma)short_reset)
	$(call bench_bad_input,reset_values_2_1,rtl/rre_config_reset.vh,+test=grade_8000 +period_ns=1.0)
	$(call bench_bad_input,reset_trfc_295,rtl/rre_config_reset.vh,+test=grade_8000 +period_ns=1.0)
	$(call bench_bad_input,status_copy_kept_dfi_reset,rtl/rre_cdc.v,+test=dfi_reset_reads)
	$(call bench_bad_input,status_copy_kept_hreset,rtl/rre_cdc.v,+test=hreset_reads)
	$(call bench_bad_input,config_copy_stale_after_reset,rtl/rre_cdc.v,+test=reset_config)
	$(call bench_bad_input,checkpoint_wake_late,rtl/rre_sram_64x28.v,+test=long_idle)
	$(call bench_bad_input,bench_prea_alert_low,rtl/rre_recovery.v,+test=sequencer +case=11)
	$(call bench_bad_input,bench_prea_ungated,rtl/rre_cmd_path.v,+test=sequencer +case=11)

# Checks of every landing: lock, design, bench, mutants and coverage of both grades where they apply, the bench on
# its bad inputs, then the flow through placement with the floorplan, spare and revision strap checks and their bad
# inputs
SIGNOFF_EARLY_GROUPS := lock,design,bench,mutants,coverage

ci:
	signoff run signoff/$(TOP).toml --only $(SIGNOFF_EARLY_GROUPS) -j $(THREADS) --out $(BUILD)/signoff_ci
	signoff run signoff/$(TOP)_8000.toml --only lock,design -j $(THREADS) --out $(BUILD)/signoff_ci_8000
	$(MAKE) --no-print-directory bench-selftest
	$(MAKE) flow-ci check-floorplan-selftest
	$(MAKE) --no-print-directory check-spares check-spares-selftest check-spares-table-selftest check-revision-strap \
	  check-revision-strap-selftest LAYOUT_STAGE=place

# Layout picture of the latest layout for the README, about 800 pixels tall in 32 colours
PICTURE_DEF ?= $(firstword $(wildcard $(BUILD)/final/$(TOP).def) $(BUILD)/place/$(TOP).def)
picture:
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(PICTURE_DEF) IMAGE=$(BUILD)/layout.png \
	  openroad -no_splash -exit scripts/layout_image.tcl > $(BUILD)/layout_image.log 2>&1
	convert $(BUILD)/layout.png -resize '800x800>' -colors 32 -strip doc/images/layout.png

# Picture of the spare islands and revision ties with the macros, from the same DEF
.PHONY: spare-picture
spare-picture:
	python3 scripts/spare_def.py $(PICTURE_DEF) $(BUILD)/spares.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(BUILD)/spares.def IMAGE=$(BUILD)/spares.png \
	  openroad -no_splash -exit scripts/layout_image.tcl > $(BUILD)/spare_image.log 2>&1
	convert $(BUILD)/spares.png -resize '800x800>' -colors 32 -strip doc/images/spares.png

# Static drop maps of both rails at DDR5-8000 for the documents, from the pin voltages of the sign-off run
DROP_DIR ?= build/signoff/$(TOP)_8000/ir
.PHONY: drop-maps
drop-maps:
	python3 scripts/drop_map.py $(DROP_DIR)/VDD.voltage.csv doc/images/drop_VDD_8000.png --width-um 125.604 \
	  --height-um 198.18
	python3 scripts/drop_map.py $(DROP_DIR)/VSS.voltage.csv doc/images/drop_VSS_8000.png --ground --width-um 125.604 \
	  --height-um 198.18

# Own checks of the targets that sign-off does not measure
include scripts/checks.mk

# Power by cell class and unit, and the drop peaks, from the last sign-off of each grade
include scripts/breakdown.mk

# Reports, Liberty read-back and manifest of the hand-off folder
include scripts/handoff.mk

# Metal-only change on a base layout: the patched copy and its bench, the layout, and the mask comparison
include scripts/eco_bench.mk
include scripts/eco.mk
include scripts/masks.mk

# Whole sign-off: the layout against both speed grades with its own checks at DDR5-8000 and those whose figures
# depend on the grade again at DDR5-6800, then the bad inputs of the mask comparison and of the spare check with a
# bit table on this layout; all always run
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff: final views footprint
	@status=0; \
	signoff run signoff/$(TOP).toml -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/$(TOP)_8000.toml -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory own-checks-6800 || status=1; \
	$(MAKE) --no-print-directory check-masks-selftest || status=1; \
	$(MAKE) --no-print-directory check-spares-table-selftest || status=1; \
	exit $$status
