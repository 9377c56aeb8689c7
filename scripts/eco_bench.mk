# Patched copy and testbench runs of release 2.2
# eco/release_2_2.patch changes a copy of release 2.1's RTL and testbench in $(ECO_SRC). The copy's design
# description lists every run of the bench, and its run at 1.0 ns takes the test at DDR5-8000 that the patch adds,
# after a reset of its own, since sign-off allows the bench twelve runs.

ECO_BUILD ?= build/rre_metal
ECO_SRC := $(ECO_BUILD)/src
ECO_JSON := $(ECO_BUILD)/design.json
ECO_PATCH := eco/release_2_2.patch
ECO_RUN := +test=grade_8000 +period_ns=1.0
ECO_JOIN := +test=latencies,registers +period_ns=1.0

.PHONY: eco-src eco-bench eco-bench-verilator eco-bench-before eco-bench-selftest

eco-src:
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb models design.json $(ECO_SRC)/
	@echo "eco-src: applying $(ECO_PATCH) in $(ECO_SRC)"
	@patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	@python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $(ECO_JSON) --test "$(ECO_JOIN)" grade_8000

eco-bench: eco-src
	$(MAKE) --no-print-directory bench BENCH_JSON=$(ECO_JSON) BENCH_BUILD=$(ECO_BUILD)/tb

eco-bench-verilator: eco-src
	$(MAKE) --no-print-directory bench-verilator BENCH_JSON=$(ECO_JSON) BENCH_BUILD=$(ECO_BUILD)/tb_verilator

# The patched bench's new run on release 2.1's RTL must fail with the lines of tests/cases/eco_release_2_1.expect.
# The copy's RTL is removed, so its description names release 2.1's files in rtl/. ECO_BEFORE_SIM=bench-verilator
# runs it in Verilator.
ECO_BEFORE := $(ECO_BUILD)_before
ECO_BEFORE_SIM ?= bench
eco-bench-before:
	@$(MAKE) --no-print-directory eco-src ECO_BUILD=$(ECO_BEFORE)
	@rm -rf $(ECO_BEFORE)/src/rtl $(ECO_BEFORE)/tb
	@python3 scripts/eco_design.py $(ECO_BEFORE)/src/design.json $(ECO_BEFORE)/src $(ECO_BEFORE)/design.json \
	  --only "$(ECO_RUN)"
	@echo "eco-bench-before: running $(ECO_RUN) on release 2.1's RTL, logs in $(ECO_BEFORE)/tb"
	@if $(MAKE) --no-print-directory $(ECO_BEFORE_SIM) BENCH_JSON=$(ECO_BEFORE)/design.json \
	    BENCH_BUILD=$(ECO_BEFORE)/tb > $(ECO_BEFORE)/bench.log 2>&1; then \
	  echo "eco-bench-before: the bench passed release 2.1's RTL"; exit 1; \
	fi
	@while read -r expected; do \
	  grep -h -m 1 -E -- "$$expected" $(ECO_BEFORE)/tb/*.log || { echo "eco-bench-before: no line $$expected"; exit 1; }; \
	done < tests/cases/eco_release_2_1.expect
	@echo "eco-bench-before: the bench failed on release 2.1's RTL, as it must"

# The patched copy with TRFC 295, which covers tXS after an exit in slot 3 only to 304.25 ns, must fail the new
# test with the lines of tests/cases/eco_trfc_295.expect
ECO_TRFC := $(ECO_BUILD)_trfc_295
eco-bench-selftest: eco-src
	@rm -rf $(ECO_TRFC) && mkdir -p $(ECO_TRFC)
	@cp -r $(ECO_SRC) $(ECO_TRFC)/src
	@for file in rtl/rre_csr.v tb/rre_model.sv tb/rre_tb.sv; do \
	  sed -i -f tests/cases/eco_trfc_295.sed $(ECO_TRFC)/src/$$file; \
	  ! cmp -s $(ECO_SRC)/$$file $(ECO_TRFC)/src/$$file || { echo "eco_trfc_295: $$file unchanged"; exit 1; }; \
	done
	@python3 scripts/eco_design.py $(ECO_TRFC)/src/design.json $(ECO_TRFC)/src $(ECO_TRFC)/design.json --only "$(ECO_RUN)"
	@echo "eco-bench-selftest: running $(ECO_RUN) with TRFC 295, logs in $(ECO_TRFC)/tb"
	@if $(MAKE) --no-print-directory bench BENCH_JSON=$(ECO_TRFC)/design.json BENCH_BUILD=$(ECO_TRFC)/tb \
	    > $(ECO_TRFC)/bench.log 2>&1; then \
	  echo "eco-bench-selftest: the bench passed TRFC 295"; exit 1; \
	fi
	@while read -r expected; do \
	  grep -h -m 1 -E -- "$$expected" $(ECO_TRFC)/tb/*.log || { echo "eco-bench-selftest: no line $$expected"; exit 1; }; \
	done < tests/cases/eco_trfc_295.expect
	@echo "eco-bench-selftest: the bench failed with TRFC 295, as it must"
