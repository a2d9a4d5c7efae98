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

# final report, GDS, and the published layout
FINAL_DIR = $(BUILD_DIR)/final
final_command = $(LAYOUT_MAKE) do-finish do-gds \
	&& mkdir -p $(FINAL_DIR) \
	&& cp $(LAYOUT_RESULTS)/6_final.def $(FINAL_DIR)/$(DESIGN_TOP).def \
	&& cp $(LAYOUT_RESULTS)/6_final.gds $(FINAL_DIR)/$(DESIGN_TOP).gds \
	&& cp $(LAYOUT_RESULTS)/6_final.v $(FINAL_DIR)/$(DESIGN_TOP).v \
	&& cp $(LAYOUT_RESULTS)/6_final.sdc $(FINAL_DIR)/$(DESIGN_TOP).sdc

# metal-only change of release 1.2.1 on the final release 1.2 layout, as a variant of its own
# The change starts from the final database and writes the variant's fill stage, which the final
# report and the GDS merge then take as for any layout.
ECO1_VARIANT = eco1
ECO1_RESULTS = $(LAYOUT_WORK)/results/asap7/$(DESIGN_TOP)/$(ECO1_VARIANT)
ECO1_REPORTS = $(LAYOUT_WORK)/reports/asap7/$(DESIGN_TOP)/$(ECO1_VARIANT)
ECO1_LOGS = $(LAYOUT_WORK)/logs/asap7/$(DESIGN_TOP)/$(ECO1_VARIANT)
BASE_REPORTS = $(LAYOUT_WORK)/reports/asap7/$(DESIGN_TOP)/base
ECO1_FINAL_DIR = $(ECO_BUILD)/final
eco1_command = rm -rf $(ECO1_RESULTS) $(ECO1_REPORTS) $(ECO1_LOGS) \
	&& mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS) $(ECO1_LOGS) \
	&& cp $(LAYOUT_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_0_base.odb \
	&& cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_0_base.sdc \
	&& cp $(LAYOUT_RESULTS)/6_final.spef $(ECO1_RESULTS)/6_0_base.spef \
	&& cp $(LAYOUT_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc \
	&& cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_1_fill.sdc \
	&& cp $(BASE_REPORTS)/spares_plan.txt $(ECO1_REPORTS)/spares_plan.txt \
	&& $(LAYOUT_MAKE) FLOW_VARIANT=$(ECO1_VARIANT) run RUN_SCRIPT=$(CURDIR)/eco/error_counters.tcl \
		RUN_LOG_NAME_STEM=6_0_error_counters > $(LAYOUT_WORK)/eco1.log 2>&1 \
	&& test -s $(ECO1_RESULTS)/6_1_fill.odb \
	&& $(LAYOUT_MAKE) FLOW_VARIANT=$(ECO1_VARIANT) do-6_final.sdc do-6_report do-gds \
	&& mkdir -p $(ECO1_FINAL_DIR) \
	&& cp $(ECO1_RESULTS)/6_final.def $(ECO1_FINAL_DIR)/perham_repl.def \
	&& cp $(ECO1_RESULTS)/6_final.gds $(ECO1_FINAL_DIR)/perham_repl.gds \
	&& cp $(ECO1_RESULTS)/6_final.v $(ECO1_FINAL_DIR)/perham_repl.v \
	&& cp $(ECO1_RESULTS)/6_final.sdc $(ECO1_FINAL_DIR)/perham_repl.sdc

# metal-only change of release 1.6 on the final release 1.2.1 layout, as a variant of its own
# The plan is made from release 1.2.1's final netlist; the change runs with the typical corner
# beside the flow's two, so that its report gives the slacks at SS, TT and FF.
ECO2_VARIANT = eco2
ECO2_RESULTS = $(LAYOUT_WORK)/results/asap7/$(DESIGN_TOP)/$(ECO2_VARIANT)
ECO2_REPORTS = $(LAYOUT_WORK)/reports/asap7/$(DESIGN_TOP)/$(ECO2_VARIANT)
ECO2_LOGS = $(LAYOUT_WORK)/logs/asap7/$(DESIGN_TOP)/$(ECO2_VARIANT)
ECO2_FINAL_DIR = $(ECO2_BUILD)/final
ECO2_PLAN = $(ECO2_BUILD)/plan/plan.txt
eco2_command = rm -rf $(ECO2_RESULTS) $(ECO2_REPORTS) $(ECO2_LOGS) $(dir $(ECO2_PLAN)) \
	&& mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS) $(ECO2_LOGS) $(dir $(ECO2_PLAN)) \
	&& cp $(ECO1_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_0_base.odb \
	&& cp $(ECO1_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_0_base.sdc \
	&& cp $(ECO1_RESULTS)/6_final.spef $(ECO2_RESULTS)/6_0_base.spef \
	&& cp $(ECO1_RESULTS)/5_route.sdc $(ECO2_RESULTS)/5_route.sdc \
	&& cp $(ECO1_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_1_fill.sdc \
	&& cp $(BASE_REPORTS)/spares_plan.txt $(ECO2_REPORTS)/spares_plan.txt \
	&& python3 eco/free_output_plan.py $(ECO1_RESULTS)/6_final.v $(FLOW_HOME)/platforms/asap7/lib/NLDM $(ECO2_PLAN) \
		> $(dir $(ECO2_PLAN))/plan.log 2>&1 \
	&& ECO_PLAN=$(abspath $(ECO2_PLAN)) $(LAYOUT_MAKE) FLOW_VARIANT=$(ECO2_VARIANT) \
		CORNERS="slow typical fast" TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
		run RUN_SCRIPT=$(CURDIR)/eco/free_output.tcl RUN_LOG_NAME_STEM=6_0_free_output > $(LAYOUT_WORK)/eco2.log 2>&1 \
	&& test -s $(ECO2_RESULTS)/6_1_fill.odb \
	&& $(LAYOUT_MAKE) FLOW_VARIANT=$(ECO2_VARIANT) do-6_final.sdc do-6_report do-gds \
	&& mkdir -p $(ECO2_FINAL_DIR) \
	&& cp $(ECO2_RESULTS)/6_final.def $(ECO2_FINAL_DIR)/perham_repl.def \
	&& cp $(ECO2_RESULTS)/6_final.gds $(ECO2_FINAL_DIR)/perham_repl.gds \
	&& cp $(ECO2_RESULTS)/6_final.v $(ECO2_FINAL_DIR)/perham_repl.v \
	&& cp $(ECO2_RESULTS)/6_final.sdc $(ECO2_FINAL_DIR)/perham_repl.sdc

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
