# B0 ECO

# Included by the top Makefile after the flow's include. B0 is the routed A0 database after the hold and slew
# ECO of flow/mannheim_fec/eco_b0.tcl, with the constraints of constraints/b0, and lies in $(BUILD)/b0 in the
# layout that the hand-off and the timing excerpt read for REVISION=b0.

B0_DIR = $(BUILD)/b0
B0_SDC = constraints/b0/func.sdc
B0_SDC_FILES = $(B0_SDC) constraints/b0/limits.sdc $(FUNC_SDC_FILES)
B0_ODB = $(B0_DIR)/routed.odb
B0_DEF = $(B0_DIR)/routed.def
B0_NETLIST = $(B0_DIR)/routed.v
B0_SPEF = $(B0_DIR)/routed.spef
B0_GDS = $(B0_DIR)/mannheim_fec.gds

# ECO on the routed A0 database and its extraction
$(B0_DIR)/eco.sha: FORCE $(BUILD)/routed.odb $(ROUTED_SPEF)
	$(call stamp,$(BUILD)/routed.odb $(ROUTED_SPEF) $(B0_SDC_FILES) $(FLOW_SETTINGS) $(FLOW_DIR)/slew_repair.tcl $(FLOW_DIR)/eco_b0.tcl,$(FLOW_TOOL))

$(B0_ODB) $(B0_DEF) $(B0_NETLIST) $(B0_SPEF) &: $(B0_DIR)/eco.sha
	@echo "flow: eco_b0 started"
	@start=$$(date +%s); \
	BUILD=$(BUILD) NETLIST=$(SYNTH_NETLIST) SDC=$(B0_SDC) $(PNR) $(FLOW_DIR)/eco_b0.tcl > $(B0_DIR)/eco_b0.log 2>&1 \
	  || { tail -n 25 $(B0_DIR)/eco_b0.log; echo "flow: eco_b0 failed, log in $(B0_DIR)/eco_b0.log"; exit 1; }; \
	grep -E '^(A0|B0|changes):' $(B0_DIR)/eco_b0.log; \
	echo "flow: eco_b0 done in $$(($$(date +%s) - start)) s"

# GDS merge, as for A0
$(B0_GDS): $(B0_DEF) scripts/gds_merge.py
	$(call gds_merge,$(B0_DEF),$(B0_DIR))

.PHONY: b0 signoff-b0 checks-b0
b0: $(B0_DEF) $(B0_NETLIST) $(B0_SPEF) $(B0_GDS)

# Whole B0 sign-off run, then the project's own checks on the B0 database
# B0_SIGNOFF_OPTIONS=--record renews the B0 rows of runs/signoff.csv, apart from SIGNOFF_OPTIONS for A0.
B0_SIGNOFF_CONFIG = signoff/mannheim_fec_b0.toml
B0_SIGNOFF_OPTIONS ?=
B0_CHECKS = check-scan check-xcheck-netlist check-vt check-hold-buffers check-clock-tree check-b0-slew check-b0-count

signoff-b0: b0 route
	@status=0; \
	signoff run $(B0_SIGNOFF_CONFIG) -D build=$(BUILD) -j 4 $(B0_SIGNOFF_OPTIONS) \
	  --out $(BUILD)/signoff/mannheim_fec_b0 || status=1; \
	$(MAKE) --no-print-directory -k checks-b0 equivalence-b0 || status=1; \
	exit $$status

checks-b0: b0
	$(MAKE) --no-print-directory -k $(B0_CHECKS) CHECKS_DIR=$(BUILD)/checks/b0 SCAN_NETLIST=$(B0_NETLIST) \
	  VT_NETLIST=$(B0_NETLIST) XCHECK_NETLIST=$(B0_NETLIST) CHECK_DEF=$(B0_DEF) CHECK_SPEF=$(B0_SPEF)

# Probe of a routing rule on one net of the B0 database: the net's wire and pin slews at the slow corner as
# routed and after a reroute under the rule (flow/mannheim_fec/probe_clock_rule.tcl). Nothing is written back.
PROBE_NET ?= clknet_leaf_220_clk
PROBE_SPACING ?= *3
PROBE_WIDTH ?= *1
.PHONY: clock-rule-probe
clock-rule-probe: $(B0_ODB)
	BUILD=$(B0_DIR) NETLIST=$(SYNTH_NETLIST) SDC=$(B0_SDC) PROBE_NET=$(PROBE_NET) PROBE_SPACING='$(PROBE_SPACING)' \
	  PROBE_WIDTH='$(PROBE_WIDTH)' $(PNR) $(FLOW_DIR)/probe_clock_rule.tcl > $(B0_DIR)/probe_clock_rule.log 2>&1 \
	  || { tail -n 25 $(B0_DIR)/probe_clock_rule.log; echo "clock-rule-probe failed"; exit 1; }
	grep -E '^(as routed|spacing )' $(B0_DIR)/probe_clock_rule.log || { echo "clock-rule-probe: no result"; exit 1; }
