# Patched copy and its bench

ECO_BUILD ?= build/$(TOP)_metal
ECO_SRC = $(ECO_BUILD)/src
ECO_JSON = $(ECO_BUILD)/design.json
# Commit of the base release, whose sources the patch changes; the working tree when empty
ECO_COMMIT ?=
# New test of the patched bench and the bench run that it joins, for example
# ECO_TEST=grade_8000 ECO_JOIN='+test=latencies,registers +period_ns=1.0'
ECO_TEST ?=
ECO_JOIN ?=

.PHONY: eco-src eco-bench eco-bench-verilator

# Copy the base's sources and apply the patch
# Sign-off allows the bench twelve runs, so a new test joins an existing run, after a reset of its own.
eco-src:
	$(call eco_need,$@,ECO_PATCH $(if $(ECO_TEST),ECO_JOIN))
	@test -f $(ECO_PATCH) || { echo "eco-src: no patch $(ECO_PATCH)"; exit 1; }
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@if [ -n "$(ECO_COMMIT)" ]; then \
	  echo "eco-src: taking the sources of commit $(ECO_COMMIT)"; \
	  git archive $(ECO_COMMIT) rtl tb models design.json | tar -x -C $(ECO_SRC); \
	else \
	  echo "eco-src: taking the sources of the working tree"; \
	  cp -r rtl tb models design.json $(ECO_SRC)/; \
	fi
	@echo "eco-src: applying $(ECO_PATCH) in $(ECO_SRC)"
	@patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	@python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $(ECO_JSON) \
	  $(if $(ECO_TEST),--test "$(ECO_JOIN)" $(ECO_TEST))

eco-bench: eco-src
	$(MAKE) --no-print-directory bench BENCH_JSON=$(ECO_JSON) BENCH_BUILD=$(ECO_BUILD)/tb

eco-bench-verilator: eco-src
	$(MAKE) --no-print-directory bench-verilator BENCH_JSON=$(ECO_JSON) BENCH_BUILD=$(ECO_BUILD)/tb_verilator
