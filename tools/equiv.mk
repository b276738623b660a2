# EQUIVALENCE WITH THE RTL
EQUIV_DIR := build/equiv/$(LEVEL)
EQUIV_INPUTS := $(EQUIV_DIR)/inputs
EQUIV_STAGE ?= detail_place
EQUIV_NETLIST := $(EQUIV_INPUTS)/$(EQUIV_STAGE)_functional.v
EQUIV_LIBERTY = $(shell echo 'source $(SETTINGS); puts [concat $$slow_libs $$memory_libs]' | tclsh)
EQUIV_LIBERTY_LIST = $(shell echo 'source $(SETTINGS); puts [join [concat $$slow_libs $$memory_libs] {, }]' | tclsh)

.PHONY: equiv equiv-bad

# NETLIST
INPUTS_equiv_netlist = $(FLOW_DIR)/$(EQUIV_STAGE).odb tools/equiv_netlist.tcl $(SETTINGS)
STAMP_equiv_netlist = stage=$(EQUIV_STAGE)

$(EQUIV_NETLIST): $(EQUIV_DIR)/equiv_netlist.inputs
	EQUIV_STAGE=$(EQUIV_STAGE) EQUIV_INPUTS=$(EQUIV_INPUTS) $(LAYOUT) tools/equiv_netlist.tcl \
	  > $(EQUIV_DIR)/netlist.log 2>&1 || { tail -n 15 $(EQUIV_DIR)/netlist.log; exit 1; }

# REFERENCE
# The reference is the RTL as read, at the same M and without the scan outputs
INPUTS_equiv_reference = $(RTL) $(SETTINGS) tools/equiv.mk
STAMP_equiv_reference = M=$(M)

$(EQUIV_INPUTS)/reference.v: $(EQUIV_DIR)/equiv_reference.inputs
	@test -n "$(EQUIV_LIBERTY)" || { echo "no Liberty files from $(SETTINGS), is FLOW_HOME set?"; exit 1; }
	mkdir -p $(@D)
	gatesyn ref --top canceller -G M=$(M) $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/findings.txt -o $@ $(RTL) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -n 15 $(EQUIV_DIR)/reference.log; exit 1; }

# PROOF
# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real folder of
# EQUIV_DIR with the inputs one folder below. Only exit 0 passes: an undecided proof at the budget fails.
INPUTS_equiv_proof = $(EQUIV_INPUTS)/reference.v $(EQUIV_NETLIST) $(SYNTH_DIR)/canceller.v tools/equiv.yaml
STAMP_equiv_proof = stage=$(EQUIV_STAGE)

# Job file $(1).yaml in EQUIV_DIR for the netlist $(2), a path below EQUIV_DIR
define equiv_job
	sed -e 's|@NETLIST@|$(2)|' -e 's|@NAME@|$(1)|' -e "s|@HINTS@|$$(realpath $(SYNTH_DIR)/stages)|" \
	  -e 's|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|' tools/equiv.yaml > $(EQUIV_DIR)/$(1).yaml
endef

$(EQUIV_DIR)/$(EQUIV_STAGE).proved: $(EQUIV_DIR)/equiv_proof.inputs
	test -d $(SYNTH_DIR)/stages
	$(call equiv_job,$(EQUIV_STAGE),$(EQUIV_NETLIST:$(EQUIV_DIR)/%=%))
	(cd "$$(realpath $(EQUIV_DIR))" && exec eqcheck --config $(EQUIV_STAGE).yaml) > $(EQUIV_DIR)/$(EQUIV_STAGE).log 2>&1 \
	  || { tail -n 15 $(EQUIV_DIR)/$(EQUIV_STAGE).log; exit 1; }
	grep -m 1 -o 'Verdict: EQUIVALENT (exit 0).*' $(EQUIV_DIR)/$(EQUIV_STAGE).log > $@

equiv: $(EQUIV_DIR)/$(EQUIV_STAGE).proved
	@echo "$(EQUIV_STAGE) against the RTL: $$(cat $<)"

# The proof must find the difference in a copy of the netlist whose first scan flop has its scan enable tied high.
# The clock gates' test enables come first in the netlist, and one held open changes no output, so the copy takes
# the first scan flop's. Spare flops drive nothing and are passed over.
EQUIV_BAD := bad/$(notdir $(EQUIV_NETLIST))

$(EQUIV_DIR)/bad/$(EQUIV_STAGE).found: $(EQUIV_DIR)/$(EQUIV_STAGE).proved
	mkdir -p $(@D)
	perl -0pe "s/(SDFH\w*\s(?!spare_)[^;]*?\.SE\()[^)]*\)/\$${1}1'b1)/" $(EQUIV_NETLIST) > $(EQUIV_DIR)/$(EQUIV_BAD)
	! cmp -s $(EQUIV_NETLIST) $(EQUIV_DIR)/$(EQUIV_BAD)
	$(call equiv_job,bad/bad,$(EQUIV_BAD))
	status=0; (cd "$$(realpath $(EQUIV_DIR))" && exec eqcheck --config bad/bad.yaml) > $(EQUIV_DIR)/bad/bad.log 2>&1 \
	  || status=$$?; \
	  test $$status -eq 1 || { tail -n 15 $(EQUIV_DIR)/bad/bad.log; echo "expected a difference, got exit $$status"; exit 1; }
	grep -m 1 -o 'Found difference.*' $(EQUIV_DIR)/bad/bad.log > $@

equiv-bad: $(EQUIV_DIR)/bad/$(EQUIV_STAGE).found
	@echo "$(EQUIV_BAD) with a scan enable tied high: $$(cat $<)"
