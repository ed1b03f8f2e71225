# Hand-off views

# Included by the top Makefile after the flow, the ECO and the checks. REVISION names the database: a0 is the flow's
# own routed layout in $(BUILD), and any other revision is read from $(BUILD)/<revision>, with its
# constraints from constraints/<revision> where that folder exists.

REVISION ?= a0
HANDOFF_SOURCE ?= $(if $(filter a0,$(REVISION)),$(BUILD),$(BUILD)/$(REVISION))
HANDOFF_SDC_DIR ?= $(firstword $(wildcard constraints/$(REVISION)) constraints)
HANDOFF_FUNC_SDC ?= $(HANDOFF_SDC_DIR)/func.sdc
HANDOFF_SHIFT_SDC ?= $(HANDOFF_SDC_DIR)/shift.sdc
HANDOFF_CORNERS = ss tt ff
HANDOFF_SCAN_CHAINS = 16

HANDOFF_DIR = $(BUILD)/handoff/$(REVISION)
HANDOFF_WORK = $(BUILD)/handoff/$(REVISION).work
HANDOFF_ROUTED = $(HANDOFF_SOURCE)/routed.odb
HANDOFF_SCRIPTS = $(FLOW_DIR)/handoff_setup.tcl $(FLOW_SETTINGS)
HANDOFF_MODEL_SDC = $(HANDOFF_WORK)/func_model.sdc

HANDOFF_GDS = $(HANDOFF_DIR)/mannheim_fec.gds
HANDOFF_LEF = $(HANDOFF_DIR)/mannheim_fec.lef
HANDOFF_MODELS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/mannheim_fec_$(corner).lib)
HANDOFF_NETLIST = $(HANDOFF_DIR)/mannheim_fec.v
HANDOFF_SPEF = $(HANDOFF_DIR)/mannheim_fec.spef
HANDOFF_SDCS = $(HANDOFF_DIR)/mannheim_fec_func.sdc $(HANDOFF_DIR)/mannheim_fec_shift.sdc
HANDOFF_VIEWS = $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_MODELS) $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_SDCS)

# Build and check the views of both revisions, or of the one named by REVISION on the command line
HANDOFF_REVISIONS ?= $(if $(filter command line,$(origin REVISION)),$(REVISION),a0 b0)

.PHONY: handoff handoff-views check-handoff
handoff:
	@status=0; for revision in $(HANDOFF_REVISIONS); do \
	  $(MAKE) --no-print-directory check-handoff REVISION=$$revision || status=1; \
	done; exit $$status

handoff-views: $(HANDOFF_VIEWS)

# Run one hand-off script on the revision's routed database
define handoff_stage
@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
@echo "handoff: $(2) started"
@start=$$(date +%s); \
BUILD=$(HANDOFF_SOURCE) NETLIST=$(HANDOFF_SOURCE)/routed.v SDC=$(HANDOFF_MODEL_SDC) HANDOFF_DIR=$(HANDOFF_DIR) $(3) \
  $(PNR) $(FLOW_DIR)/handoff_$(1).tcl > $(HANDOFF_WORK)/$(2).log 2>&1 \
  || { tail -n 25 $(HANDOFF_WORK)/$(2).log; echo "handoff: $(2) failed, log in $(HANDOFF_WORK)/$(2).log"; exit 1; }; \
echo "handoff: $(2) done in $$(($$(date +%s) - start)) s"
endef

# Write an SDC with the files that it sources inlined, less the lines that match the pattern given
define inline_sdc
@mkdir -p $(@D)
awk -v drop='$(2)' -f scripts/inline_sdc.awk $(1) > $@.part
mv $@.part $@
endef

# Layout and routed netlist, as the flow wrote them
$(HANDOFF_GDS): $(HANDOFF_SOURCE)/mannheim_fec.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_NETLIST): $(HANDOFF_SOURCE)/routed.v
	@mkdir -p $(@D)
	cp $< $@

# Parasitics from the sign-off command's own extraction of the revision's layout, so that the block
# timed with the views reads the slack of its sign-off. Its one set of extraction rules serves every
# corner, and the slow corner's file is the one handed off.
HANDOFF_SIGNOFF_CONFIG = $(if $(filter a0,$(REVISION)),$(SIGNOFF_CONFIG),$(B0_SIGNOFF_CONFIG))
HANDOFF_EXTRACTION = $(HANDOFF_WORK)/extraction
HANDOFF_EXTRACTED_SPEF = $(HANDOFF_EXTRACTION)/parasitics/SS.spef
HANDOFF_SIGNOFF_JOBS ?= 4

$(HANDOFF_EXTRACTED_SPEF): $(HANDOFF_SOURCE)/routed.def $(HANDOFF_SOURCE)/mannheim_fec.gds $(HANDOFF_SIGNOFF_CONFIG)
	@mkdir -p $(HANDOFF_WORK)
	signoff run $(HANDOFF_SIGNOFF_CONFIG) -D build=$(BUILD) -j $(HANDOFF_SIGNOFF_JOBS) --only parasitics --out $(HANDOFF_EXTRACTION) \
	  > $(HANDOFF_WORK)/extraction.log 2>&1 || { tail -n 25 $(HANDOFF_WORK)/extraction.log; exit 1; }
	grep -E '^(PASS|SIGNOFF)' $(HANDOFF_WORK)/extraction.log
	test -s $@

$(HANDOFF_SPEF): $(HANDOFF_EXTRACTED_SPEF)
	@mkdir -p $(@D)
	cp $< $@

# Constraints by mode
HANDOFF_SDC_SOURCES = $(sort $(wildcard $(HANDOFF_SDC_DIR)/*.sdc constraints/*.sdc))

$(HANDOFF_DIR)/mannheim_fec_func.sdc: $(HANDOFF_FUNC_SDC) $(HANDOFF_SDC_SOURCES) scripts/inline_sdc.awk
	$(call inline_sdc,$<,)

$(HANDOFF_DIR)/mannheim_fec_shift.sdc: $(HANDOFF_SHIFT_SDC) $(HANDOFF_SDC_SOURCES) scripts/inline_sdc.awk
	$(call inline_sdc,$<,)

# Functional constraints of the timing views, without port drivers
$(HANDOFF_MODEL_SDC): $(HANDOFF_FUNC_SDC) $(HANDOFF_SDC_SOURCES) scripts/inline_sdc.awk
	$(call inline_sdc,$<,^[ \t]*set_driving_cell)
	! grep -n set_driving_cell $@

# LEF abstract
$(HANDOFF_LEF): $(HANDOFF_ROUTED) $(FLOW_DIR)/handoff_abstract.tcl $(HANDOFF_SCRIPTS)
	$(call handoff_stage,abstract,abstract)

# Timing views, one session a corner
$(HANDOFF_DIR)/mannheim_fec_%.lib: $(HANDOFF_ROUTED) $(HANDOFF_SPEF) $(HANDOFF_MODEL_SDC) \
    $(FLOW_DIR)/handoff_timing_model.tcl $(HANDOFF_SCRIPTS)
	$(call handoff_stage,timing_model,timing_model_$*,CORNER=$* SPEF=$(HANDOFF_SPEF))

# Checks of the views
# Each check runs to its end however the others fare. The clock-to-output table of each corner is compared with the one before it in HANDOFF_CORNERS, so
# every view must come out faster than the slower one.
check-handoff: $(HANDOFF_VIEWS) | $(SLOW_LIBS)
	@mkdir -p $(HANDOFF_WORK)
	@status=0; \
	BUILD=$(BUILD) LEF=$(HANDOFF_LEF) MODEL=$(HANDOFF_DIR)/mannheim_fec_ss.lib \
	  timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) scripts/check_abstract.tcl > $(HANDOFF_WORK)/check_abstract.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)|rror' $(HANDOFF_WORK)/check_abstract.log; \
	reference=; \
	for corner in $(HANDOFF_CORNERS); do \
	  MODEL=$(HANDOFF_DIR)/mannheim_fec_$$corner.lib CORNER=$$corner TABLE=$(HANDOFF_WORK)/clock_output_$$corner.txt \
	    REFERENCE=$$reference timeout $(CHECK_TIMEOUT) $(CHECK_STA) scripts/check_timing_model.tcl > $(HANDOFF_WORK)/check_model_$$corner.log 2>&1 \
	    || status=1; \
	  grep -E '^(PASS|FAIL|latest)|rror' $(HANDOFF_WORK)/check_model_$$corner.log; \
	  reference=$(HANDOFF_WORK)/clock_output_$$corner.txt; \
	done; \
	for mode in func shift; do \
	  MODE=$$mode NETLIST=$(HANDOFF_NETLIST) SPEF=$(HANDOFF_SPEF) SDC=$(HANDOFF_DIR)/mannheim_fec_$$mode.sdc \
	    LIBERTY="$(SLOW_LIBS)" SCAN_CHAINS=$(HANDOFF_SCAN_CHAINS) \
	    timeout $(CHECK_TIMEOUT) $(CHECK_STA) scripts/check_handoff_netlist.tcl > $(HANDOFF_WORK)/check_netlist_$$mode.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|worst)|rror' $(HANDOFF_WORK)/check_netlist_$$mode.log; \
	done; \
	if cmp -s $(HANDOFF_GDS) $(HANDOFF_SOURCE)/mannheim_fec.gds; then echo "PASS  gds                      same as $(HANDOFF_SOURCE)/mannheim_fec.gds"; \
	else echo "FAIL  gds                      differs from $(HANDOFF_SOURCE)/mannheim_fec.gds"; status=1; fi; \
	[ $$status -eq 0 ] && echo "handoff: every check of $(REVISION) passed" || echo "handoff: checks of $(REVISION) FAILED"; \
	exit $$status
