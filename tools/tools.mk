# Tool commands

# Included by the top Makefile, which sets BUILD, RTL_FILES and the stamp macro. The flow's make include
# runs the router through PNR, and the simulator's command for the project's checks is in checks.mk here.

TOOL_THREADS ?= 4

# Libraries, slow corner
# The kit ships most Liberty files packed. Synthesis, equivalence checking and the router take the
# unpacked copies in the build folder.
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_DIR = $(BUILD)/lib
CELL_LIBS = $(foreach vt,RVT LVT SLVT,asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib \
  asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib)
MACRO_LIBS = fakeram_256x128.lib fakeregfile_64x64.lib
SLOW_LIBS = $(addprefix $(LIB_DIR)/,$(CELL_LIBS) $(MACRO_LIBS))

$(LIB_DIR)/%.lib:
	@mkdir -p $(@D)
	if [ -f $(ASAP7_LIB_DIR)/$*.lib.gz ]; then gunzip -c $(ASAP7_LIB_DIR)/$*.lib.gz > $@.part; \
	else cp $(ASAP7_LIB_DIR)/$*.lib $@.part; fi
	mv $@.part $@

# Synthesis
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/mannheim_fec.v
SYNTH_UNITS = $(SYNTH_DIR)/units/units.txt
SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl $(FUNC_SDC_FILES)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(shell gatesyn --version 2>&1 | head -1) $(CELL_LIBS) $(MACRO_LIBS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha | $(SLOW_LIBS)
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_THREADS=$(TOOL_THREADS) gatesyn tools/synth.tcl \
	  $(SYNTH_DIR) $(LIB_DIR) 0 $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log

$(SYNTH_UNITS): $(SYNTH_DIR)/inputs.sha | $(SLOW_LIBS)
	@mkdir -p $(@D)
	SYNTH_THREADS=$(TOOL_THREADS) gatesyn tools/synth.tcl $(@D) $(LIB_DIR) 1 $(RTL_FILES) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cat $@

# Lint of the RTL as synthesis reads it
lint: $(RTL_FILES)
	gatesyn lint --top mannheim_fec --rules chip --portable $(addprefix --ours ,$(RTL_MODELS)) $(RTL_FILES)

# Router
PNR = laypnr -no_init -no_splash -exit -threads $(TOOL_THREADS)

# Equivalence of the placed netlist with the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the resolved folder with
# its inputs one level below. EQUIV_NETLIST and EQUIV_DIR name another netlist and folder, such as a routed
# revision's.
EQUIV_DIR ?= $(BUILD)/eqcheck
EQUIV_NETLIST ?= $(PLACED_NETLIST)
EQUIV_PASS = $(EQUIV_DIR)/passed
EQUIV_INPUTS = $(RTL_FILES) tools/eqcheck.tcl $(EQUIV_NETLIST) $(SYNTH_NETLIST)
EQUIV_PHYSICAL_CELLS = TAPCELL* FILLER* DECAP*

# The placed netlist comes from the flow's include, which is read after this file.
.SECONDEXPANSION:
$(EQUIV_DIR)/inputs.sha: FORCE $$(EQUIV_NETLIST) $(SYNTH_NETLIST)
	$(call stamp,$(EQUIV_INPUTS),$(shell eqcheck --version 2>&1 | head -1))

$(EQUIV_PASS): $(EQUIV_DIR)/inputs.sha | $(SLOW_LIBS)
	rm -rf $(EQUIV_DIR)/in $@
	mkdir -p $(EQUIV_DIR)/in
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	gatesyn ref --top mannheim_fec $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings $(RTL_FILES)
	tclsh tools/eqcheck.tcl $(EQUIV_DIR) $(EQUIV_NETLIST) '$(EQUIV_PHYSICAL_CELLS)' $(SLOW_LIBS)
	cd "$$(readlink -f $(EQUIV_DIR))" && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -3 run.log; exit $$status
	touch $@

# Equivalence of the B0 netlist, after the ECO, with the unchanged RTL
.PHONY: equivalence-b0
equivalence-b0:
	$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(BUILD)/b0/routed.v EQUIV_DIR=$(BUILD)/eqcheck_b0

# Commands that the build needs on the path
TOOL_COMMANDS = gatesyn laypnr eqcheck poppy signoff openroad sta verilator klayout tclsh

check-tools:
	@for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "ci: $$tool is missing"; exit 1; }; \
	done
	@echo "ci: every tool is on the path"
