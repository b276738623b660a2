# FOUR-STATE SIMULATION AFTER RESET
XPROP_DIR := build/checks/xprop/$(LEVEL)
XPROP_SEED ?= 1
XPROP_RTL ?= $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/models/*.sv))
XPROP_NETLIST ?= build/synth/canceller.v
XPROP_MACROS = $(sort $(wildcard tb/models/fake*.sv))
XPROP_CELLS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
XPROP_SIM = poppy sim --top xprop_tb --seed $(XPROP_SEED) --threads 4

# Passes on exit 0 with XPROP PASS as the last line
define xprop_judge
	@tail -n 2 $(1)
	@test "$$(tail -n 1 $(1))" = "XPROP PASS" || { grep -m 20 -E 'ERROR|FATAL|error' $(1); exit 1; }
endef

.PHONY: xprop-rtl xprop-netlist

xprop-rtl:
	mkdir -p $(XPROP_DIR)
	printf '%s\n' $(XPROP_RTL) tb/xprop_tb.sv > $(XPROP_DIR)/rtl.f
	$(XPROP_SIM) -f $(XPROP_DIR)/rtl.f > $(XPROP_DIR)/rtl.log 2>&1 || { tail -n 25 $(XPROP_DIR)/rtl.log; exit 1; }
	$(call xprop_judge,$(XPROP_DIR)/rtl.log)

# The kit has Verilog models for RVT only, and the LVT and SLVT cells of the same name have the same
# function, so the netlist is simulated with every cell renamed to its RVT flavour
xprop-netlist:
	@test -n "$(XPROP_CELLS)" || { echo "no cell models under $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	test -f $(XPROP_NETLIST)
	mkdir -p $(XPROP_DIR)
	sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(XPROP_NETLIST) > $(XPROP_DIR)/netlist_rvt.v
	{ echo $(XPROP_DIR)/netlist_rvt.v; \
	  printf -- '-v %s\n' $(XPROP_CELLS) $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v; \
	  printf '%s\n' $(XPROP_MACROS) tb/xprop_tb.sv; } > $(XPROP_DIR)/netlist.f
	$(XPROP_SIM) -nospecify -f $(XPROP_DIR)/netlist.f > $(XPROP_DIR)/netlist.log 2>&1 \
	  || { tail -n 25 $(XPROP_DIR)/netlist.log; exit 1; }
	$(call xprop_judge,$(XPROP_DIR)/netlist.log)
