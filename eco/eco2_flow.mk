# SYNTHESIS OF THE PATCHED COPY
# Its netlist is only the reference of the ECO's equivalence, since the layout takes the change by hand
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
INPUTS_eco2_synth = $(ECO2_RTL) tools/synth.tcl $(SETTINGS) $(FUNC_SDC)
STAMP_eco2_synth = M=$(M)

$(ECO2_SYNTH_DIR)/canceller.v: $(ECO2_DIR)/eco2_synth.inputs
	mkdir -p $(@D)
	SYNTH_DIR=$(ECO2_SYNTH_DIR) RTL_FILES="$(ECO2_RTL)" $(SYNTHESIZE) > $(ECO2_DIR)/synth.log 2>&1

# LAYOUT
# The stage starts from release 2.1's final routed and filled database and connects the committed list of used
# spares and moved pins. It adds, removes, moves and resizes no cell.
ECO2_FLOW_DIR := $(ECO2_DIR)/flow
ECO2_VIEW_DIR := $(ECO2_FLOW_DIR)/views
ECO2_SPARES := eco/spares_used.txt
ECO2_PINS := eco/pins_moved.txt
ECO2_LAYOUT = BUILD_DIR=$(ECO2_FLOW_DIR) ECO_START_DB=$(FLOW_DIR)/final.odb ECO_SPARES=$(ECO2_SPARES) \
  ECO_PINS=$(ECO2_PINS) $(LAYOUT)

.PHONY: eco2-layout eco2-trial eco2-gds eco2-views

eco2-layout: $(ECO2_FLOW_DIR)/final.odb
eco2-gds: $(ECO2_FLOW_DIR)/final.gds
eco2-views: $(ECO2_VIEW_DIR)/canceller_ss.lib $(ECO2_VIEW_DIR)/canceller_ff.lib $(ECO2_VIEW_DIR)/canceller_shift.sdc

INPUTS_eco2_layout = $(FLOW_DIR)/final.odb $(ECO2_SPARES) $(ECO2_PINS) flow/eco2.tcl $(SCENES) $(SETTINGS) \
  $(FUNC_SDC) $(SHIFT_SDC)

$(ECO2_FLOW_DIR)/final.odb $(ECO2_FLOW_DIR)/final.def $(ECO2_FLOW_DIR)/final.v &: $(ECO2_FLOW_DIR)/eco2_layout.inputs
	$(ECO2_LAYOUT) flow/eco2.tcl > $(ECO2_FLOW_DIR)/final.log 2>&1 || { tail -n 20 $(ECO2_FLOW_DIR)/final.log; exit 1; }
	grep -E "^(ECO|Router|Antenna|Scene)" $(ECO2_FLOW_DIR)/final.log

# The new arcs timed on estimated wires before routing, as the list was drawn up
eco2-trial: $(FLOW_DIR)/final.odb
	mkdir -p $(ECO2_DIR)/trial
	BUILD_DIR=$(ECO2_DIR)/trial ECO_START_DB=$(FLOW_DIR)/final.odb ECO_SPARES=$(ECO2_SPARES) ECO_PINS=$(ECO2_PINS) \
	  ECO_TRIAL=1 $(LAYOUT) flow/eco2.tcl > $(ECO2_DIR)/trial/trial.log 2>&1 \
	  || { tail -n 20 $(ECO2_DIR)/trial/trial.log; exit 1; }
	cat $(ECO2_DIR)/trial/arcs_placed.rpt

# HAND-OFF
$(ECO2_FLOW_DIR)/final.gds: $(ECO2_FLOW_DIR)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(ECO2_FLOW_DIR)/final.def $@ > $(ECO2_FLOW_DIR)/gds.log 2>&1

$(ECO2_VIEW_DIR)/canceller_ss.lib: $(ECO2_FLOW_DIR)/final.odb flow/views.tcl $(SETTINGS) $(FUNC_SDC)
	mkdir -p $(ECO2_VIEW_DIR)
	BUILD_DIR=$(ECO2_FLOW_DIR) VIEW_CORNER=slow $(LAYOUT) flow/views.tcl > $(ECO2_VIEW_DIR)/views_ss.log 2>&1

$(ECO2_VIEW_DIR)/canceller_ff.lib: $(ECO2_FLOW_DIR)/final.odb flow/views.tcl $(SETTINGS) $(FUNC_SDC)
	mkdir -p $(ECO2_VIEW_DIR)
	BUILD_DIR=$(ECO2_FLOW_DIR) VIEW_CORNER=fast $(LAYOUT) flow/views.tcl > $(ECO2_VIEW_DIR)/views_ff.log 2>&1

$(ECO2_VIEW_DIR)/canceller_shift.sdc: $(ECO2_FLOW_DIR)/final.odb flow/views.tcl $(SETTINGS) $(SHIFT_SDC)
	mkdir -p $(ECO2_VIEW_DIR)
	BUILD_DIR=$(ECO2_FLOW_DIR) VIEW_MODE=shift $(LAYOUT) flow/views.tcl > $(ECO2_VIEW_DIR)/views_shift.log 2>&1

# SIGN-OFF
# The ECO's configuration takes the same feed points as the base, from its own DEF. The project's own checks then
# run on the ECO's layout with the list of used spares, as on the base without it.
ECO2_SIGNOFF := build/signoff-eco2
ECO2_OWN = FLOW_DIR=$(ECO2_FLOW_DIR) SIGNOFF_DIR=$(ECO2_SIGNOFF) SPARES_USED=$(ECO2_SPARES) \
  -o $(ECO2_FLOW_DIR)/final.odb

.PHONY: signoff-eco2 eco2-checks ci-eco2

signoff-eco2: $(ECO2_FLOW_DIR)/final.gds eco2-views $(ECO2_SYNTH_DIR)/canceller.v $(ECO2_DIR)/copy.done
	$(MAKE) --no-print-directory eco2-model-tests
	$(PYTHON_EXE) scripts/power_sources.py $(ECO2_FLOW_DIR)/final.def signoff/canceller_eco2.toml
	signoff run signoff/canceller_eco2.toml --out $(ECO2_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory eco2-checks eco2-rtl-reach

eco2-checks: $(ECO2_FLOW_DIR)/final.odb eco2-views
	for mode in func shift; do \
	  CHECK_STAGE=final CHECK_MODE=$$mode BUILD_DIR=$(ECO2_FLOW_DIR) $(LAYOUT) flow/check.tcl \
	    > $(ECO2_FLOW_DIR)/check_$$mode.log 2>&1 || { grep FAIL $(ECO2_FLOW_DIR)/check_$$mode.log; exit 1; }; \
	  tail -n 1 $(ECO2_FLOW_DIR)/check_$$mode.log; \
	done
	python3 scripts/check_floorplan.py $(FLOW_DIR)/floorplan.def $(ECO2_FLOW_DIR)/final.def --used-spares $(ECO2_SPARES)
	$(MAKE) --no-print-directory check-spares check-spares-bad $(ECO2_OWN)
	$(MAKE) --no-print-directory scan-shift scan-shift-bad SCAN_NETLIST=$(ECO2_FLOW_DIR)/final.v \
	  SCAN_DIR=$(ECO2_DIR)/scan SPARES_USED=$(ECO2_SPARES)
	$(MAKE) --no-print-directory xprop-netlist XPROP_NETLIST=$(ECO2_FLOW_DIR)/final.v XPROP_DIR=$(ECO2_DIR)/xprop
	VT_INPUT=$(ECO2_FLOW_DIR)/final.def openroad -exit -no_init -no_splash -threads 4 scripts/vt_leakage.tcl \
	  > $(ECO2_FLOW_DIR)/vt_final.log 2>&1 || { cat $(ECO2_FLOW_DIR)/vt_final.log; exit 1; }
	grep -E "^(VT|LEAKAGE) " $(ECO2_FLOW_DIR)/vt_final.log | sed 's/^/ECO 2 final: /'
	$(MAKE) --no-print-directory path-groups handoff-figures power-table power-table-bad $(ECO2_OWN)

# CONTINUOUS INTEGRATION
ci-eco2: $(ECO2_DIR)/copy.done
	signoff run signoff/canceller_eco2.toml --only lock,design,bench --out build/signoff-ci-eco2 -j 8
	$(MAKE) --no-print-directory eco2-model-tests eco2-bench-release-2-1

# REACH OF THE RTL CHANGE
# Against release 2.1's RTL, only the new register has no partner, the patched RTL with it held set equals
# release 2.1, and its loads are the write side's registers
ECO2_REACH = $(MAKE) --no-print-directory RTL_RELEASE=8553038 RTL_EQUIV_DIR=$(ECO2_DIR)/rtl-equiv \
  RTL_EQUIV_CANDIDATE="$(ECO2_RTL)" REACH_REGISTER=u_delay_line.tx_started \
  REACH_WITHIN='u_delay_line\.(tx_started|idle_count\[\d\]|head\[\d\]|write_address\[\d\]|ram_addr\[\d\])'

.PHONY: eco2-rtl-reach

eco2-rtl-reach: $(ECO2_DIR)/copy.done
	$(ECO2_REACH) rtl-reach rtl-reach-bad
