# Layout flow

# Included by the top Makefile, which sets BUILD, SYNTH_NETLIST, FUNC_SDC_FILES, PNR (the router's command
# line, running one Tcl file and exiting) and the stamp macro. Each stage reads the database of the one
# before it and writes its own .odb and .def into the build folder.

BUILD ?= build
FLOW_DIR = flow/mannheim_fec
FLOW_SETTINGS = $(FLOW_DIR)/setup.tcl $(sort $(wildcard flow/lib/*.tcl))
FLOW_SDC = $(wildcard $(firstword $(FUNC_SDC_FILES)))
FLOW_TOOL = $(shell $(firstword $(PNR)) -version 2>&1 | head -1)

FLOORPLAN_DEF = $(BUILD)/floorplan.def
PDN_DEF = $(BUILD)/pdn.def
SCAN_SWAP_DEF = $(BUILD)/scan_swap.def
SCAN_STITCH_DEF = $(BUILD)/scan_stitch.def
PLACED_DEF = $(BUILD)/placed.def
PLACED_NETLIST = $(BUILD)/placed.v
SCAN_CHAINS = $(BUILD)/scan_chains.tsv

# Run one stage script, keeping its log beside its database
define flow_stage
@echo "flow: $(1) started"
@start=$$(date +%s); \
BUILD=$(BUILD) NETLIST=$(SYNTH_NETLIST) SDC=$(FLOW_SDC) $(PNR) $(FLOW_DIR)/$(1).tcl > $(BUILD)/$(1).log 2>&1 \
  || { tail -n 25 $(BUILD)/$(1).log; echo "flow: $(1) failed, log in $(BUILD)/$(1).log"; exit 1; }; \
echo "flow: $(1) done in $$(($$(date +%s) - start)) s"
endef

# Floorplan, macros, pins and taps
$(BUILD)/floorplan.sha: FORCE $(SYNTH_NETLIST)
	$(call stamp,$(SYNTH_NETLIST) $(FLOW_SETTINGS) $(FLOW_DIR)/floorplan.tcl,$(FLOW_TOOL))

$(BUILD)/floorplan.odb $(FLOORPLAN_DEF) &: $(BUILD)/floorplan.sha
	$(call flow_stage,floorplan)

# Power grid
$(BUILD)/pdn.sha: FORCE $(BUILD)/floorplan.odb
	$(call stamp,$(BUILD)/floorplan.odb $(FLOW_SETTINGS) $(FLOW_DIR)/pdn.tcl,$(FLOW_TOOL))

$(BUILD)/pdn.odb $(PDN_DEF) &: $(BUILD)/pdn.sha
	$(call flow_stage,pdn)

# Scan flop swap
$(BUILD)/scan_swap.sha: FORCE $(BUILD)/pdn.odb
	$(call stamp,$(BUILD)/pdn.odb $(FLOW_SETTINGS) $(FLOW_DIR)/scan_swap.tcl,$(FLOW_TOOL))

$(BUILD)/scan_swap.odb $(SCAN_SWAP_DEF) &: $(BUILD)/scan_swap.sha
	$(call flow_stage,scan_swap)

# First global placement and scan stitching
$(BUILD)/scan_stitch.sha: FORCE $(BUILD)/scan_swap.odb
	$(call stamp,$(BUILD)/scan_swap.odb $(FLOW_SETTINGS) $(FLOW_DIR)/scan_stitch.tcl,$(FLOW_TOOL))

$(BUILD)/scan_stitch.odb $(SCAN_STITCH_DEF) $(SCAN_CHAINS) &: $(BUILD)/scan_stitch.sha
	$(call flow_stage,scan_stitch)

# Global and detailed placement
$(BUILD)/place.sha: FORCE $(BUILD)/scan_stitch.odb
	$(call stamp,$(BUILD)/scan_stitch.odb $(wildcard $(FUNC_SDC_FILES)) $(FLOW_SETTINGS) $(FLOW_DIR)/place.tcl,$(FLOW_TOOL) $(FLOW_SDC))

$(BUILD)/placed.odb $(PLACED_DEF) $(PLACED_NETLIST) &: $(BUILD)/place.sha
	$(call flow_stage,place)

# Floorplan and scan targets of the placed design
.PHONY: check-floorplan floorplan-picture unit-picture ir-picture
check-floorplan: $(PLACED_DEF)
	BUILD=$(BUILD) DEF=$(PLACED_DEF) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Layout picture for the documents, of the placed design unless PICTURE_DEF names another stage
# The viewer draws cells only at four pixels a micron or more, so the picture is drawn at that scale and
# then reduced to the width that the documents take. The routed picture is made with
# PICTURE_DEF=build/routed.def PICTURE=doc/layout_routed.png.
PICTURE_DEF ?= $(PLACED_DEF)
PICTURE ?= doc/floorplan.png
PICTURE_WIDTH = 800
floorplan-picture: $(PICTURE_DEF)
	QT_QPA_PLATFORM=offscreen BUILD=$(BUILD) DEF=$(PICTURE_DEF) IMAGE=$(BUILD)/floorplan_full.png \
	  openroad -no_init -no_splash -exit scripts/floorplan_picture.tcl
	magick $(BUILD)/floorplan_full.png -resize $(PICTURE_WIDTH)x -colors 64 $(PICTURE)

# Picture of the standard cells by unit, of the routed design unless UNIT_PICTURE_DEF names another
# Unnamed cells take the unit of their neighbours on the nets. UNIT_PICTURE_RUN names the run in the
# picture's title.
UNIT_PICTURE_DEF ?= $(ROUTED_DEF)
UNIT_PICTURE ?= doc/layout.png
UNIT_PICTURE_RUN ?= $(notdir $(abspath $(BUILD)))
unit-picture: $(UNIT_PICTURE_DEF) scripts/unit_picture.py scripts/raster.py
	OPENBLAS_NUM_THREADS=4 python3 scripts/unit_picture.py --def $(UNIT_PICTURE_DEF) --lef $(GDS_LEFS) \
	  --title "$(UNIT_PICTURE_RUN), standard cells by unit" --out $(BUILD)/unit_picture_full.png
	magick $(BUILD)/unit_picture_full.png -colors 64 $(UNIT_PICTURE)

# IR drop maps per rail from the sign-off IR check's voltage files
IR_DIR ?= $(BUILD)/signoff/mannheim_fec/ir
IR_PICTURE_STEM ?= $(BUILD)/ir
IR_PICTURE_RUN ?=
ir-picture: scripts/ir_picture.py scripts/raster.py
	python3 scripts/ir_picture.py --dir $(IR_DIR) --stem $(IR_PICTURE_STEM) --name "$(IR_PICTURE_RUN)"

# Clock tree, the macros' taps and the aclk balance
CTS_DEF = $(BUILD)/cts.def

$(BUILD)/cts.sha: FORCE $(BUILD)/placed.odb
	$(call stamp,$(BUILD)/placed.odb $(wildcard $(FUNC_SDC_FILES)) $(FLOW_SETTINGS) $(FLOW_DIR)/clock.tcl,$(FLOW_TOOL) $(FLOW_SDC))

$(BUILD)/cts.odb $(CTS_DEF) &: $(BUILD)/cts.sha
	$(call flow_stage,clock)

# Setup and hold repair behind the tree
$(BUILD)/clock_repair.sha: FORCE $(BUILD)/cts.odb
	$(call stamp,$(BUILD)/cts.odb $(wildcard $(FUNC_SDC_FILES)) $(FLOW_SETTINGS) $(FLOW_DIR)/clock_repair.tcl,$(FLOW_TOOL) $(FLOW_SDC))

$(BUILD)/clock_repair.odb $(BUILD)/clock_repair.def &: $(BUILD)/clock_repair.sha
	$(call flow_stage,clock_repair)

# Global routing and the macros' clock leads on the routes
$(BUILD)/global_route.sha: FORCE $(BUILD)/clock_repair.odb
	$(call stamp,$(BUILD)/clock_repair.odb $(wildcard $(FUNC_SDC_FILES)) $(FLOW_SETTINGS) $(FLOW_DIR)/global_route.tcl,$(FLOW_TOOL) $(FLOW_SDC))

$(BUILD)/global_route.odb $(BUILD)/global_route.def &: $(BUILD)/global_route.sha
	$(call flow_stage,global_route)

# Detailed routing
$(BUILD)/detailed_route.sha: FORCE $(BUILD)/global_route.odb
	$(call stamp,$(BUILD)/global_route.odb $(FLOW_SETTINGS) $(FLOW_DIR)/detailed_route.tcl,$(FLOW_TOOL) $(FLOW_SDC))

$(BUILD)/detailed_route.odb $(BUILD)/detailed_route.def &: $(BUILD)/detailed_route.sha
	$(call flow_stage,detailed_route)

# Post-route repair, fill and extraction
ROUTED_DEF = $(BUILD)/routed.def
ROUTED_SPEF = $(BUILD)/routed.spef
ROUTED_NETLIST = $(BUILD)/routed.v

$(BUILD)/finish.sha: FORCE $(BUILD)/detailed_route.odb
	$(call stamp,$(BUILD)/detailed_route.odb $(wildcard $(FUNC_SDC_FILES)) $(FLOW_SETTINGS) $(FLOW_DIR)/slew_repair.tcl $(FLOW_DIR)/finish.tcl,$(FLOW_TOOL) $(FLOW_SDC))

$(BUILD)/routed.odb $(ROUTED_DEF) $(ROUTED_NETLIST) $(ROUTED_SPEF) &: $(BUILD)/finish.sha
	$(call flow_stage,finish)

# GDS merge of the routed layout with the kit's cell layouts
# The macros have no layout and stay as named placeholders.
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_PLATFORM)/lef/fakeram_256x128.lef $(FLOW_PLATFORM)/lef/fakeregfile_64x64.lef
GDS_LIBRARIES = $(foreach vt,R L SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY ?= fake.*
ROUTED_GDS = $(BUILD)/mannheim_fec.gds

# Merge the DEF given into the target's GDS, with the log in the folder given
define gds_merge
klayout -zz -r scripts/gds_merge.py -rd def_file=$(1) -rd tech_file=$(FLOW_PLATFORM)/KLayout/asap7.lyt \
  -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_LIBRARIES)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
  -rd out_file=$@.part > $(2)/gds_merge.log 2>&1 || { cat $(2)/gds_merge.log; exit 1; }
grep '^gds merge' $(2)/gds_merge.log
mv $@.part $@
endef

$(ROUTED_GDS): $(ROUTED_DEF) scripts/gds_merge.py
	$(call gds_merge,$(ROUTED_DEF),$(BUILD))

# Stage targets
.PHONY: cts route gds
cts: $(CTS_DEF)
route: $(ROUTED_DEF) $(ROUTED_NETLIST) $(ROUTED_SPEF)
gds: $(ROUTED_GDS)
