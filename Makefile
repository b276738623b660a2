M ?= 2
SYNTH_DIR := build/synth
export M

# LEVELS
# One netlist is built on two outlines: canceller, release 3.0's macro, and canceller_wide, its derivative with
# the long edges north and south. LEVEL picks one; its settings are flow/levels/LEVEL.tcl, whose build folder the
# layout uses, and its sign-off configuration signoff/LEVEL.toml.
LEVELS := canceller canceller_wide
LEVEL ?= canceller
export LEVEL
LEVEL_SETTINGS := flow/levels/$(LEVEL).tcl
FLOW_DIR := $(shell sed -n 's/^set level_build_dir //p' $(LEVEL_SETTINGS) 2>/dev/null)
$(if $(FLOW_DIR),,$(error no build folder in $(LEVEL_SETTINGS) for level $(LEVEL)))
SIGNOFF_DIR := build/signoff-$(LEVEL)
SIGNOFF_CONFIG := signoff/$(LEVEL).toml

# The list of spares that a metal-only fix has taken into use, which the checks then treat as ordinary cells.
# Left empty, every spare must still be unused.
SPARES_USED ?=
USED_SPARES_OPTION = $(if $(SPARES_USED),--used-spares $(SPARES_USED))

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

.PHONY: synth floorplan place cts route leakage finish gds views picture placement-review signoff vt-leakage power-table power-table-bad ci-flow \
  clock-tree clock-tree-bad \
  hold-muxes hold-muxes-bad \
  check-flow check-floorplan \
  check-floorplan-bad check-spares check-spares-bad early handoff-figures handoff-figures-bad path-groups FORCE

synth: $(SYNTH_DIR)/canceller.v
floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/detail_place.odb
cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb
leakage: $(FLOW_DIR)/leakage.odb
finish: $(FLOW_DIR)/final.odb

# CONTENT STAMPS
# A stage reruns only when the content of its inputs changes. Each stamp holds their checksums and is rewritten
# only when these differ, so its date follows the content and not the dates of the files.
%.inputs: $$(INPUTS_$$(notdir $$*)) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { echo "$(STAMP_$(notdir $*))"; sha256sum $(INPUTS_$(notdir $*)); } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# SYNTHESIS
INPUTS_synth = $(RTL) tools/synth.tcl $(SETTINGS) $(FUNC_SDC)
# Synthesis reads only the shared settings, so both levels take the same netlist
STAMP_synth = M=$(M)

$(SYNTH_DIR)/canceller.v: $(SYNTH_DIR)/synth.inputs
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1

# LAYOUT
INPUTS_floorplan = $(SYNTH_DIR)/canceller.v flow/floorplan.tcl $(SETTINGS) $(LEVEL_SETTINGS) $(FUNC_SDC)
INPUTS_scan_swap = $(FLOW_DIR)/floorplan.odb flow/scan_swap.tcl $(SETTINGS) $(LEVEL_SETTINGS)
INPUTS_pdn = $(FLOW_DIR)/scan_swap.odb flow/pdn.tcl $(SETTINGS) $(LEVEL_SETTINGS)
INPUTS_global_place = $(FLOW_DIR)/pdn.odb flow/place.tcl flow/report.tcl $(SETTINGS) $(LEVEL_SETTINGS) $(FUNC_SDC)
INPUTS_scan_stitch = $(FLOW_DIR)/global_place.odb flow/scan_stitch.tcl $(SETTINGS) $(LEVEL_SETTINGS)
INPUTS_spares = $(FLOW_DIR)/scan_stitch.odb $(FLOW_DIR)/spare_places.tcl flow/spares.tcl $(SETTINGS) $(LEVEL_SETTINGS)
INPUTS_spare_places = $(FLOW_DIR)/floorplan.odb scripts/spare_places.py scripts/check_spares.py $(SETTINGS) $(LEVEL_SETTINGS)
INPUTS_detail_place = $(FLOW_DIR)/spares.odb flow/detail_place.tcl flow/report.tcl $(SETTINGS) $(LEVEL_SETTINGS) $(FUNC_SDC)

INPUTS_cts = $(FLOW_DIR)/detail_place.odb $(FLOW_DIR)/spare_places.tcl flow/cts.tcl flow/spare_packing.tcl $(SCENES) \
  $(SETTINGS) $(LEVEL_SETTINGS) $(FUNC_SDC) $(SHIFT_SDC)
INPUTS_route = $(FLOW_DIR)/cts.odb flow/route.tcl $(SCENES) $(SETTINGS) $(LEVEL_SETTINGS) $(FUNC_SDC) $(SHIFT_SDC)
INPUTS_leakage = $(FLOW_DIR)/route.odb flow/leakage.tcl $(SCENES) $(SETTINGS) $(LEVEL_SETTINGS) $(FUNC_SDC) $(SHIFT_SDC)
INPUTS_final = $(FLOW_DIR)/leakage.odb flow/finish.tcl $(SCENES) $(SETTINGS) $(LEVEL_SETTINGS) $(FUNC_SDC) $(SHIFT_SDC)
SCENES = flow/scenes.tcl flow/scene_report.tcl flow/report.tcl
STAMP_cts = CTS_ARGS=$(CTS_ARGS)

SCRIPT_global_place = flow/place.tcl
SCRIPT_final = flow/finish.tcl
export CTS_ARGS

# Make uses a pattern rule only once in a chain of files that are not there yet, so each stage is named as a
# target and a clean build folder builds through
$(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/scan_swap.odb $(FLOW_DIR)/pdn.odb $(FLOW_DIR)/global_place.odb \
  $(FLOW_DIR)/scan_stitch.odb $(FLOW_DIR)/spares.odb $(FLOW_DIR)/detail_place.odb $(FLOW_DIR)/cts.odb \
  $(FLOW_DIR)/route.odb $(FLOW_DIR)/leakage.odb $(FLOW_DIR)/final.odb:

# The spare clusters' places follow the floorplan's memories and rows
$(FLOW_DIR)/spare_places.tcl: $(FLOW_DIR)/spare_places.inputs
	python3 scripts/spare_places.py $(FLOW_DIR)/floorplan.def --out $@ > $(FLOW_DIR)/spare_places.log 2>&1 \
	  || { cat $(FLOW_DIR)/spare_places.log; exit 1; }
	cat $(FLOW_DIR)/spare_places.log

$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.inputs
	$(LAYOUT) $(or $(SCRIPT_$*),flow/$*.tcl) > $(FLOW_DIR)/$*.log 2>&1

# HAND-OFF
# The GDS merges the kit's cell layouts into the final DEF, and each timing view is written in a session of its own
VIEW_DIR := $(FLOW_DIR)/views
PYTHON_EXE ?= python3
DRAW = QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit

gds: $(FLOW_DIR)/final.gds
views: $(VIEW_DIR)/$(LEVEL)_ss.lib $(VIEW_DIR)/$(LEVEL)_ff.lib $(VIEW_DIR)/$(LEVEL)_shift.sdc
# The pictures carry the level's name after the first: doc/layout.png for canceller, doc/layout_wide.png for the
# derivative
PICTURE_SUFFIX := $(patsubst canceller%,%,$(LEVEL))
PICTURES := doc/layout$(PICTURE_SUFFIX).png doc/layout$(PICTURE_SUFFIX)_routed.png
picture: $(PICTURES)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(FLOW_DIR)/final.def $@ > $(FLOW_DIR)/gds.log 2>&1

$(VIEW_DIR)/$(LEVEL)_ss.lib: $(FLOW_DIR)/final.odb flow/views.tcl $(SETTINGS) $(FUNC_SDC)
	mkdir -p $(VIEW_DIR)
	VIEW_CORNER=slow $(LAYOUT) flow/views.tcl > $(VIEW_DIR)/views_ss.log 2>&1

$(VIEW_DIR)/$(LEVEL)_ff.lib: $(FLOW_DIR)/final.odb flow/views.tcl $(SETTINGS) $(FUNC_SDC)
	mkdir -p $(VIEW_DIR)
	VIEW_CORNER=fast $(LAYOUT) flow/views.tcl > $(VIEW_DIR)/views_ff.log 2>&1

$(VIEW_DIR)/$(LEVEL)_shift.sdc: $(FLOW_DIR)/final.odb flow/views.tcl $(SETTINGS) $(SHIFT_SDC)
	mkdir -p $(VIEW_DIR)
	VIEW_MODE=shift $(LAYOUT) flow/views.tcl > $(VIEW_DIR)/views_shift.log 2>&1

# The integration notes' figures of outline, pins, supply pins, port timing and chains, read from the views
handoff-figures: $(FLOW_DIR)/final.odb $(VIEW_DIR)/$(LEVEL)_ss.lib $(VIEW_DIR)/$(LEVEL)_ff.lib
	mkdir -p $(FLOW_DIR)/handoff
	$(PYTHON_EXE) scripts/handoff_figures.py --def $(FLOW_DIR)/final.def --netlist $(FLOW_DIR)/final.v \
	  --lib-ss $(VIEW_DIR)/$(LEVEL)_ss.lib --lib-ff $(VIEW_DIR)/$(LEVEL)_ff.lib --settings $(SETTINGS) \
	  --out $(FLOW_DIR)/handoff/figures.rst $(USED_SPARES_OPTION)

# The figures must fail on a slow view without the setup arcs of dl_data
handoff-figures-bad: $(FLOW_DIR)/final.odb $(VIEW_DIR)/$(LEVEL)_ss.lib $(VIEW_DIR)/$(LEVEL)_ff.lib
	mkdir -p $(FLOW_DIR)/handoff/bad
	$(PYTHON_EXE) tests/cases/handoff_figures/make_bad.py $(VIEW_DIR)/$(LEVEL)_ss.lib $(FLOW_DIR)/handoff/bad/$(LEVEL)_ss.lib
	! $(PYTHON_EXE) scripts/handoff_figures.py --def $(FLOW_DIR)/final.def --netlist $(FLOW_DIR)/final.v \
	  --lib-ss $(FLOW_DIR)/handoff/bad/$(LEVEL)_ss.lib --lib-ff $(VIEW_DIR)/$(LEVEL)_ff.lib --settings $(SETTINGS) \
	  --out $(FLOW_DIR)/handoff/bad/figures.rst $(USED_SPARES_OPTION) > $(FLOW_DIR)/handoff/bad/figures.log 2>&1
	grep -q "dl_data\[0\] has no setup_rising" $(FLOW_DIR)/handoff/bad/figures.log

# Worst paths of each structure group and the cells left off RVT, from the final layout and sign-off's parasitics.
# The viewer's release can't read the final database, so the sessions read the DEF written beside it.
PATHS_DIR := $(FLOW_DIR)/paths
PARASITICS_DIR = $(SIGNOFF_DIR)/parasitics
PATHS_SESSIONS := SS_func FF_func SS_shift FF_shift
PATHS_TABLES := $(PATHS_SESSIONS:%=$(PATHS_DIR)/%.tsv)
SESSION_CORNER = $(firstword $(subst _, ,$*))
SESSION_MODE = $(lastword $(subst _, ,$*))

path-groups: $(PATHS_TABLES) $(PATHS_DIR)/lvt_cells.tsv
	cat $(PATHS_TABLES) $(PATHS_DIR)/lvt_summary.tsv

# One corner and one mode per session, since the figures of corners loaded together mix
$(PATHS_TABLES): $(PATHS_DIR)/%.tsv: $(FLOW_DIR)/final.odb $(PARASITICS_DIR)/$$(SESSION_CORNER).spef \
  scripts/path_groups.tcl $(SETTINGS) $(FUNC_SDC) $(SHIFT_SDC)
	mkdir -p $(PATHS_DIR)
	PATHS_CORNER=$(SESSION_CORNER) PATHS_MODE=$(SESSION_MODE) PATHS_DB=$(FLOW_DIR)/final.def \
	  PATHS_SPEF=$(PARASITICS_DIR)/$(SESSION_CORNER).spef PATHS_OUT=$@ \
	  openroad -exit -no_init -no_splash -threads 4 scripts/path_groups.tcl > $(PATHS_DIR)/$*.log 2>&1 \
	  || { tail -n 20 $(PATHS_DIR)/$*.log; exit 1; }

$(PATHS_DIR)/lvt_cells.tsv: $(FLOW_DIR)/final.odb scripts/lvt_cells.tcl $(SETTINGS)
	mkdir -p $(PATHS_DIR)
	PATHS_DB=$(FLOW_DIR)/final.def PATHS_OUT=$@ PATHS_SUMMARY=$(PATHS_DIR)/lvt_summary.tsv \
	  openroad -exit -no_init -no_splash -threads 4 scripts/lvt_cells.tcl > $(PATHS_DIR)/lvt_cells.log 2>&1 \
	  || { tail -n 20 $(PATHS_DIR)/lvt_cells.log; exit 1; }

# PLACEMENT REVIEW
# Before the tree: the placement density, global routing's congestion map and overflow, and the worst path of each
# group at SS with wires estimated from the placement and ideal clocks
REVIEW_DIR := $(FLOW_DIR)/review

placement-review: $(FLOW_DIR)/detail_place.odb scripts/placement_review.tcl scripts/path_groups.tcl
	mkdir -p $(REVIEW_DIR)
	$(DRAW) scripts/placement_review.tcl > $(REVIEW_DIR)/review.log 2>&1 || { tail -n 20 $(REVIEW_DIR)/review.log; exit 1; }
	grep -E "^\[INFO GRT-0096\]|Total|overflow" $(REVIEW_DIR)/review.log | tail -n 12
	PATHS_CORNER=SS PATHS_MODE=func PATHS_DB=$(FLOW_DIR)/detail_place.def PATHS_SPEF=placement \
	  PATHS_OUT=$(REVIEW_DIR)/paths_SS_func.tsv openroad -exit -no_init -no_splash -threads 4 scripts/path_groups.tcl \
	  > $(REVIEW_DIR)/paths.log 2>&1 || { tail -n 20 $(REVIEW_DIR)/paths.log; exit 1; }
	cat $(REVIEW_DIR)/paths_SS_func.tsv

# The floorplan picture for the README and the routed one for the notes
$(FLOW_DIR)/layout.png $(FLOW_DIR)/layout_routed.png &: $(FLOW_DIR)/final.odb flow/picture.tcl $(SETTINGS) \
  $(LEVEL_SETTINGS)
	$(DRAW) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

doc/layout$(PICTURE_SUFFIX).png: $(FLOW_DIR)/layout.png
	cp $< $@

doc/layout$(PICTURE_SUFFIX)_routed.png: $(FLOW_DIR)/layout_routed.png
	cp $< $@

# SIGN-OFF
# A whole run rebuilds the layout and the views, then runs the sign-off command and the project's own checks
# The release bars leave nothing open. After a change that moves the figures, a run with SIGNOFF_FLAGS=--record
# writes them to runs/signoff.csv, which is committed before the release run.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?= --release

# Both levels are built and signed off, one sign-off run at a time, each with the project's own checks on its
# layout; the proofs on the RTL run once. The layouts build side by side, since they share only the netlist.
signoff:
	$(MAKE) --no-print-directory -j 2 -O $(LEVELS:%=layout-%)
	$(foreach level,$(LEVELS),$(MAKE) --no-print-directory signoff-level LEVEL=$(level)$(newline))
	$(MAKE) --no-print-directory rtl-proof first-burst-release-2-1

define newline


endef

.PHONY: $(LEVELS:%=layout-%) signoff-level released-layout released-layout-bad
$(LEVELS:%=layout-%): layout-%: $(SYNTH_DIR)/canceller.v
	$(MAKE) --no-print-directory LEVEL=$* gds views

# The IR drop check's feed points follow the final die, so they are written from its DEF first
signoff-level: $(FLOW_DIR)/final.gds views
	$(PYTHON_EXE) scripts/power_sources.py $(FLOW_DIR)/final.def $(SIGNOFF_CONFIG)
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory check-flow check-floorplan check-floorplan-bad check-spares check-spares-bad \
	  scan-shift vt-leakage
	$(MAKE) --no-print-directory xprop-netlist XPROP_NETLIST=$(FLOW_DIR)/final.v
	$(MAKE) --no-print-directory path-groups handoff-figures power-table power-table-bad
	$(if $(filter canceller,$(LEVEL)),$(MAKE) --no-print-directory released-layout released-layout-bad)

# RELEASED LAYOUT
# canceller's final DEF must stay release 3.0's byte for byte, since the first modem's chip is built on it
RELEASED_DEF_MD5 := 03af2fcc922b6e37a1198556e5a140f5

released-layout: $(FLOW_DIR)/final.odb
	@test "$(LEVEL)" = canceller || { echo "released-layout holds canceller's layout only"; exit 1; }
	test "$$(md5sum < $(FLOW_DIR)/final.def | cut -d' ' -f1)" = $(RELEASED_DEF_MD5)
	@echo "$(FLOW_DIR)/final.def is release 3.0's, MD5 $(RELEASED_DEF_MD5)"

# The comparison must fail on a copy with one placement moved by one database unit
released-layout-bad: $(FLOW_DIR)/final.odb
	mkdir -p $(FLOW_DIR)/bad_release
	perl -pe 'if (!$$done && s/\+ (PLACED|FIXED) \( (\d+) /"+ $$1 ( " . ($$2 + 1) . " "/e) { $$done = 1 }' \
	  $(FLOW_DIR)/final.def > $(FLOW_DIR)/bad_release/final.def
	! cmp -s $(FLOW_DIR)/final.def $(FLOW_DIR)/bad_release/final.def
	! test "$$(md5sum < $(FLOW_DIR)/bad_release/final.def | cut -d' ' -f1)" = $(RELEASED_DEF_MD5)

# Power by unit, memory and kind, and each clock gate's flops and open share, from sign-off's power of the
# workload run and the final netlist
POWER_TABLE = $(PYTHON_EXE) scripts/power_table.py --netlist $(FLOW_DIR)/final.v --limits signoff/$(LEVEL).limits.toml \
  --activity $(SIGNOFF_DIR)/activity/activity.tcl \
  --power-mw $$($(PYTHON_EXE) -c "import json; print(json.load(open('$(SIGNOFF_DIR)/report.json'))['figures']['power_mw'])") \
  $(USED_SPARES_OPTION)

power-table: $(FLOW_DIR)/final.odb
	mkdir -p $(FLOW_DIR)/power
	$(POWER_TABLE) --instances $(SIGNOFF_DIR)/power/instances.tsv --out $(FLOW_DIR)/power/tables.rst

# The table must fail on a copy of the instance power with one row cut short
power-table-bad: $(FLOW_DIR)/final.odb
	mkdir -p $(FLOW_DIR)/power/bad
	$(PYTHON_EXE) tests/cases/power_table/make_bad.py $(SIGNOFF_DIR)/power/instances.tsv $(FLOW_DIR)/power/bad/instances.tsv
	! $(POWER_TABLE) --instances $(FLOW_DIR)/power/bad/instances.tsv --out $(FLOW_DIR)/power/bad/tables.rst \
	  > $(FLOW_DIR)/power/bad/table.log 2>&1
	grep -q "has 5 columns, not 6" $(FLOW_DIR)/power/bad/table.log

# Hold multiplexers in front of the gated banks, by bank and gate, kept and removable, from the synthesized netlist.
# With HOLD_BEFORE set to an earlier release's netlist, that one is measured and the current one compared with it.
HOLD_DIR := build/hold-muxes
HOLD_MUXES = $(PYTHON_EXE) scripts/hold_muxes.py --keep scripts/hold_muxes_kept.txt

hold-muxes: $(SYNTH_DIR)/canceller.v
	mkdir -p $(HOLD_DIR)
	$(HOLD_MUXES) $(or $(HOLD_BEFORE),$<) $(if $(HOLD_BEFORE),--compare $<) --rst $(HOLD_DIR)/tables.rst \
	  --tsv $(HOLD_DIR)/flops.tsv

# The count must fail on a netlist with a cell that no library holds
hold-muxes-bad: $(SYNTH_DIR)/canceller.v
	mkdir -p $(HOLD_DIR)/bad
	$(PYTHON_EXE) tests/cases/hold_muxes/make_bad.py $< $(HOLD_DIR)/bad/canceller.v
	! $(HOLD_MUXES) $(HOLD_DIR)/bad/canceller.v --rst $(HOLD_DIR)/bad/tables.rst > $(HOLD_DIR)/bad/hold.log 2>&1
	grep -q "unknown cell master 'AO32x9_ASAP7_75t_R'" $(HOLD_DIR)/bad/hold.log

# Vt shares and TT leakage of the routed layout before leakage recovery and of the final one, against the
# specification's SLVT cap and RVT floor
vt-leakage: $(FLOW_DIR)/final.odb
	VT_INPUT=$(FLOW_DIR)/route.def openroad -exit -no_init -no_splash -threads 4 scripts/vt_leakage.tcl \
	  > $(FLOW_DIR)/vt_before.log 2>&1 || { cat $(FLOW_DIR)/vt_before.log; exit 1; }
	VT_INPUT=$(FLOW_DIR)/final.def openroad -exit -no_init -no_splash -threads 4 scripts/vt_leakage.tcl \
	  > $(FLOW_DIR)/vt_final.log 2>&1 || { cat $(FLOW_DIR)/vt_final.log; exit 1; }
	grep -E "^(VT|LEAKAGE) " $(FLOW_DIR)/vt_before.log | sed 's/^/before recovery: /'
	grep -E "^(VT|LEAKAGE) " $(FLOW_DIR)/vt_final.log | sed 's/^/final: /'

# CLOCK TREE BY GATE
# Buffers, levels, registers and their spread under each clock gate of the built tree, and the drivers of its
# leaves. TREE_COMPARE names a second tree's DEF, whose gates are set beside these (run record r25-tree).
clock-tree: $(FLOW_DIR)/cts.odb
	python3 scripts/clock_tree_table.py $(FLOW_DIR)/cts.def $(if $(TREE_COMPARE),--compare $(TREE_COMPARE)) \
	  --tsv $(FLOW_DIR)/clock_tree.tsv

# The table must fail on a copy whose first leaf net reaches a register's data pin in place of its clock
clock-tree-bad: $(FLOW_DIR)/cts.odb
	mkdir -p $(FLOW_DIR)/bad_tree
	perl -pe 'if (!$$done && /^\s*- clknet_leaf/) { $$done = s/( \S+ )CLK \)/$$1D )/ }' $(FLOW_DIR)/cts.def \
	  > $(FLOW_DIR)/bad_tree/cts.def
	! cmp -s $(FLOW_DIR)/cts.def $(FLOW_DIR)/bad_tree/cts.def
	! python3 scripts/clock_tree_table.py $(FLOW_DIR)/bad_tree/cts.def > $(FLOW_DIR)/bad_tree/table.log 2>&1
	grep -E "pin D, which is no clock pin" $(FLOW_DIR)/bad_tree/table.log

# CHECKS
# The flow through global placement must leave every endpoint timed, every constraint matched, every macro
# legal and every supply pin connected, in both modes
check-flow: $(FLOW_DIR)/scan_stitch.odb
	CHECK_STAGE=scan_stitch CHECK_MODE=func $(LAYOUT) flow/check.tcl > $(FLOW_DIR)/check_func.log 2>&1 \
	  || { grep FAIL $(FLOW_DIR)/check_func.log; exit 1; }
	CHECK_STAGE=scan_stitch CHECK_MODE=shift $(LAYOUT) flow/check.tcl > $(FLOW_DIR)/check_shift.log 2>&1 \
	  || { grep FAIL $(FLOW_DIR)/check_shift.log; exit 1; }

check-floorplan: $(FLOW_DIR)/scan_stitch.odb
	python3 scripts/check_floorplan.py $(FLOW_DIR)/floorplan.def $(FLOW_DIR)/scan_stitch.def $(USED_SPARES_OPTION)

# The floorplan check must fail on a layout with a turned memory, a core off the frozen outline, a port on the
# wrong edge and a broken chain, and on canceller_wide also a port on the east edge and a memory off its M4 track
check-floorplan-bad: $(FLOW_DIR)/scan_stitch.odb
	mkdir -p $(FLOW_DIR)/bad
	python3 tests/cases/check_floorplan/make_bad.py $(FLOW_DIR)/floorplan.def $(FLOW_DIR)/scan_stitch.def $(FLOW_DIR)/bad \
	  --level $(LEVEL)
	! python3 scripts/check_floorplan.py $(FLOW_DIR)/bad/floorplan.def $(FLOW_DIR)/bad/scan_stitch.def \
	  $(USED_SPARES_OPTION) > $(FLOW_DIR)/bad/check.log 2>&1
	grep -q "u_delay_ram" $(FLOW_DIR)/bad/check.log
	grep -q "not the frozen" $(FLOW_DIR)/bad/check.log
	grep -q "dl_data\[0\]" $(FLOW_DIR)/bad/check.log
	grep -q "chain 3" $(FLOW_DIR)/bad/check.log
	$(if $(filter canceller_wide,$(LEVEL)),grep -q "$(EAST_PIN_FAULT)" $(FLOW_DIR)/bad/check.log)
	$(if $(filter canceller_wide,$(LEVEL)),grep -q "u_factor_ram_1.* off the M4 tracks" $(FLOW_DIR)/bad/check.log)

EAST_PIN_FAULT := port tx_valid .* on the east edge, but the east and west edges carry no pins

# Every grid point of the settings holds a cluster of each kind of spare, tied off in its own cluster, fixed on
# the rows and off the clock tree and the chains, and no row site lies beyond the spare reach. The spares in
# the list of used spares are connected as the list gives, with their other inputs tied.
check-spares: $(FLOW_DIR)/final.odb
	python3 scripts/check_spares.py $(FLOW_DIR)/final.def $(USED_SPARES_OPTION)

# The spare check must fail on a layout with a cluster short of a NAND2 and a spare inverter driving a net, both
# in clusters with no used spare, and on the layout with a list that also names a spare flop still tied off
check-spares-bad: $(FLOW_DIR)/final.odb
	mkdir -p $(FLOW_DIR)/bad_spares
	python3 tests/cases/check_spares/make_bad.py $(FLOW_DIR)/final.def $(FLOW_DIR)/bad_spares/final.def \
	  $(FLOW_DIR)/bad_spares/spares_used.txt $(SPARES_USED)
	! python3 scripts/check_spares.py $(FLOW_DIR)/bad_spares/final.def $(USED_SPARES_OPTION) \
	  > $(FLOW_DIR)/bad_spares/check.log 2>&1
	grep -E "cluster spare_[0-9]+_[0-9]+ has 1 nand2, not 2" $(FLOW_DIR)/bad_spares/check.log
	grep -E "output spare_[0-9]+_[0-9]+_inv_0/Y is connected" $(FLOW_DIR)/bad_spares/check.log
	! python3 scripts/check_spares.py $(FLOW_DIR)/final.def --used-spares $(FLOW_DIR)/bad_spares/spares_used.txt \
	  > $(FLOW_DIR)/bad_spares/drift.log 2>&1
	grep -E "used spare spare_[0-9]+_[0-9]+_flop_0 is still fully tied with open outputs" $(FLOW_DIR)/bad_spares/drift.log

ci-flow: check-flow check-floorplan check-floorplan-bad

# The early sign-off run holds the placed layout's constraints and taps to the specification's limits
early: $(FLOW_DIR)/detail_place.odb
	test -f $(SIGNOFF_CONFIG)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/detail_place.def --out build/signoff-early-$(LEVEL)

# CONTINUOUS INTEGRATION
# Two groups, each of steps that share no input and run side by side. The first holds sign-off's function group
# (bench, coverage, mutants) with release 2.1's first burst, the model tests, the RTL's four-state run and both
# levels' layouts to detailed placement with the flow and floorplan checks. The second holds both levels' early
# sign-off runs and the equivalence proofs of both placed netlists with their bad copies. A failed group ends the run.
CI_CHECKS := lock,design,bench,coverage,mutants
CI_FIRST := ci-function model-tests xprop-rtl $(LEVELS:%=ci-place-%)
CI_SECOND := $(LEVELS:%=ci-early-%) $(LEVELS:%=ci-equiv-%)
CI_JOBS ?= 8

# RTL PROOF OF RELEASE 3.0
# Against release 2.1's RTL, which release 2.2 patched by metal, the only register without a partner is the
# delay line's new tx_started, the RTL with it held set equals release 2.1 register by register, and its loads
# are the write side's registers. Release 2.1's RTL comes from the git history.
RTL_RELEASE := 8553038
RTL_RELEASE_NAME := release 2.1
REACH_REGISTER := u_delay_line.tx_started
REACH_WITHIN := u_delay_line\.(tx_started|idle_count\[\d\]|head\[\d\]|write_address\[\d\]|ram_addr\[\d\])

include tools/equiv.mk
include tools/xprop.mk
include tools/scan_shift.mk
include tools/rtl_equiv.mk
include tests/mutants/differential.mk

.PHONY: ci ci-function ci-signoff-base model-tests $(CI_FIRST) $(CI_SECOND)

# Step $(1) runs command $(2) and reports its time
define ci_step
	@start=$$SECONDS; if $(2); then echo "CI step $(1) passed in $$((SECONDS - start)) s"; \
	else echo "CI step $(1) FAILED in $$((SECONDS - start)) s"; exit 1; fi
endef

ci-function:
	$(call ci_step,$@,$(MAKE) --no-print-directory -j 2 -O ci-signoff-base first-burst-release-2-1)

ci-signoff-base:
	signoff run signoff/canceller.toml --only $(CI_CHECKS) --out build/signoff-ci -j 8
	signoff run signoff/canceller_wide.toml --only lock --out build/signoff-ci-wide

model-tests:
	$(call ci_step,$@,python3 -m pytest -q model/test_canceller.py)

# The levels' layouts share the netlist, which is made once before them
$(LEVELS:%=ci-place-%): ci-place-%: $(SYNTH_DIR)/canceller.v
	$(call ci_step,$@,$(MAKE) --no-print-directory LEVEL=$* ci-flow place)

$(LEVELS:%=ci-early-%): ci-early-%:
	$(call ci_step,$@,$(MAKE) --no-print-directory LEVEL=$* early)

$(LEVELS:%=ci-equiv-%): ci-equiv-%:
	$(call ci_step,$@,$(MAKE) --no-print-directory LEVEL=$* equiv equiv-bad)

ci:
	@start=$$SECONDS; status=0; \
	echo "CI group 1: $(CI_FIRST)"; \
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) -O $(CI_FIRST) || status=1; \
	echo "CI group 1 took $$((SECONDS - start)) s"; \
	if [ $$status -eq 0 ]; then \
	  echo "CI group 2: $(CI_SECOND)"; \
	  $(MAKE) --no-print-directory -k -j $(CI_JOBS) -O $(CI_SECOND) || status=1; \
	fi; \
	echo "CI took $$((SECONDS - start)) s"; \
	if [ $$status -eq 0 ]; then echo "CI PASS"; else echo "CI FAIL"; fi; \
	exit $$status

.PHONY: rtl-proof first-burst-release-2-1

rtl-proof: rtl-reach rtl-reach-bad

# FIRST BURST ON RELEASE 2.1'S RTL
# The bench's first_burst run must fail on release 2.1's RTL, where a first sample one or two cycles after a zero
# of the load's grid replaces that zero: the reason for the RTL change of release 3.0
OLD_RTL_DIR := build/release-2-1
OLD_RTL_VERILATOR = verilator --binary --timing -j 4 -Wno-fatal --top-module canceller_tb -o tb
INPUTS_old_bench = tb/canceller_tb.sv $(wildcard tb/models/*.sv) design.json
STAMP_old_bench = RTL_RELEASE=$(RTL_RELEASE)

$(OLD_RTL_DIR)/obj/tb: $(OLD_RTL_DIR)/old_bench.inputs
	@git cat-file -e '$(RTL_RELEASE)^{commit}' 2>/dev/null \
	  || { echo "commit $(RTL_RELEASE) of release 2.1 is not in this clone's history; fetch it or clone in full"; exit 1; }
	rm -rf $(OLD_RTL_DIR)/rtl $(OLD_RTL_DIR)/obj
	git archive $(RTL_RELEASE) rtl | tar -x -C $(OLD_RTL_DIR)
	$(OLD_RTL_VERILATOR) -Mdir $(OLD_RTL_DIR)/obj \
	  $$(python3 -c "import json; print(' '.join('$(OLD_RTL_DIR)/' + f for f in json.load(open('design.json'))['files']))") \
	  tb/models/*.sv tb/canceller_tb.sv > $(OLD_RTL_DIR)/build.log 2>&1 || { tail -n 20 $(OLD_RTL_DIR)/build.log; exit 1; }

# A run ends with BENCH PASS or BENCH FAIL whatever its exit status, so its last line is judged
first-burst-release-2-1: $(OLD_RTL_DIR)/obj/tb
	timeout 300 $< +test=first_burst +cases=tests/cases +period_ns=0.904 > $(OLD_RTL_DIR)/first_burst.log 2>&1 || true
	grep -m 8 -E "^ERROR|misaligned" $(OLD_RTL_DIR)/first_burst.log
	test "$$(grep -v '^- ' $(OLD_RTL_DIR)/first_burst.log | tail -n 1 | cut -d: -f1)" = "BENCH FAIL"
	grep -E "^FIGURE misaligned_reads [1-9][0-9]*$$" $(OLD_RTL_DIR)/first_burst.log
