# DIFFERENTIAL RUNS
# A mutant that no port can show must leave every output of every bench run equal to the unmutated RTL's. A new
# mutant is a new patch in tests/mutants.
DIFF_DIR := build/differential
DIFF_PATCHES := $(sort $(wildcard tests/mutants/*.patch))
DIFF_DESIGNS := design.json
DIFF_PARALLEL ?= 2
DIFF_THREADS ?= 2
DIFFERENTIAL = $(PYTHON_EXE) scripts/differential.py --threads $(DIFF_THREADS)

.PHONY: differential differential-patch differential-bad

differential:
	$(DIFFERENTIAL) --out $(DIFF_DIR) --parallel $(DIFF_PARALLEL) $(DIFF_DESIGNS:%=--design %) $(DIFF_PATCHES)

# One patch on both descriptions, as in make differential-patch PATCH=tests/mutants/solver_busy_swap_wait_inverted.patch.
# PROBE=u_solver.busy also counts the clk edges on which that signal differs inside the two copies.
differential-patch:
	test -n "$(PATCH)"
	$(DIFFERENTIAL) --out $(DIFF_DIR) --parallel $(DIFF_PARALLEL) $(DIFF_DESIGNS:%=--design %) $(PATCH) \
	  $(PROBE:%=--probe %)

# The comparison must fail on a mutant that the ring port shows
DIFF_BAD := tests/mutants/bad/ring_node_ring_out_valid_stuck_0.patch

differential-bad:
	mkdir -p $(DIFF_DIR)/bad
	! $(DIFFERENTIAL) --out $(DIFF_DIR)/bad --design design.json $(DIFF_BAD) > $(DIFF_DIR)/bad/differential.log 2>&1
	grep -E "^DIFFERENCE at [0-9.]+ ns: ring_out_valid reference 1 mutant 0" $(DIFF_DIR)/bad/differential.log
	grep -E "^VERDICT ring_node_ring_out_valid_stuck_0 release-3-0: FAIL" $(DIFF_DIR)/bad/differential.log
