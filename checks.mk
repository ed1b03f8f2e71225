# Project checks

# Include this after the flow's include, whose placed netlist and scan record are the default inputs.

include tools/checks.mk

CHECKS_DIR ?= $(BUILD)/checks
CHECK_TIMEOUT ?= 1800
CHECK_STA = sta -no_init -exit
CHECK_OPENROAD = openroad -no_init -no_splash -threads $(TOOL_THREADS) -exit

# Kit views
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
CHECK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
FAST_LIBS = $(foreach vt,RVT LVT SLVT,$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz) $(addprefix $(LIB_DIR)/,$(MACRO_LIBS))

# Inputs, from the flow unless named on the command line
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_RECORD ?= $(SCAN_CHAINS)
VT_NETLIST ?= $(PLACED_NETLIST)
XCHECK_NETLIST ?= $(PLACED_NETLIST)
CTS_DEF ?= $(BUILD)/cts.def
ROUTED_DEF ?= $(BUILD)/routed.def
ROUTED_SPEF ?= $(BUILD)/routed.spef
CHECK_DEF ?= $(ROUTED_DEF)
CHECK_SPEF ?= $(ROUTED_SPEF)

# Print a check's own lines from the tool's log, and keep its exit status
define run_check
@mkdir -p $(CHECKS_DIR)
@timeout $(CHECK_TIMEOUT) env $(1) > $(CHECKS_DIR)/$(2).log 2>&1; status=$$?; \
grep -v -E '^(\[|Warning|OpenSTA|License|This |under |  |$$)' $(CHECKS_DIR)/$(2).log; \
[ $$status -eq 0 ] || echo "$(2): exit $$status, log in $(CHECKS_DIR)/$(2).log"; exit $$status
endef

.PHONY: checks check-scan check-xcheck check-xcheck-netlist check-vt check-hold-buffers check-b0 check-clock-tree b0-groups
checks: check-scan check-xcheck check-xcheck-netlist check-vt check-hold-buffers check-b0 check-clock-tree

# Copy the kit's cell models for each threshold voltage
# The kit models only the regular cells, and the others differ in their names alone.
CELL_MODEL_DIR = $(CHECKS_DIR)/models
KIT_CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
CELL_MODELS = $(foreach vt,R L SL,$(addprefix $(CELL_MODEL_DIR)/$(vt).,$(notdir $(KIT_CELL_MODELS))))
MACRO_MODELS = $(sort $(wildcard sim/macros/*.sv))

$(CELL_MODEL_DIR)/stamp: $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	for model in $^; do for vt in R L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$$vt.$$(basename $$model); done; done
	touch $@

# Scan shift through every chain
check-scan: $(SCAN_NETLIST) $(CELL_MODEL_DIR)/stamp | $(SLOW_LIBS)
	NETLIST=$(SCAN_NETLIST) RECORD=$(SCAN_RECORD) LIBERTY="$(SLOW_LIBS)" CELL_MODELS="$(CELL_MODELS)" \
	  MACRO_MODELS="$(MACRO_MODELS)" SIM="$(CHECK_NETLIST_SIM)" STA="$(CHECK_STA)" TIMEOUT=$(CHECK_TIMEOUT) \
	  OUT=$(CHECKS_DIR)/scan scripts/scan_shift_check.sh

# Control outputs in four states, RTL and netlist
check-xcheck:
	FILES="$(RTL_FILES) $(RTL_MODELS)" SIM="$(CHECK_SIM)" TIMEOUT=$(CHECK_TIMEOUT) LABEL=RTL \
	  OUT=$(CHECKS_DIR)/xcheck_rtl scripts/four_state_check.sh

check-xcheck-netlist: $(XCHECK_NETLIST) $(CELL_MODEL_DIR)/stamp
	FILES="$(CELL_MODELS) $(MACRO_MODELS) $(XCHECK_NETLIST)" SIM="$(CHECK_NETLIST_SIM)" TIMEOUT=$(CHECK_TIMEOUT) \
	  LABEL=netlist OUT=$(CHECKS_DIR)/xcheck_netlist scripts/four_state_check.sh

# Threshold voltage mix of the netlist
check-vt: $(VT_NETLIST) | $(SLOW_LIBS)
	$(call run_check,NETLIST=$(VT_NETLIST) LIBERTY="$(SLOW_LIBS)" TOP=mannheim_fec SLVT_LIMIT_PCT=28 \
	  $(CHECK_STA) scripts/check_vt_mix.tcl,vt_mix)

# Hold buffer area of the routed layout
check-hold-buffers:
	$(call run_check,LEF="$(CHECK_LEFS)" DEF=$(CHECK_DEF) HOLD_BUFFER_PREFIX=hold HOLD_AREA_LIMIT_PCT=10 \
	  $(CHECK_OPENROAD) scripts/check_hold_buffers.tcl,hold_buffers)

# Endpoints and nets that the B0 limits would fail
check-b0: | $(SLOW_LIBS)
	$(call run_check,LEF="$(CHECK_LEFS)" DEF=$(ROUTED_DEF) SPEF=$(ROUTED_SPEF) SDC="$(FUNC_SDC_FILES)" \
	  LIBERTY_FAST="$(FAST_LIBS)" LIBERTY_SLOW="$(SLOW_LIBS)" HOLD_MARGIN_PS=5 SLEW_LIMIT_PS=100 \
	  SHARE_LIMIT_PCT=3 $(CHECK_OPENROAD) scripts/check_b0_exposure.tcl,b0_exposure)

# Clock tree of the routed layout, on its extracted wires
# The macro branch is planned about 50 ps ahead of the registers that drive the macros.
check-clock-tree: | $(SLOW_LIBS)
	$(call run_check,LEF="$(CHECK_LEFS)" DEF=$(CHECK_DEF) SPEF=$(CHECK_SPEF) SDC="$(FUNC_SDC_FILES)" LIBERTY="$(SLOW_LIBS)" \
	  RC_FILE=$(PLATFORM_DIR)/setRC.tcl CORE_CLOCK=clk REGISTER_CLOCK=aclk OFFSET_LIMIT_PS=30 \
	  MACRO_LEAD_PS="25 75" LEAF_SINK_LIMIT=64 $(CHECK_OPENROAD) scripts/check_clock_tree.tcl,clock_tree)

# Nets over the B0 slew limit and hold misses under the B0 constraints, by cause, in one mode
# Slew is read at SS with scan_en free and hold at FF. GROUPS_DEF and GROUPS_SPEF name the layout, A0's by
# default, and GROUPS_MODE the mode.
GROUPS_DEF ?= $(ROUTED_DEF)
GROUPS_SPEF ?= $(ROUTED_SPEF)
GROUPS_MODE ?= func
GROUPS_NAME ?= a0
GROUPS_JUDGE ?= 0
b0-groups: | $(SLOW_LIBS)
	$(call run_check,LEF="$(CHECK_LEFS)" DEF=$(GROUPS_DEF) SPEF=$(GROUPS_SPEF) SDC=constraints/b0/$(GROUPS_MODE).sdc \
	  LIBERTY_FAST="$(FAST_LIBS)" LIBERTY_SLOW="$(SLOW_LIBS)" SLEW_LIMIT_PS=100 LONG_NET_UM=100 HIGH_FANOUT=16 JUDGE=$(GROUPS_JUDGE) \
	  OUT=$(CHECKS_DIR)/b0_groups_$(GROUPS_NAME)_$(GROUPS_MODE).txt $(CHECK_OPENROAD) scripts/slew_hold_groups.tcl,b0_groups_$(GROUPS_NAME)_$(GROUPS_MODE))

# Data slew and hold of the B0 layout under the B0 limits, in both modes
# Sign-off's electrical check judges slew on every pin, the clock network too; this one gives the data nets
# by cause and the hold endpoints, and fails on any data pin over 100 ps or hold endpoint under 0.
.PHONY: check-b0-slew
check-b0-slew:
	@status=0; for mode in func shift; do \
	  $(MAKE) --no-print-directory b0-groups GROUPS_DEF=$(BUILD)/b0/routed.def GROUPS_SPEF=$(BUILD)/b0/routed.spef \
	    GROUPS_NAME=b0 GROUPS_MODE=$$mode GROUPS_JUDGE=1 || status=1; \
	done; exit $$status

# The A0 instance count that the B0 configuration's 3% goal divides by, against the A0 layout
.PHONY: check-b0-count
check-b0-count:
	python3 scripts/check_goal_count.py --def $(ROUTED_DEF) --config signoff/mannheim_fec_b0.toml \
	  --figure b0_touched_pct
