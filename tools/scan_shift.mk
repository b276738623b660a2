# SCAN SHIFT THROUGH EVERY CHAIN
SCAN_DIR ?= build/scan/$(LEVEL)
SCAN_SEED ?= 1
SCAN_NETLIST ?= $(FLOW_DIR)/final.v
SCAN_MACROS = $(sort $(wildcard tb/models/fake*.sv))
SCAN_CELLS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
SCAN_SIM = poppy sim --top scan_shift_tb --seed $(SCAN_SEED) --threads 4 -nospecify --timescale 1ns/1ps

# Left empty, the chain lengths and inversions are traced from the netlist. A plusarg file given here holds
# the netlist to the chains of another one.
SCAN_CHAINS ?=
SCAN_PLUSARGS = $(or $(SCAN_CHAINS),$(SCAN_DIR)/chains.f)

.PHONY: scan-shift scan-shift-bad

# Trace of the chains in netlist $(1) into folder $(2), with the spares of the list SPARES_USED as ordinary flops
define scan_trace
	python3 scripts/scan_chains.py $(1) $(if $(SPARES_USED),--used-spares $(SPARES_USED)) --plusargs $(2)/chains.f \
	  > $(2)/chains.log 2>&1 \
	  && cat $(2)/chains.log || { cat $(2)/chains.log; exit 1; }
endef

# File list in folder $(2) for netlist $(1). The kit has Verilog models for RVT only, and the LVT and SLVT
# cells of the same name have the same function, so every cell is renamed to its RVT flavour.
define scan_files
	@test -n "$(SCAN_CELLS)" || { echo "no cell models under $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(1) > $(2)/netlist_rvt.v
	{ echo $(2)/netlist_rvt.v; \
	  printf -- '-v %s\n' $(SCAN_CELLS) $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v; \
	  printf '%s\n' $(SCAN_MACROS) tb/scan_shift_tb.sv; } > $(2)/netlist.f
endef

scan-shift:
	test -f $(SCAN_NETLIST)
	mkdir -p $(SCAN_DIR)
	$(if $(SCAN_CHAINS),test -f $(SCAN_CHAINS),$(call scan_trace,$(SCAN_NETLIST),$(SCAN_DIR)))
	$(call scan_files,$(SCAN_NETLIST),$(SCAN_DIR))
	$(SCAN_SIM) -f $(SCAN_DIR)/netlist.f -f $(SCAN_PLUSARGS) > $(SCAN_DIR)/shift.log 2>&1 \
	  || { tail -n 25 $(SCAN_DIR)/shift.log; exit 1; }
	@tail -n 15 $(SCAN_DIR)/shift.log
	@test "$$(tail -n 1 $(SCAN_DIR)/shift.log)" = "SCAN PASS"

# The trace must fail on a chain cut at the first scan input in the netlist, and the shift on the first flop
# with its scan enable tied low. Both skip the spare flops, which come first in the netlist and whose pins are
# tied low already.
SCAN_BAD = $(SCAN_DIR)/bad

# Netlist $(2) with pin $(1) of the first scan flop that is no spare tied low
define scan_pin_low
	awk '/^ [A-Za-z]/ { flop = ($$1 ~ /^SDFH/ && $$2 !~ /^spare_/) } \
	  !done && flop && sub(/\.$(1)\([^)]*\)/, ".$(1)(1\047b0)") { done = 1 } 1' $(2)
endef

scan-shift-bad:
	test -f $(SCAN_NETLIST)
	mkdir -p $(SCAN_BAD)
	$(call scan_pin_low,SI,$(SCAN_NETLIST)) > $(SCAN_BAD)/cut.v
	! python3 scripts/scan_chains.py $(SCAN_BAD)/cut.v $(if $(SPARES_USED),--used-spares $(SPARES_USED)) \
	  > $(SCAN_BAD)/cut.log 2>&1
	grep "is cut" $(SCAN_BAD)/cut.log
	$(call scan_pin_low,SE,$(SCAN_NETLIST)) > $(SCAN_BAD)/scan_enable.v
	$(call scan_trace,$(SCAN_BAD)/scan_enable.v,$(SCAN_BAD))
	$(call scan_files,$(SCAN_BAD)/scan_enable.v,$(SCAN_BAD))
	! $(SCAN_SIM) -f $(SCAN_BAD)/netlist.f -f $(SCAN_BAD)/chains.f > $(SCAN_BAD)/shift.log 2>&1
	grep -m 3 ERROR $(SCAN_BAD)/shift.log
	test "$$(tail -n 1 $(SCAN_BAD)/shift.log)" = "SCAN FAIL"
