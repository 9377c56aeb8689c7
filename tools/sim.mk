# Testbench runs in Poppy and Verilator

BENCH_BUILD := build/tb
BENCH_JSON ?= design.json
BENCH_THREADS ?= 2
FLOW_HOME ?= /opt/orfs/flow

# Kit cells that the RTL instantiates (clock gate and reset flop)
KIT_SEQ := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# File list, runs, clock period and top from the design description
define bench_lists
import json
design = json.load(open("$(BENCH_JSON)"))
bench = design["bench"]
with open("$(BENCH_BUILD)/files.f", "w") as out:
    for folder in design.get("inc") or []:
        out.write("+incdir+" + folder + "\n")
    for name in design["files"] + bench["files"]:
        out.write(name + "\n")
with open("$(BENCH_BUILD)/runs.txt", "w") as out:
    for entry in bench["plusargs"]:
        out.write(entry + "\n")
with open("$(BENCH_BUILD)/period.txt", "w") as out:
    out.write(str(design["clocks"][0]["period_ns"]) + "\n")
with open("$(BENCH_BUILD)/top.txt", "w") as out:
    out.write(bench["top"] + "\n")
endef
export bench_lists

# Each run passes on exit 0 with BENCH PASS and no BENCH FAIL; $(1) tool name, $(2) command before the plusargs
define bench_loop
	@passed=0; failed=0; \
	period=$$(cat $(BENCH_BUILD)/period.txt); \
	while read -r entry; do \
	  [ -n "$$entry" ] || continue; \
	  name=$$(echo "$$entry" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_BUILD)/$(1)_$$(echo "$$name" | tr '=,/' '___').log; \
	  echo "$(1): run $$name"; \
	  start=$$(date +%s.%N); \
	  if timeout 300 $(2) $$entry +period_ns=$$period > $$log 2>&1 </dev/null \
	      && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); verdict=PASS; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; grep -E 'MISMATCH|Error|ERROR|watchdog' $$log | head -20; \
	  fi; \
	  echo "$(1): $$name $$verdict in $$(awk "BEGIN{printf \"%.1f\", $$(date +%s.%N) - $$start}") s, log $$log"; \
	done < $(BENCH_BUILD)/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

.PHONY: bench bench-verilator bench-lists

bench-lists:
	@mkdir -p $(BENCH_BUILD)
	@python3 -c "$$bench_lists"

# Functional models of the kit cells that the RTL instantiates
# Verilator takes them for the clock gate and the reset flop too, because it mis-evaluates the platform's UDP-based
# models of these (registers that reset through a clock gate stay at 0).
KIT_LOGIC_MODELS := models/INVx1_ASAP7_75t_R.v models/AO22x1_ASAP7_75t_R.v models/AO22x2_ASAP7_75t_L.v \
  models/TIEHIx1_ASAP7_75t_R.v models/TIELOx1_ASAP7_75t_R.v
KIT_CELL_MODELS := models/ICGx1_ASAP7_75t_R.v models/DFFASRHQNx1_ASAP7_75t_R.v $(KIT_LOGIC_MODELS)

# Four-state runs; the runs share one compile cache
bench: bench-lists
	$(call bench_loop,poppy,poppy sim -f $(BENCH_BUILD)/files.f $(KIT_LOGIC_MODELS) -v $(KIT_SEQ) --top $$(cat $(BENCH_BUILD)/top.txt) --timescale 1ns/1ps --threads 1 --build-threads $(BENCH_THREADS) --cache $(BENCH_BUILD)/poppy_cache)

# Two-state build with the options that sign-off uses, then every run
bench-verilator: bench-lists
	verilator --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-INITIALDLY -Wno-ZERODLY --top $$(cat $(BENCH_BUILD)/top.txt) -Mdir $(BENCH_BUILD)/verilator \
	  -f $(BENCH_BUILD)/files.f $(KIT_CELL_MODELS) > $(BENCH_BUILD)/verilator_build.log 2>&1 || \
	  { tail -30 $(BENCH_BUILD)/verilator_build.log; exit 1; }
	$(call bench_loop,verilator,$(BENCH_BUILD)/verilator/V$$(cat $(BENCH_BUILD)/top.txt))

