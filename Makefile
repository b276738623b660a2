M ?= 3
SYNTH_DIR := build/synth
FLOW_DIR := build/flow
export M

include tools/flow.mk

SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.NOTINTERMEDIATE:
.SECONDEXPANSION:

RTL := $(sort $(wildcard rtl/*.sv))
SETTINGS := flow/settings.tcl
FUNC_SDC := constraints/canceller_func.sdc
SHIFT_SDC := constraints/canceller_shift.sdc

.PHONY: synth floorplan place ci-flow check-flow check-floorplan check-floorplan-bad early FORCE

synth: $(SYNTH_DIR)/canceller.v
floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/detail_place.odb

# CONTENT STAMPS
# A stage reruns only when the content of its inputs changes. Each stamp holds their checksums and is rewritten
# only when these differ, so its date follows the content and not the dates of the files.
%.inputs: $$(INPUTS_$$(notdir $$*)) FORCE
	@mkdir -p $(@D)
	@{ echo "$(STAMP_$(notdir $*))"; sha256sum $(INPUTS_$(notdir $*)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
INPUTS_synth = $(RTL) tools/synth.tcl $(SETTINGS) $(FUNC_SDC)
STAMP_synth = M=$(M)

$(SYNTH_DIR)/canceller.v: $(SYNTH_DIR)/synth.inputs
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1

# LAYOUT
INPUTS_floorplan = $(SYNTH_DIR)/canceller.v flow/floorplan.tcl $(SETTINGS) $(FUNC_SDC)
INPUTS_scan_swap = $(FLOW_DIR)/floorplan.odb flow/scan_swap.tcl $(SETTINGS)
INPUTS_pdn = $(FLOW_DIR)/scan_swap.odb flow/pdn.tcl $(SETTINGS)
INPUTS_global_place = $(FLOW_DIR)/pdn.odb flow/place.tcl flow/report.tcl $(SETTINGS) $(FUNC_SDC)
INPUTS_scan_stitch = $(FLOW_DIR)/global_place.odb flow/scan_stitch.tcl $(SETTINGS)
INPUTS_detail_place = $(FLOW_DIR)/scan_stitch.odb flow/detail_place.tcl flow/report.tcl $(SETTINGS) $(FUNC_SDC)

SCRIPT_global_place = flow/place.tcl

$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.inputs
	$(LAYOUT) $(or $(SCRIPT_$*),flow/$*.tcl) > $(FLOW_DIR)/$*.log 2>&1

# CHECKS
# The flow through global placement must leave every endpoint timed, every constraint matched, every macro
# legal and every supply pin connected, in both modes
check-flow: $(FLOW_DIR)/scan_stitch.odb
	CHECK_STAGE=scan_stitch CHECK_MODE=func $(LAYOUT) flow/check.tcl > $(FLOW_DIR)/check_func.log 2>&1 \
	  || { grep FAIL $(FLOW_DIR)/check_func.log; exit 1; }
	CHECK_STAGE=scan_stitch CHECK_MODE=shift $(LAYOUT) flow/check.tcl > $(FLOW_DIR)/check_shift.log 2>&1 \
	  || { grep FAIL $(FLOW_DIR)/check_shift.log; exit 1; }

check-floorplan: $(FLOW_DIR)/scan_stitch.odb
	python3 scripts/check_floorplan.py $(FLOW_DIR)/floorplan.def $(FLOW_DIR)/scan_stitch.def

# The floorplan check must fail on a layout with a turned memory, a port on the wrong edge and a broken chain
check-floorplan-bad: $(FLOW_DIR)/scan_stitch.odb
	mkdir -p $(FLOW_DIR)/bad
	python3 tests/cases/check_floorplan/make_bad.py $(FLOW_DIR)/floorplan.def $(FLOW_DIR)/scan_stitch.def $(FLOW_DIR)/bad
	! python3 scripts/check_floorplan.py $(FLOW_DIR)/bad/floorplan.def $(FLOW_DIR)/bad/scan_stitch.def \
	  > $(FLOW_DIR)/bad/check.log 2>&1
	grep -q "u_delay_ram" $(FLOW_DIR)/bad/check.log
	grep -q "dl_data\[0\]" $(FLOW_DIR)/bad/check.log
	grep -q "chain 3" $(FLOW_DIR)/bad/check.log

ci-flow: check-flow check-floorplan check-floorplan-bad

# The early sign-off run holds the placed layout's constraints and taps to the specification's limits
early: $(FLOW_DIR)/detail_place.odb
	test -f signoff/canceller.toml
	signoff run signoff/canceller.toml --early $(FLOW_DIR)/detail_place.def --out build/signoff-early
