# FUNCTIONAL ECO 1
# The patches in eco/ apply to a copy of the RTL, model and bench under build/eco1, so the released files stay as
# they are and make still rebuilds release 1.0
ECO1_DIR := build/eco1
ECO1_PATCHES := eco/rtl.patch $(wildcard eco/model.patch eco/bench.patch)
ECO1_SOURCES := $(RTL) $(wildcard model/*.py) tb/canceller_tb.sv $(wildcard tb/models/*.sv) tests/cases/gen_cases.py
ECO1_RTL = $(patsubst rtl/%,$(ECO1_DIR)/rtl/%,$(RTL))

.PHONY: eco1-copy eco1-synth

eco1-copy: $(ECO1_DIR)/copy.done
eco1-synth: $(ECO1_DIR)/synth/canceller.v

# COPY
INPUTS_eco1_copy = $(ECO1_SOURCES) $(ECO1_PATCHES) eco/eco1.mk

$(ECO1_DIR)/copy.done: $(ECO1_DIR)/eco1_copy.inputs
	rm -rf $(ECO1_DIR)/rtl $(ECO1_DIR)/model $(ECO1_DIR)/tb $(ECO1_DIR)/tests
	mkdir -p $(ECO1_DIR)/tests
	cp -r rtl model tb $(ECO1_DIR)/
	cp -r tests/cases $(ECO1_DIR)/tests/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_DIR) -p1 --no-backup-if-mismatch < $$patch; done
	cd $(ECO1_DIR) && python3 tests/cases/gen_cases.py --m $(M) --out tests/cases jitter > tests/cases/jitter.log
	touch $@

# SYNTHESIS
# The patched copy is synthesized as the base is; its netlist is the reference for the ECO's equivalence
INPUTS_eco1_synth = $(ECO1_RTL) tools/synth.tcl $(SETTINGS) $(FUNC_SDC)
STAMP_eco1_synth = M=$(M)

$(ECO1_RTL): $(ECO1_DIR)/copy.done ;

$(ECO1_DIR)/synth/canceller.v: $(ECO1_DIR)/eco1_synth.inputs
	mkdir -p $(@D)
	SYNTH_DIR=$(ECO1_DIR)/synth RTL_FILES="$(ECO1_RTL)" $(SYNTHESIZE) > $(ECO1_DIR)/synth.log 2>&1

# LAYOUT
# The ECO starts from release 1.0's routed database before fill. Its gate changes come from the base and patched
# netlists and from the start's own netlist, and its stage writes under build/eco1/flow, where the settings point.
ECO1_FLOW_DIR := $(ECO1_DIR)/flow
ECO1_VIEW_DIR := $(ECO1_FLOW_DIR)/views
ECO1_LAYOUT = BUILD_DIR=$(ECO1_FLOW_DIR) ECO_START_DB=$(FLOW_DIR)/leakage.odb ECO_START_SPEF=$(FLOW_DIR)/route.spef \
  $(LAYOUT)
ECO1_LIBRARIES = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO1_LIBERTY = $(wildcard $(ECO1_LIBRARIES)/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*) \
  $(patsubst %,$(ECO1_LIBRARIES)/%.lib,fakeram7_256x32 fakeram_256x128 fakeram_256x64 fakeregfile_64x64)

.PHONY: eco1-layout eco1-gds eco1-views

eco1-layout: $(ECO1_FLOW_DIR)/final.odb
eco1-gds: $(ECO1_FLOW_DIR)/final.gds
eco1-views: $(ECO1_VIEW_DIR)/canceller_ss.lib $(ECO1_VIEW_DIR)/canceller_ff.lib $(ECO1_VIEW_DIR)/canceller_shift.sdc

INPUTS_eco1_start = $(FLOW_DIR)/leakage.odb flow/eco1_start.tcl $(SETTINGS)
INPUTS_eco1_gates = $(SYNTH_DIR)/canceller.v $(ECO1_DIR)/synth/canceller.v $(ECO1_FLOW_DIR)/start.v \
  scripts/eco1_gates.py
INPUTS_eco1_layout = $(ECO1_FLOW_DIR)/edits.txt $(FLOW_DIR)/leakage.odb $(FLOW_DIR)/route.spef flow/eco1.tcl $(SCENES) \
  $(SETTINGS) $(FUNC_SDC) $(SHIFT_SDC)

$(ECO1_FLOW_DIR)/start.def $(ECO1_FLOW_DIR)/start.v &: $(ECO1_FLOW_DIR)/eco1_start.inputs
	$(ECO1_LAYOUT) flow/eco1_start.tcl > $(ECO1_FLOW_DIR)/start.log 2>&1

$(ECO1_FLOW_DIR)/edits.txt: $(ECO1_FLOW_DIR)/eco1_gates.inputs
	$(PYTHON_EXE) scripts/eco1_gates.py --base $(SYNTH_DIR)/canceller.v --patched $(ECO1_DIR)/synth/canceller.v \
	  --layout $(ECO1_FLOW_DIR)/start.v --liberty $(ECO1_LIBERTY) --edits $@ > $(ECO1_FLOW_DIR)/gates.log 2>&1 \
	  || { tail -n 5 $(ECO1_FLOW_DIR)/gates.log; exit 1; }

$(ECO1_FLOW_DIR)/final.odb $(ECO1_FLOW_DIR)/final.def $(ECO1_FLOW_DIR)/final.v &: $(ECO1_FLOW_DIR)/eco1_layout.inputs
	$(ECO1_LAYOUT) flow/eco1.tcl > $(ECO1_FLOW_DIR)/final.log 2>&1

# HAND-OFF
$(ECO1_FLOW_DIR)/final.gds: $(ECO1_FLOW_DIR)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(ECO1_FLOW_DIR)/final.def $@ > $(ECO1_FLOW_DIR)/gds.log 2>&1

$(ECO1_VIEW_DIR)/canceller_ss.lib: $(ECO1_FLOW_DIR)/final.odb flow/views.tcl $(SETTINGS) $(FUNC_SDC)
	mkdir -p $(ECO1_VIEW_DIR)
	BUILD_DIR=$(ECO1_FLOW_DIR) VIEW_CORNER=slow $(LAYOUT) flow/views.tcl > $(ECO1_VIEW_DIR)/views_ss.log 2>&1

$(ECO1_VIEW_DIR)/canceller_ff.lib: $(ECO1_FLOW_DIR)/final.odb flow/views.tcl $(SETTINGS) $(FUNC_SDC)
	mkdir -p $(ECO1_VIEW_DIR)
	BUILD_DIR=$(ECO1_FLOW_DIR) VIEW_CORNER=fast $(LAYOUT) flow/views.tcl > $(ECO1_VIEW_DIR)/views_ff.log 2>&1

$(ECO1_VIEW_DIR)/canceller_shift.sdc: $(ECO1_FLOW_DIR)/final.odb flow/views.tcl $(SETTINGS) $(SHIFT_SDC)
	mkdir -p $(ECO1_VIEW_DIR)
	BUILD_DIR=$(ECO1_FLOW_DIR) VIEW_MODE=shift $(LAYOUT) flow/views.tcl > $(ECO1_VIEW_DIR)/views_shift.log 2>&1

# MODEL AND BENCH OF THE PATCHED COPY
.PHONY: eco1-model-tests eco1-bench-release-1-0 signoff-eco1 eco1-checks ci-eco1

eco1-model-tests: $(ECO1_DIR)/copy.done
	python3 -m pytest -q $(ECO1_DIR)/model/test_canceller.py

# The jitter run must fail on release 1.0's RTL, which misaligns reads after a late sample. A bench run ends with
# BENCH PASS or BENCH FAIL whatever its exit status, so the run's last line is judged
ECO1_BASE_BENCH := $(ECO1_DIR)/bench-release-1-0

eco1-bench-release-1-0: $(ECO1_DIR)/copy.done
	rm -rf $(ECO1_BASE_BENCH)
	mkdir -p $(ECO1_BASE_BENCH)
	verilator --binary --timing -j 4 -Wno-fatal --top-module canceller_tb -Mdir $(ECO1_BASE_BENCH)/obj -o tb \
	  $$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	  tb/models/*.sv $(ECO1_DIR)/tb/canceller_tb.sv > $(ECO1_BASE_BENCH)/build.log 2>&1 \
	  || { tail -n 20 $(ECO1_BASE_BENCH)/build.log; exit 1; }
	timeout 300 $(ECO1_BASE_BENCH)/obj/tb +test=jitter +cases=$(ECO1_DIR)/tests/cases +period_ns=0.904 \
	  > $(ECO1_BASE_BENCH)/jitter.log 2>&1 || true
	grep -m 8 -E "^ERROR|misaligned" $(ECO1_BASE_BENCH)/jitter.log
	test "$$(grep -v '^- ' $(ECO1_BASE_BENCH)/jitter.log | tail -n 1 | cut -d: -f1)" = "BENCH FAIL"
	grep -E "^FIGURE misaligned_reads [1-9][0-9]*$$" $(ECO1_BASE_BENCH)/jitter.log

# SIGN-OFF
# The ECO's configuration takes the same feed points as the base, from its own DEF, and excepts from [frozen] the
# gates that the stage removed. The project's own checks then run on the ECO's layout as on the base.
ECO1_SIGNOFF := build/signoff-eco1

signoff-eco1: $(ECO1_FLOW_DIR)/final.gds eco1-views eco1-model-tests
	$(PYTHON_EXE) scripts/power_sources.py $(ECO1_FLOW_DIR)/final.def signoff/canceller_eco1.toml
	$(PYTHON_EXE) scripts/frozen_except.py $(ECO1_FLOW_DIR)/changes.rpt signoff/canceller_eco1.toml
	signoff run signoff/canceller_eco1.toml --out $(ECO1_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory eco1-checks

eco1-checks: $(ECO1_FLOW_DIR)/final.odb eco1-views
	for mode in func shift; do \
	  CHECK_STAGE=final CHECK_MODE=$$mode BUILD_DIR=$(ECO1_FLOW_DIR) $(LAYOUT) flow/check.tcl \
	    > $(ECO1_FLOW_DIR)/check_$$mode.log 2>&1 || { grep FAIL $(ECO1_FLOW_DIR)/check_$$mode.log; exit 1; }; \
	  tail -n 1 $(ECO1_FLOW_DIR)/check_$$mode.log; \
	done
	python3 scripts/check_floorplan.py $(FLOW_DIR)/floorplan.def $(ECO1_FLOW_DIR)/final.def
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO1_FLOW_DIR)/final.v SCAN_DIR=$(ECO1_DIR)/scan
	$(MAKE) --no-print-directory xprop-netlist XPROP_NETLIST=$(ECO1_FLOW_DIR)/final.v XPROP_DIR=$(ECO1_DIR)/xprop
	VT_INPUT=$(ECO1_FLOW_DIR)/final.def openroad -exit -no_init -no_splash -threads 4 scripts/vt_leakage.tcl \
	  > $(ECO1_FLOW_DIR)/vt_final.log 2>&1 || { cat $(ECO1_FLOW_DIR)/vt_final.log; exit 1; }
	grep -E "^(VT|LEAKAGE) " $(ECO1_FLOW_DIR)/vt_final.log | sed 's/^/ECO 1 final: /'
	mkdir -p $(ECO1_DIR)/handoff
	$(PYTHON_EXE) scripts/handoff_figures.py --def $(ECO1_FLOW_DIR)/final.def --netlist $(ECO1_FLOW_DIR)/final.v \
	  --lib-ss $(ECO1_VIEW_DIR)/canceller_ss.lib --lib-ff $(ECO1_VIEW_DIR)/canceller_ff.lib --settings $(SETTINGS) \
	  --out $(ECO1_DIR)/handoff/figures.rst

# CONTINUOUS INTEGRATION
ci-eco1: $(ECO1_DIR)/copy.done
	signoff run signoff/canceller_eco1.toml --only lock,design,bench --out build/signoff-ci-eco1 -j 8
	$(MAKE) --no-print-directory eco1-model-tests eco1-bench-release-1-0
