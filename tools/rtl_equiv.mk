# RTL AGAINST AN EARLIER RELEASE
# The proof runs as a chain: each text's reference against its gates, then the gates of the release named by
# RTL_RELEASE against those of the candidate. A reference keeps registers that nothing reads, which the gates drop, and eqcheck
# ends a difference beside such registers as undecided (exit 2), so the two texts meet in their gates.
RTL_EQUIV_DIR := build/rtl-equiv
RTL_EQUIV_INPUTS := $(RTL_EQUIV_DIR)/inputs
RTL_RELEASE ?=
RTL_RELEASE_NAME ?= the release
RTL_EQUIV_CANDIDATE ?= $(RTL)
RELEASE_SOURCES := $(RTL_EQUIV_DIR)/release-$(RTL_RELEASE)/sources.txt

# RELEASE SOURCES
$(RELEASE_SOURCES):
	@test -n "$(RTL_RELEASE)" || { echo "RTL_RELEASE names no commit"; exit 1; }
	@git cat-file -e '$(RTL_RELEASE)^{commit}' 2>/dev/null \
	  || { echo "commit $(RTL_RELEASE) of $(RTL_RELEASE_NAME) is not in this clone's history; fetch it or clone in full"; exit 1; }
	rm -rf $(@D) && mkdir -p $(@D)
	git archive $(RTL_RELEASE) rtl | tar -x -C $(@D)
	ls $(@D)/rtl/*.sv > $@

# REFERENCES AND GATES
# $(1) the name of the text, $(2) its sources
define rtl_reference
	@test -n "$(EQUIV_LIBERTY)" || { echo "no Liberty files from $(SETTINGS), is FLOW_HOME set?"; exit 1; }
	mkdir -p $(RTL_EQUIV_INPUTS)
	gatesyn ref --top canceller -G M=$(M) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
	  --findings $(RTL_EQUIV_DIR)/$(1)_findings.txt -o $(RTL_EQUIV_INPUTS)/$(1)_reference.v $(2) \
	  > $(RTL_EQUIV_DIR)/$(1)_reference.log 2>&1 || { tail -n 15 $(RTL_EQUIV_DIR)/$(1)_reference.log; exit 1; }
endef

# $(1) the name of the text, $(2) the gates, $(3) its sources
define rtl_gates
	mkdir -p $(dir $(2))
	gatesyn tools/rtl_equiv.tcl $(2) $(3) > $(RTL_EQUIV_DIR)/$(1)_gates.log 2>&1 \
	  || { tail -n 15 $(RTL_EQUIV_DIR)/$(1)_gates.log; exit 1; }
endef

INPUTS_rtl_release_reference = $(RELEASE_SOURCES) $(SETTINGS)
INPUTS_rtl_release_gates = $(RELEASE_SOURCES) tools/rtl_equiv.tcl $(SETTINGS)
INPUTS_rtl_candidate_reference = $(RTL_EQUIV_CANDIDATE) $(SETTINGS)
INPUTS_rtl_candidate_gates = $(RTL_EQUIV_CANDIDATE) tools/rtl_equiv.tcl $(SETTINGS)
STAMP_rtl_release_reference = M=$(M)
STAMP_rtl_release_gates = M=$(M)
STAMP_rtl_candidate_reference = M=$(M)
STAMP_rtl_candidate_gates = M=$(M)

$(RTL_EQUIV_INPUTS)/release_reference.v: $(RTL_EQUIV_DIR)/rtl_release_reference.inputs
	$(call rtl_reference,release,$$(cat $(RELEASE_SOURCES)))

$(RTL_EQUIV_INPUTS)/release.gates.v: $(RTL_EQUIV_DIR)/rtl_release_gates.inputs
	$(call rtl_gates,release,$@,$$(cat $(RELEASE_SOURCES)))

$(RTL_EQUIV_INPUTS)/candidate_reference.v: $(RTL_EQUIV_DIR)/rtl_candidate_reference.inputs
	$(call rtl_reference,candidate,$(RTL_EQUIV_CANDIDATE))

$(RTL_EQUIV_INPUTS)/candidate.gates.v: $(RTL_EQUIV_DIR)/rtl_candidate_gates.inputs
	$(call rtl_gates,candidate,$@,$(RTL_EQUIV_CANDIDATE))

# PROOFS
# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real folder of
# RTL_EQUIV_DIR with the inputs one folder below. Only exit 0 passes.
# $(1) the job, $(2) golden, $(3) candidate, $(4) the boxes, all below RTL_EQUIV_DIR
define rtl_equiv_job
	sed -e 's|@GOLDEN@|$(2)|' -e 's|@CANDIDATE@|$(3)|' -e 's|@BOXES@|$(4)|' -e 's|@NAME@|$(1)|' \
	  -e 's|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|' tools/rtl_equiv.yaml > $(RTL_EQUIV_DIR)/$(1).yaml
	status=0; (cd "$$(realpath $(RTL_EQUIV_DIR))" && exec eqcheck --config $(1).yaml) > $(RTL_EQUIV_DIR)/$(1).log 2>&1 \
	  || status=$$?
endef

define rtl_equiv_passed
	test $$status -eq 0 || { tail -n 15 $(RTL_EQUIV_DIR)/$(1).log; echo "$(1): exit $$status"; exit 1; }; \
	{ grep -m 1 -o 'Verdict: EQUIVALENT (exit 0).*' $(RTL_EQUIV_DIR)/$(1).log; \
	  $(PYTHON_EXE) -c "$$RTL_EQUIV_COUNT" $(RTL_EQUIV_DIR)/$(1).json; } > $@
endef

# Clock gates taken as enables have no partner, so they are counted apart from the registers left unpaired
export define RTL_EQUIV_COUNT
import json, sys
report = json.load(open(sys.argv[1]))
registers = report["registers"]
gates = report["opened_count"]
golden, candidate = (unpaired - opened for unpaired, opened in zip(registers["unpaired"], gates))
print(f"{registers['paired']} registers paired, {gates[0]} and {gates[1]} clock gates taken as enables,",
      f"{golden} registers of the golden and {candidate} of the candidate without partner")
endef

INPUTS_rtl_release_proof = $(RTL_EQUIV_INPUTS)/release_reference.v $(RTL_EQUIV_INPUTS)/release.gates.v \
  tools/rtl_equiv.yaml tools/rtl_equiv.mk
INPUTS_rtl_candidate_proof = $(RTL_EQUIV_INPUTS)/candidate_reference.v $(RTL_EQUIV_INPUTS)/candidate.gates.v \
  tools/rtl_equiv.yaml tools/rtl_equiv.mk
# The boxes of both gates come with the release's reference
INPUTS_rtl_change_proof = $(RTL_EQUIV_INPUTS)/release.gates.v $(RTL_EQUIV_INPUTS)/candidate.gates.v \
  $(RTL_EQUIV_INPUTS)/release_reference.v tools/rtl_equiv.yaml tools/rtl_equiv.mk

$(RTL_EQUIV_DIR)/release.proved: $(RTL_EQUIV_DIR)/rtl_release_proof.inputs
	$(call rtl_equiv_job,release,inputs/release_reference.v,inputs/release.gates.v,inputs/release_reference.v.boxes); \
	$(call rtl_equiv_passed,release)

$(RTL_EQUIV_DIR)/candidate.proved: $(RTL_EQUIV_DIR)/rtl_candidate_proof.inputs
	$(call rtl_equiv_job,candidate,inputs/candidate_reference.v,inputs/candidate.gates.v,inputs/candidate_reference.v.boxes); \
	$(call rtl_equiv_passed,candidate)

# REACH OF A NEW REGISTER
# The gate proof stops at the points that rest on a register the release lacks (exit 2), so it must find that one
# register without partner and no other. A copy of the candidate's gates with the register held at REACH_VALUE
# must then equal the release register by register, and the register's loads must lie within REACH_WITHIN.
REACH_REGISTER ?=
REACH_VALUE ?= 1
REACH_WITHIN ?=
RTL_REACH_HELD := $(RTL_EQUIV_DIR)/held/candidate.gates.v

.PHONY: rtl-reach rtl-reach-bad

export define RTL_REACH_UNPAIRED
import json, sys
report = json.load(open(sys.argv[1]))
unpaired = [(entry["design"], entry["register"]) for entry in report["diagnosis"]["unmatched"]
            if entry["cause"] == "no partner"]
if unpaired != [("candidate", sys.argv[2])]:
    sys.exit(f"registers without partner: {unpaired}, expected only the candidate's {sys.argv[2]}")
print(f"only the candidate's {sys.argv[2]} has no partner")
endef

# $(1) the gates, $(2) the copy, $(3) the value
define rtl_reach_hold
	mkdir -p $(dir $(2))
	perl -0pe 's/  \\\$$_DFF\w*  \\$(subst .,\.,$(REACH_REGISTER))  \(\n[^;]*?\);\n/  assign \\$(REACH_REGISTER)  = 1\x27b$(3);\n/' \
	  $(1) > $(2)
	! cmp -s $(1) $(2) || { echo "no register $(REACH_REGISTER) in $(1)"; exit 1; }
endef

$(RTL_EQUIV_DIR)/change.stopped: $(RTL_EQUIV_DIR)/rtl_change_proof.inputs
	test -n "$(REACH_REGISTER)"
	$(call rtl_equiv_job,change,inputs/release.gates.v,inputs/candidate.gates.v,inputs/release_reference.v.boxes); \
	  test $$status -eq 2 || { tail -n 15 $(RTL_EQUIV_DIR)/change.log; echo "change: exit $$status, expected 2"; exit 1; }
	{ grep -m 1 -o 'diagnosis: [0-9]* points rest on registers without partner' $(RTL_EQUIV_DIR)/change.log; \
	  $(PYTHON_EXE) -c "$$RTL_REACH_UNPAIRED" $(RTL_EQUIV_DIR)/change.json $(REACH_REGISTER); } > $@

$(RTL_EQUIV_DIR)/held.proved: $(RTL_EQUIV_DIR)/change.stopped
	$(call rtl_reach_hold,$(RTL_EQUIV_INPUTS)/candidate.gates.v,$(RTL_REACH_HELD),$(REACH_VALUE))
	$(call rtl_equiv_job,held,inputs/release.gates.v,held/candidate.gates.v,inputs/release_reference.v.boxes); \
	$(call rtl_equiv_passed,held)

$(RTL_EQUIV_DIR)/reach.txt: $(RTL_EQUIV_DIR)/change.stopped scripts/register_reach.py
	python3 scripts/register_reach.py $(RTL_EQUIV_INPUTS)/candidate.gates.v $(REACH_REGISTER) \
	  $(foreach pattern,$(REACH_WITHIN),--within '$(pattern)') > $@.log 2>&1 || { tail -n 5 $@.log; exit 1; }
	mv $@.log $@

rtl-reach: $(RTL_EQUIV_DIR)/release.proved $(RTL_EQUIV_DIR)/candidate.proved $(RTL_EQUIV_DIR)/held.proved \
  $(RTL_EQUIV_DIR)/reach.txt
	@echo "release against the candidate, gates against gates:"; sed 's/^/  /' $(RTL_EQUIV_DIR)/change.stopped
	@echo "the candidate with $(REACH_REGISTER) held at $(REACH_VALUE) against the release:"
	@sed 's/^/  /' $(RTL_EQUIV_DIR)/held.proved
	@tail -n 1 $(RTL_EQUIV_DIR)/reach.txt

# The copy held at the other value must differ from the release
rtl-reach-bad: $(RTL_EQUIV_DIR)/held.proved
	$(call rtl_reach_hold,$(RTL_EQUIV_INPUTS)/candidate.gates.v,$(RTL_EQUIV_DIR)/bad/held.gates.v,$(if $(filter 1,$(REACH_VALUE)),0,1))
	$(call rtl_equiv_job,bad/held,inputs/release.gates.v,bad/held.gates.v,inputs/release_reference.v.boxes); \
	  test $$status -eq 1 || { tail -n 15 $(RTL_EQUIV_DIR)/bad/held.log; echo "expected a difference, got exit $$status"; exit 1; }
	grep -m 1 -o 'Found difference for PO: [^ ]*' $(RTL_EQUIV_DIR)/bad/held.log
