export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export DESIGN_NAME = perham_repl
export DESIGN_NICKNAME = perham_repl
export PLATFORM = asap7

# libraries
# LVT is the primary flavour (flops, clock buffers, taps). RVT is loaded for the clock gate and
# reset flop that the RTL instantiates.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# every register needs a scan twin, so DFFHQx4, DFFLQx4 and the latches stay barred in repair too.
# RVT is barred as in synthesis, because repair otherwise trades LVT cells on late paths for RVT.
# The platform assigns this list itself, so it is set with override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL* DFFASRHQN* *_ASAP7_75t_R

# constraints
# scan_en stays free in the flow, so that repair also covers the shift paths
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export FLOW_SCAN_FREE = 1

# floorplan
# The outline follows from the starting utilization unless DIE_AREA and CORE_AREA are given.
export START_UTILIZATION = 53
export OUTLINE_ASPECT = 1.6
export OUTLINE_MARGIN = 1.08

# outline frozen at RTL freeze, as 53% and 1.6:1 gave it on the frozen RTL
export DIE_AREA = 0 0 216.378 136.080
export CORE_AREA = 1.080 1.080 215.298 135.000
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan_rules.tcl
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# macros
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# power grid
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl

# placement
export PLACE_DENSITY = 0.64
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/place_start.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/padding.tcl
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/padding.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/place_repair.tcl
export TNS_END_PERCENT = 100

# clock tree
# Timing repair after the tree runs in the hook, after the constraints are read again with the
# built tree, so that port delays count from the mean clock arrival.
export FUNC_SDC = $(PROJECT_ROOT)/constraints/func.sdc
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_setup.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -max_skew 30 -repair_clock_nets
export HOLD_SLACK_MARGIN = 5
# Hold repair after the tree and in the routed ECO may use the kit's hold cells, which the pattern
# *xp* above bars from every other repair (run r12 has the trials). Free in the setup repair after
# the tree, they became 1,348 setup buffers and 291 port buffers. Free in every stage, the hold that
# the global-route repair reached did not survive extraction, and the ECO changed 256 cells. The
# global-route stage sets the barred list again before its repair, so it adds buffers.
export HOLD_REPAIR_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/route_report.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_setup.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_timing.tcl
