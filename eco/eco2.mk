# FUNCTIONAL ECO 2
# The patches in eco/ apply to a copy of release 2.1's RTL, model, bench and case generator under build/eco2, so
# the released files stay as they are and make still rebuilds release 2.1
ECO2_DIR := build/eco2
ECO2_PATCHES := eco/rtl.patch eco/model.patch eco/cases.patch eco/bench.patch
ECO2_SOURCES := $(RTL) $(wildcard model/*.py) tb/canceller_tb.sv $(wildcard tb/models/*.sv) tests/cases/gen_cases.py
ECO2_RTL = $(patsubst rtl/%,$(ECO2_DIR)/rtl/%,$(RTL))
ECO2_DESIGN := eco/canceller_eco2.json

.PHONY: eco2-copy eco2-model-tests eco2-bench eco2-bench-runs eco2-bench-release-2-1

eco2-copy: $(ECO2_DIR)/copy.done

# COPY
# Every case file is written again by the patched generator, the existing runs' ones included
INPUTS_eco2_copy = $(ECO2_SOURCES) $(ECO2_PATCHES) eco/eco2.mk

$(ECO2_DIR)/copy.done: $(ECO2_DIR)/eco2_copy.inputs
	rm -rf $(ECO2_DIR)/rtl $(ECO2_DIR)/model $(ECO2_DIR)/tb $(ECO2_DIR)/tests
	mkdir -p $(ECO2_DIR)/tests/cases
	cp -r rtl model tb $(ECO2_DIR)/
	cp tests/cases/gen_cases.py $(ECO2_DIR)/tests/cases/
	for patch in $(ECO2_PATCHES); do patch -d $(ECO2_DIR) -p1 --no-backup-if-mismatch < $$patch; done
	cd $(ECO2_DIR) && python3 tests/cases/gen_cases.py --m $(M) --out tests/cases > tests/cases/gen_cases.log
	touch $@

$(ECO2_RTL) $(ECO2_DIR)/tb/canceller_tb.sv: $(ECO2_DIR)/copy.done ;

# MODEL
eco2-model-tests: $(ECO2_DIR)/copy.done
	python3 -m pytest -q -p no:cacheprovider $(ECO2_DIR)/model/test_canceller.py

# BENCH
# The patched bench is built twice: with the patched RTL in the order of the ECO's design description, and with
# release 2.1's RTL in the order of design.json
ECO2_BENCH := $(ECO2_DIR)/bench
ECO2_BASE_BENCH := $(ECO2_DIR)/bench-release-2-1
ECO2_VERILATOR = verilator --binary --timing -j 4 -Wno-fatal --top-module canceller_tb -o tb
ECO2_FILES_OF = $$(python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
ECO2_RUN_OPTIONS := +cases=$(ECO2_DIR)/tests/cases +period_ns=0.904

INPUTS_eco2_bench = $(ECO2_RTL) $(ECO2_DIR)/tb/canceller_tb.sv $(wildcard tb/models/*.sv) $(ECO2_DESIGN)
INPUTS_eco2_base_bench = $(RTL) $(ECO2_DIR)/tb/canceller_tb.sv $(wildcard tb/models/*.sv) design.json

$(ECO2_BENCH)/obj/tb: $(ECO2_DIR)/eco2_bench.inputs
	rm -rf $(ECO2_BENCH)
	mkdir -p $(ECO2_BENCH)
	$(ECO2_VERILATOR) -Mdir $(ECO2_BENCH)/obj $(call ECO2_FILES_OF,$(ECO2_DESIGN)) tb/models/*.sv \
	  $(ECO2_DIR)/tb/canceller_tb.sv > $(ECO2_BENCH)/build.log 2>&1 || { tail -n 20 $(ECO2_BENCH)/build.log; exit 1; }

$(ECO2_BASE_BENCH)/obj/tb: $(ECO2_DIR)/eco2_base_bench.inputs
	rm -rf $(ECO2_BASE_BENCH)
	mkdir -p $(ECO2_BASE_BENCH)
	$(ECO2_VERILATOR) -Mdir $(ECO2_BASE_BENCH)/obj $(call ECO2_FILES_OF,design.json) tb/models/*.sv \
	  $(ECO2_DIR)/tb/canceller_tb.sv > $(ECO2_BASE_BENCH)/build.log 2>&1 \
	  || { tail -n 20 $(ECO2_BASE_BENCH)/build.log; exit 1; }

# A run ends with BENCH PASS or BENCH FAIL whatever its exit status, so its last line is judged
eco2-bench: $(ECO2_BENCH)/obj/tb $(ECO2_DIR)/copy.done
	timeout 300 $< +test=first_burst $(ECO2_RUN_OPTIONS) > $(ECO2_BENCH)/first_burst.log 2>&1 || true
	grep -E "^(offset|FIGURE|BENCH)" $(ECO2_BENCH)/first_burst.log
	test "$$(grep -v '^- ' $(ECO2_BENCH)/first_burst.log | tail -n 1)" = "BENCH PASS"
	grep -qx "FIGURE misaligned_reads 0" $(ECO2_BENCH)/first_burst.log

# Every run of the ECO's design description, each judged by its last line
eco2-bench-runs: $(ECO2_BENCH)/obj/tb $(ECO2_DIR)/copy.done
	failed=0; \
	for run in $$(python3 -c "import json; print(' '.join(json.load(open('$(ECO2_DESIGN)'))['bench']['plusargs']))"); do \
	  log=$(ECO2_BENCH)/$${run#+test=}.log; \
	  timeout 300 $< $$run $(ECO2_RUN_OPTIONS) > $$log 2>&1 || true; \
	  verdict="$$(grep -v '^- ' $$log | tail -n 1)"; \
	  echo "$$run: $$verdict"; \
	  test "$$verdict" = "BENCH PASS" || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# The first burst run must fail on release 2.1's RTL, where a first sample one or two cycles after a zero of the
# load's grid replaces that zero
eco2-bench-release-2-1: $(ECO2_BASE_BENCH)/obj/tb $(ECO2_DIR)/copy.done
	timeout 300 $< +test=first_burst $(ECO2_RUN_OPTIONS) > $(ECO2_BASE_BENCH)/first_burst.log 2>&1 || true
	grep -m 8 -E "^ERROR|misaligned" $(ECO2_BASE_BENCH)/first_burst.log
	test "$$(grep -v '^- ' $(ECO2_BASE_BENCH)/first_burst.log | tail -n 1 | cut -d: -f1)" = "BENCH FAIL"
	grep -E "^FIGURE misaligned_reads [1-9][0-9]*$$" $(ECO2_BASE_BENCH)/first_burst.log
