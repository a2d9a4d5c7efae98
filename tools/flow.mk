SYNTHESIS_TOOL := $(shell command -v gatesyn)
LAYOUT_TOOL := $(shell command -v laypnr)
PICTURE_TOOL := $(shell command -v openroad)

# the block and its flow configuration; the derivative sets its own
DESIGN_TOP ?= perham_repl
FLOW_CONFIG ?= flow/config.mk
SYNTH_MACRO_LIBS ?= fakeram_256x64 fakeram_256x128

SYNTH_DIR = $(BUILD_DIR)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v
LAYOUT_WORK = $(BUILD_DIR)/layout
FLOW_VARIANT = base
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/asap7/$(DESIGN_TOP)/$(FLOW_VARIANT)

# synthesis at the slow corner
synth_command = mkdir -p $(SYNTH_DIR) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	SYNTH_TOP=$(DESIGN_TOP) SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
	$(SYNTHESIS_TOOL) --run-record $(SYNTH_DIR)/run_record.json tools/synth.tcl \
	$(abspath $(SYNTH_NETLIST)) $(CURDIR)/constraints/func.sdc $(abspath $(SYNTH_DIR)) $(RTL_FILES) \
	> $(SYNTH_DIR)/synth.log 2>&1

# layout runs the stock flow's stages with the layout tool in place of openroad
LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	WORK_HOME=$(abspath $(LAYOUT_WORK)) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	OPENROAD_EXE=$(LAYOUT_TOOL) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
	TRUNK_LAYERS_TCL=$(CURDIR)/tools/trunk_layers.tcl \
	NUM_CORES=$(NUM_CORES)

floorplan_command = mkdir -p $(LAYOUT_RESULTS) \
	&& cp $(SYNTH_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v \
	&& cp constraints/func.sdc $(LAYOUT_RESULTS)/1_2_yosys.sdc \
	&& $(LAYOUT_MAKE) do-1_synth do-floorplan
place_command = $(LAYOUT_MAKE) do-place
cts_command = $(LAYOUT_MAKE) do-cts
grt_command = $(LAYOUT_MAKE) do-5_1_grt
route_command = $(LAYOUT_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO on the routed and filled design; it writes 5_5_eco.odb, which takes the place of 5_route.odb.
# The layout tool's run target keeps no exit status, so a missing result stops the stage.
# Repair keeps the placed cells where they stand and their logic as it is, so that only new and
# resized cells need wires again.
ECO_SPEF_DIR ?=
ECO_REPAIR_ARGS = -skip_cell_moves -skip_remap
eco_command = rm -f $(LAYOUT_RESULTS)/5_5_eco.odb \
	&& ECO_SPEF_DIR=$(if $(ECO_SPEF_DIR),$(abspath $(ECO_SPEF_DIR))) ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)" $(LAYOUT_MAKE) run \
		RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco > $(LAYOUT_WORK)/eco.log 2>&1 \
	&& cp $(LAYOUT_RESULTS)/5_5_eco.odb $(LAYOUT_RESULTS)/5_route.odb

# full adders on port paths, rebuilt where a port's timing takes the carry-to-sum arc
# (flow/eco_arcs.tcl); it writes 5_6_arcs.odb, which takes the place of 5_route.odb
arcs_command = rm -f $(LAYOUT_RESULTS)/5_6_arcs.odb \
	&& $(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_arcs.tcl RUN_LOG_NAME_STEM=5_6_arcs > $(LAYOUT_WORK)/arcs.log 2>&1 \
	&& cp $(LAYOUT_RESULTS)/5_6_arcs.odb $(LAYOUT_RESULTS)/5_route.odb

# final report, GDS, and the published layout
FINAL_DIR = $(BUILD_DIR)/final
final_command = $(LAYOUT_MAKE) do-finish do-gds \
	&& mkdir -p $(FINAL_DIR) \
	&& cp $(LAYOUT_RESULTS)/6_final.def $(FINAL_DIR)/$(DESIGN_TOP).def \
	&& cp $(LAYOUT_RESULTS)/6_final.gds $(FINAL_DIR)/$(DESIGN_TOP).gds \
	&& cp $(LAYOUT_RESULTS)/6_final.v $(FINAL_DIR)/$(DESIGN_TOP).v \
	&& cp $(LAYOUT_RESULTS)/6_final.sdc $(FINAL_DIR)/$(DESIGN_TOP).sdc

# DEF for pictures and checks; openroad cannot read the layout tool's database
def_command = $(LAYOUT_TOOL) -exit -no_init flow/write_def.tcl
picture_command = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit -no_init flow/picture.tcl


# hand-off views, one extraction and one layout tool session a corner
# The extraction runs in openroad from the final DEF, as the sign-off's does: the layout tool's own
# extractor gave 10% more capacitance from the same rules and cut resistances. Threads are fixed, so
# that the views do not depend on the machine.
VIEWS_DIR = $(BUILD_DIR)/views
VIEWS_THREADS = 4
EXTRACTION_TOOL := $(shell command -v openroad)
views_extraction = VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_CORNER=$(1) \
	$(LAYOUT_MAKE) NUM_CORES=$(VIEWS_THREADS) OPENROAD_EXE=$(EXTRACTION_TOOL) run \
	RUN_SCRIPT=$(CURDIR)/flow/views_spef.tcl RUN_LOG_NAME_STEM=views_spef_$(1) \
	> $(LAYOUT_WORK)/views_spef_$(1).log 2>&1
# The layout tool times the inputs of a gate that one net drives as switching together, and the
# sign-off's timer takes them one by one. The models are timed as the sign-off times the block,
# which moved port slack by up to 6 ps.
VIEWS_TIMER_SETUP = set_joint_inputs 0
views_session = VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_CORNER=$(2) VIEWS_LEF=$(3) \
	VIEWS_TIMER_SETUP="$(VIEWS_TIMER_SETUP)" \
	$(LAYOUT_MAKE) NUM_CORES=$(VIEWS_THREADS) CORNERS=$(1) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl \
	RUN_LOG_NAME_STEM=views_$(2) > $(LAYOUT_WORK)/views_$(2).log 2>&1
views_command = rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR) \
	&& $(call views_extraction,SS) && $(call views_extraction,FF) \
	&& test -s $(VIEWS_DIR)/$(DESIGN_TOP)_SS.spef && test -s $(VIEWS_DIR)/$(DESIGN_TOP)_FF.spef \
	&& $(call views_session,slow,SS,1) && $(call views_session,fast,FF,0) \
	&& test -s $(VIEWS_DIR)/$(DESIGN_TOP)_SS.lib && test -s $(VIEWS_DIR)/$(DESIGN_TOP)_FF.lib \
	&& test -s $(VIEWS_DIR)/$(DESIGN_TOP).lef \
	&& cp $(FINAL_DIR)/$(DESIGN_TOP).gds $(VIEWS_DIR)/$(DESIGN_TOP).gds \
	&& python3 flow/pin_table.py $(FINAL_DIR)/$(DESIGN_TOP).def $(VIEWS_DIR)/$(DESIGN_TOP)_pins.csv \
	&& python3 flow/spare_table.py $(FINAL_DIR)/$(DESIGN_TOP).def $(VIEWS_DIR)/$(DESIGN_TOP)_spares.csv \
	&& cp $(LAYOUT_RESULTS)/6_final.v $(VIEWS_DIR)/$(DESIGN_TOP).v \
	&& cp constraints/func.sdc $(VIEWS_DIR)/$(DESIGN_TOP)_func.sdc \
	&& cp constraints/shift.sdc $(VIEWS_DIR)/$(DESIGN_TOP)_shift.sdc
