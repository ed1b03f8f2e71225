# Mannheim-FEC build

BUILD ?= build
export BUILD

# Sources
RTL_PACKAGES = rtl/fec_pkg.sv $(filter-out rtl/fec_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
RTL_FILES = $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
RTL_MODELS = $(sort $(wildcard sim/macros/*.sv sim/cells/*.sv))
FUNC_SDC_FILES = constraints/func.sdc constraints/common.sdc
SHIFT_SDC_FILES = constraints/shift.sdc constraints/common.sdc
SIGNOFF_CONFIG = signoff/mannheim_fec.toml

# Rewrite a stamp only when the hash of its inputs changes
# A stage depends on its stamp, so it runs again when the content of an input changes, not its date. The new
# hash goes to a file of its own and is renamed over the stamp, because parallel makes may check one stamp.
define stamp
@mkdir -p $(@D)
@list=$$(mktemp $@.XXXXXX) && { sha256sum $(1) && echo '$(2)'; } > $$list && sha256sum < $$list > $$list.sum \
  && { cmp -s $$list.sum $@ || mv $$list.sum $@; }; status=$$?; rm -f $$list $$list.sum; exit $$status
endef

.PHONY: all synth floorplan place early bench mutants coverage model-test script-test check-floorplan signoff signoff-a0
.PHONY: lint ci check-tools equivalence FORCE
all: place

include tools/tools.mk
include flow/flow.mk
include flow/eco.mk
include checks.mk
include flow/handoff.mk
include flow/reports.mk

# Synthesis, with the cell counts of the units beside it
synth: $(SYNTH_NETLIST) $(SYNTH_UNITS)

floorplan: $(FLOORPLAN_DEF)

place: $(PLACED_DEF) $(PLACED_NETLIST)

equivalence: $(EQUIV_PASS)

# Constraints and taps of the placed design, before routing
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# Sources and testbench under sign-off's own rules
bench:
	signoff run $(SIGNOFF_CONFIG) -j 4 --only lock,design,bench --out $(BUILD)/signoff/bench

# Mutants of the RTL against the testbench
mutants:
	signoff run $(SIGNOFF_CONFIG) -j 6 --only mutants --out $(BUILD)/signoff/mutants

model-test:
	python3 -m pytest -q tests/model

# Scripts of the flow's reports, on small layouts that the tests write
script-test:
	python3 -m pytest -q tests/scripts

# RTL line and branch coverage of the testbench
coverage:
	signoff run $(SIGNOFF_CONFIG) -j 4 --only coverage --out $(BUILD)/signoff/coverage

# Whole sign-off of every revision, A0 and then B0, each followed by the project's own checks on it
# The sign-off command exits 0 for an open verdict, whose misses are in signoff/pending, and the own checks
# all run however many of them fail. SIGNOFF_OPTIONS=--record renews runs/signoff.csv for A0 only, and
# B0_SIGNOFF_OPTIONS does the same for B0.
SIGNOFF_OPTIONS ?=
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-a0 || status=1; \
	$(MAKE) --no-print-directory signoff-b0 || status=1; \
	exit $$status

signoff-a0: gds route
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j 4 $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/mannheim_fec \
	  || status=1; \
	$(MAKE) --no-print-directory -k check-floorplan checks SCAN_NETLIST=$(ROUTED_NETLIST) \
	  VT_NETLIST=$(ROUTED_NETLIST) XCHECK_NETLIST=$(ROUTED_NETLIST) || status=1; \
	exit $$status

# Continuous integration
# Each step runs in a make of its own, so that one failure leaves the others running. The flow's steps run in
# order beside the testbench.
CI_DIR = $(BUILD)/ci
CI_STEPS = model-test script-test lint bench mutants coverage synth floorplan place check-floorplan equivalence early

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -k -j 2 $(addprefix ci-,$(CI_STEPS)) || true
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat $(CI_DIR)/$$step.result 2>/dev/null)" = passed ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed" > $(CI_DIR)/summary.txt; \
	cat $(CI_DIR)/summary.txt; \
	[ $$failed -eq 0 ]

# Steps that a step needs; it is not run, and fails, when one of them has failed
CI_NEEDS_mutants = bench
CI_NEEDS_coverage = bench
CI_NEEDS_floorplan = synth
CI_NEEDS_place = floorplan
CI_NEEDS_check-floorplan = place
CI_NEEDS_equivalence = place
CI_NEEDS_early = place

ci-mutants ci-coverage: ci-bench
ci-floorplan: ci-synth
ci-place: ci-floorplan
ci-check-floorplan ci-equivalence ci-early: ci-place

ci-%:
	@echo "ci: $* started at $$(date +%T)"
	@for need in $(CI_NEEDS_$*); do \
	  if [ "$$(cat $(CI_DIR)/$$need.result 2>/dev/null)" != passed ]; then \
	    echo failed > $(CI_DIR)/$*.result; echo "ci: $* not run, since $$need failed"; exit 0; fi; \
	done; \
	if $(MAKE) --no-print-directory $* > $(CI_DIR)/$*.log 2>&1; then \
	  echo passed > $(CI_DIR)/$*.result; echo "ci: $* passed at $$(date +%T)"; \
	else \
	  echo failed > $(CI_DIR)/$*.result; echo "ci: $* FAILED at $$(date +%T), last lines of its log:"; \
	  tail -n 25 $(CI_DIR)/$*.log | sed 's/^/    /'; \
	fi
