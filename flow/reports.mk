# Timing reports

# Included by the top Makefile after the checks and the hand-off. REVISION names the database as for the
# hand-off views: a0 is the routed layout in $(BUILD), any other revision lies in $(BUILD)/<revision>.
# EXCERPT_SOURCE names another build folder, which is only read.

EXCERPT_SOURCE ?= $(if $(filter a0,$(REVISION)),$(BUILD),$(BUILD)/$(REVISION))
EXCERPT_DEF ?= $(EXCERPT_SOURCE)/routed.def
EXCERPT_SDC_DIR ?= $(firstword $(wildcard constraints/$(REVISION)) constraints)
EXCERPT_MODES = func shift
EXCERPT_CORNERS = ss ff
EXCERPT_PATHS = 10
EXCERPT_DIR = $(BUILD)/timing/$(REVISION)
EXCERPT_TIMEOUT ?= 3600

# Slew limit and watch level of each revision
# The ECO aims its slew repair at 90 ps, below the B0 limit of 100 ps, so the watch shows what that left.
EXCERPT_SLEW_LIMITS_PS_a0 = 150 100
EXCERPT_SLEW_LIMITS_PS_b0 = 100 90
EXCERPT_SLEW_LIMITS_PS ?= $(EXCERPT_SLEW_LIMITS_PS_$(REVISION))

# Take the sign-off run's own extraction of each corner where it has one, else the flow's.
# A SPEF that a running sign-off is still writing fails the script's check that every loaded net is annotated.
# The sign-off run of another revision lies in the build folder above that revision's.
EXCERPT_SIGNOFF ?= $(if $(filter a0,$(REVISION)),$(EXCERPT_SOURCE)/signoff/mannheim_fec,$(dir \
  $(EXCERPT_SOURCE))signoff/mannheim_fec_$(REVISION))
EXCERPT_SPEF_ss ?= $(firstword $(wildcard $(EXCERPT_SIGNOFF)/parasitics/SS.spef) $(EXCERPT_SOURCE)/routed.spef)
EXCERPT_SPEF_ff ?= $(firstword $(wildcard $(EXCERPT_SIGNOFF)/parasitics/FF.spef) $(EXCERPT_SOURCE)/routed.spef)
EXCERPT_LIBERTY_ss = $(SLOW_LIBS)
EXCERPT_LIBERTY_ff = $(FAST_LIBS)

EXCERPT_SESSIONS = $(foreach mode,$(EXCERPT_MODES),$(foreach corner,$(EXCERPT_CORNERS),$(mode)_$(corner)))
EXCERPT_PARTS = $(addprefix $(EXCERPT_DIR)/,$(addsuffix .txt,$(EXCERPT_SESSIONS)))
EXCERPT = $(EXCERPT_DIR)/excerpt.txt

.PHONY: timing-excerpt
timing-excerpt: $(EXCERPT)
	@cat $<

# Join the sessions, each of which must have written its part
$(EXCERPT): $(EXCERPT_PARTS)
	@for part in $^; do [ -s $$part ] || { echo "timing excerpt: $$part is empty"; exit 1; }; done
	cat $^ > $@.part
	mv $@.part $@

# One timer session for each mode and corner
# The inputs are checked by the script, so that a missing one fails there, and every session runs afresh.
$(EXCERPT_DIR)/%.txt: FORCE | $(SLOW_LIBS)
	@[ -n "$(EXCERPT_SLEW_LIMITS_PS)" ] || { echo "timing excerpt: no slew limits for revision $(REVISION)"; exit 1; }
	@mkdir -p $(@D)
	@rm -f $@
	@mode=$(firstword $(subst _, ,$*)); corner=$(lastword $(subst _, ,$*)); \
	echo "timing excerpt: $$mode at $$corner started"; \
	MODE=$$mode CORNER=$$corner LEF="$(CHECK_LEFS)" DEF=$(EXCERPT_DEF) SDC=$(EXCERPT_SDC_DIR)/$$mode.sdc \
	  SPEF="$(EXCERPT_SPEF_$(lastword $(subst _, ,$*)))" LIBERTY="$(EXCERPT_LIBERTY_$(lastword $(subst _, ,$*)))" \
	  PATH_COUNT=$(EXCERPT_PATHS) SLEW_LIMITS_PS="$(EXCERPT_SLEW_LIMITS_PS)" OUT=$@.part \
	  timeout $(EXCERPT_TIMEOUT) $(CHECK_OPENROAD) scripts/timing_excerpt.tcl > $(EXCERPT_DIR)/$*.log 2>&1; \
	status=$$?; grep '^timing excerpt' $(EXCERPT_DIR)/$*.log; \
	[ $$status -eq 0 ] || { echo "timing excerpt: $* exit $$status, log in $(EXCERPT_DIR)/$*.log"; exit 1; }
	@mv $@.part $@

# One-page summary of the B0 ECO against A0
# The runs and commits name every figure of the page, so the runs must be given. A0_REPORT and B0_REPORT
# name the report.json of a sign-off run of each revision, for the worst slack and slew, and
# A0_REPORT_RUN and B0_REPORT_RUN name those runs.
A0_DEF ?= $(BUILD)/routed.def
B0_DEF ?= $(BUILD)/b0/routed.def
SUMMARY_LEFS ?= $(CHECK_LEFS)
A0_RUN ?=
B0_RUN ?=
A0_COMMIT ?= $(shell git rev-parse --short HEAD)
B0_COMMIT ?= $(A0_COMMIT)
A0_REPORT ?=
B0_REPORT ?=
A0_REPORT_RUN ?=
B0_REPORT_RUN ?=
B0_SUMMARY ?= doc/b0_eco.rst
B0_TOUCHED ?= $(basename $(B0_SUMMARY))_touched.tsv

.PHONY: b0-summary
b0-summary:
	python3 scripts/b0_summary.py --a0-def $(A0_DEF) --b0-def $(B0_DEF) --lef $(SUMMARY_LEFS) \
	  --a0-run '$(A0_RUN)' --b0-run '$(B0_RUN)' --a0-commit '$(A0_COMMIT)' --b0-commit '$(B0_COMMIT)' \
	  $(if $(A0_REPORT),--a0-report $(A0_REPORT) --a0-report-run '$(A0_REPORT_RUN)') \
	  $(if $(B0_REPORT),--b0-report $(B0_REPORT) --b0-report-run '$(B0_REPORT_RUN)') \
	  --out $(B0_SUMMARY) --touched $(B0_TOUCHED)
